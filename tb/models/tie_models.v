// Behavioural models of the kit's tie cells TIEHIx1_ASAP7_75t_L and TIELOx1_ASAP7_75t_L, for lint and
// the project's own simulations (the revision cells of jeq_revision)
module TIEHIx1_ASAP7_75t_L (output H);
  assign H = 1'b1;
endmodule

module TIELOx1_ASAP7_75t_L (output L);
  assign L = 1'b0;
endmodule
