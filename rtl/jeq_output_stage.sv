// Output port registers

module jeq_output_stage (
  input  logic        clk,
  input  logic        rst,
  input  logic        eq_valid,
  input  logic [15:0] eq_i,
  input  logic [15:0] eq_q,
  input  logic [11:0] eq_scale,
  input  logic [6:0]  eq_tag,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic [11:0] out_scale,
  output logic [6:0]  out_tag
);

  // Clear data outside valid cycles
  always_ff @(posedge clk) begin
    if (rst || !eq_valid) begin
      out_valid <= 1'b0;
      out_i <= '0;
      out_q <= '0;
      out_scale <= '0;
      out_tag <= '0;
    end else begin
      out_valid <= 1'b1;
      out_i <= eq_i;
      out_q <= eq_q;
      out_scale <= eq_scale;
      out_tag <= eq_tag;
    end
  end

endmodule
