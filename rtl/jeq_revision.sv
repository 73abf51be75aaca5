// Revision cells: ID bits 15:8, one tie cell a bit
// Each bit is one net from one tie cell of its own, so that the read mux of the ID register takes a
// signal and no constant reaches the logic. A metal-only revision moves a bit's net from this cell to
// the opposite tie cell, which the flow places beside it (the plan, section Stepping B0). The flow
// keeps these cells and nets out of its tie fan-out repair and its sweep of unloaded tie cells.

module jeq_revision
  import jeq_pkg::*;
(
  output logic [7:0] revision
);

  for (genvar i = 0; i < 8; i++) begin : bits
    if (REVISION[i]) begin : tie
      TIEHIx1_ASAP7_75t_L tie_cell (.H(revision[i]));
    end else begin : tie
      TIELOx1_ASAP7_75t_L tie_cell (.L(revision[i]));
    end
  end

endmodule
