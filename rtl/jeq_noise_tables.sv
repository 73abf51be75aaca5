// Noise variance tables

module jeq_noise_tables (
  input  logic        clk,
  input  logic        rst,

  input  logic        nt_rd_en,
  input  logic [1:0]  nt_rd_channel,
  input  logic [7:0]  nt_rd_addr,
  output logic [31:0] nt_rd_data,
  output logic        nt_rd_pending,

  input  logic        nmem_req,
  input  logic        nmem_we,
  input  logic [1:0]  nmem_channel,
  input  logic [7:0]  nmem_addr,
  input  logic [31:0] nmem_wdata,
  output logic        nmem_done,
  output logic [31:0] nmem_rdata
);

  logic        grant;
  logic        ring_waiting;
  logic        ring_read_done;
  logic        first_wanted;
  logic        first_read;
  logic        first_read_done;
  logic        held_read;
  logic [1:0]  held_channel;
  logic [7:0]  held_addr;
  logic [1:0]  first_channel;
  logic [7:0]  first_addr;
  logic [3:0]  first_select;
  logic [3:0]  ring_select;
  logic [3:0][31:0] table_data;
  logic [31:0] first_data;

  // Pick the first-element read of this cycle, or the one held back for the ring
  assign first_wanted = nt_rd_en | held_read;
  assign first_channel = nt_rd_en ? nt_rd_channel : held_channel;
  assign first_addr = nt_rd_en ? nt_rd_addr : held_addr;

  // Give the port to the ring once it has waited a cycle
  // First elements in consecutive cycles would otherwise hold the port for as long as they come.
  // A first-element read that loses the port is held for one cycle, and a newer one replaces it,
  // since the newer first element has discarded the older minislot.
  assign grant = nmem_req & !ring_read_done & (ring_waiting | !first_wanted);
  assign first_read = first_wanted & !grant;

  // A write completes in its own cycle, a read one cycle later with the macro output.
  assign nmem_done = (grant & nmem_we) | ring_read_done;

  for (genvar c = 0; c < 4; c++) begin : gen_table
    logic first_hit;
    logic ring_hit;

    assign first_hit = first_read && first_channel == 2'(c);
    assign ring_hit = grant && nmem_channel == 2'(c);

    jeq_sram_256x32 noise_table (
      .clk   (clk),
      .ce    (first_hit | ring_hit),
      .we    (ring_hit & nmem_we),
      .addr  (first_read ? first_addr : nmem_addr),
      .wdata (nmem_wdata),
      .rdata (table_data[c])
    );
  end

  // Track both requesters
  always_ff @(posedge clk) begin
    if (rst) begin
      first_read_done <= 1'b0;
      ring_read_done <= 1'b0;
      ring_waiting <= 1'b0;
      held_read <= 1'b0;
    end else begin
      first_read_done <= first_read;
      ring_read_done <= grant & !nmem_we;
      ring_waiting <= nmem_req & !grant & !ring_read_done;
      held_read <= first_wanted & grant;
    end
  end

  always_ff @(posedge clk) begin
    held_channel <= first_channel;
    held_addr <= first_addr;
  end

  // The entry of a started minislot is not in the output register yet
  assign nt_rd_pending = held_read | first_read_done;

  // Remember which table each read used
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      first_select[c] <= first_channel == 2'(c);
      ring_select[c] <= nmem_channel == 2'(c);
    end
  end

  // Select the table read in the previous cycle
  always_comb begin
    first_data = '0;
    nmem_rdata = '0;
    for (int c = 0; c < 4; c++) begin
      first_data |= first_select[c] ? table_data[c] : 32'd0;
      nmem_rdata |= ring_select[c] ? table_data[c] : 32'd0;
    end
  end

  // Hold the first-element entry until the next first-element read
  always_ff @(posedge clk) begin
    if (first_read_done) begin
      nt_rd_data <= first_data;
    end
  end

endmodule
