// Staging banks

module jeq_staging (
  input  logic        clk,
  input  logic        rst,

  input  logic [3:0]  write_enable,
  input  logic [7:0]  write_address,
  input  logic [24:0] write_data,

  input  logic        read_enable,
  input  logic [1:0]  read_bank,
  input  logic [7:0]  read_address,
  output logic [24:0] read_data
);

  logic [3:0]  read_select;
  logic [3:0]  read_pending;
  logic [1:0]  read_bank_delayed;
  logic [1:0]  data_bank;
  logic [3:0][24:0] bank_data;

  // Decode read bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_select[b] = read_enable && read_bank == 2'(b);
    end
  end

  // Banks and their read registers
  for (genvar b = 0; b < 4; b++) begin : gen_bank
    logic        ce;
    logic [7:0]  address;
    // Bits 31:25 of a staging word are written as zero and never read
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] rdata;
    /* verilator lint_on UNUSEDSIGNAL */

    assign ce = write_enable[b] | read_select[b];
    assign address = write_enable[b] ? write_address : read_address;

    jeq_sram_256x32 bank (
      .clk   (clk),
      .ce    (ce),
      .we    (write_enable[b]),
      .addr  (address),
      .wdata ({7'b0, write_data}),
      .rdata (rdata)
    );

    // Capture only in the cycle after a read, because the macro output is undefined otherwise
    always_ff @(posedge clk) begin
      if (read_pending[b]) begin
        bank_data[b] <= rdata[24:0];
      end
    end
  end

  // Track reads for two cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= '0;
    end else begin
      read_pending <= read_select;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_delayed <= read_bank;
    data_bank <= read_bank_delayed;
  end

  // Select the bank read two cycles ago
  assign read_data = bank_data[data_bank];

endmodule
