// Integrated clock gate wrapper

module jeq_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic rst,
  output logic gated_clk
);

  // Open the gate during reset so that every register behind it sees the reset edge.
  logic gate_enable;

  assign gate_enable = enable | rst;

  ICGx1_ASAP7_75t_L gate (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
