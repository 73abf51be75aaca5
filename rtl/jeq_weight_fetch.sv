// Weight fetch of one lane

module jeq_weight_fetch
  import jeq_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // memory access of the next cycle
  input  logic         read_next,
  input  logic [7:0]   read_address_next,
  input  logic         ring_next,
  input  logic         wmem_we,
  input  logic [2:0]   wmem_lane,
  input  logic [7:0]   wmem_addr,
  input  logic [127:0] wmem_wdata,

  // tap select of this cycle
  input  logic         tap_enabled,
  input  logic         tap_first,
  input  logic         tap_bypass,
  input  logic [1:0]   tap_set,
  input  logic [2:0]   tap_slot,
  output logic [19:0]  tap,

  output logic [127:0] ring_rdata
);

  localparam int SLOT_BITS = 2 * TAP_BITS;

  // memory input registers
  logic       ring_mine;
  logic       memory_ce;
  logic       memory_we;
  logic       memory_datapath;
  logic [7:0] memory_address;
  logic [127:0] memory_rdata;

  logic [7:0] address_next;
  logic [3:0] first_load;

  assign ring_mine = ring_next & (wmem_lane == 3'(LANE));
  assign address_next = read_next ? read_address_next : wmem_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      memory_ce <= 1'b0;
      memory_we <= 1'b0;
      memory_datapath <= 1'b0;
    end else begin
      memory_ce <= read_next | ring_mine;
      memory_we <= ring_mine & wmem_we;
      memory_datapath <= read_next;
    end
  end

  always_ff @(posedge clk) begin
    memory_address <= address_next;
  end

  // Decode the write of each set's word 0 a cycle ahead, as the gate enable of its first taps
  for (genvar set = 0; set < 4; set++) begin : first_decode
    always_ff @(posedge clk) begin
      if (rst) begin
        first_load[set] <= 1'b0;
      end else begin
        first_load[set] <= ring_mine & wmem_we & (address_next == 8'(SET_STRIDE * set));
      end
    end
  end

  // Write data comes straight from the bridge register, which holds it
  // stable while wmem_req is high.
  jeq_sram_256x128 memory (
    .clk   (clk),
    .ce    (memory_ce),
    .we    (memory_we),
    .addr  (memory_address),
    .wdata (wmem_wdata),
    .rdata (memory_rdata)
  );

  // Capture read data only in the cycle after a read, because the macro
  // output is unknown after a cycle without ce.
  logic         read_pending;
  logic         datapath_pending;
  logic         datapath_ready;
  logic         ring_pending;
  logic         ring_ready;
  logic [127:0] read_word;
  logic [TAPS_PER_WORD*SLOT_BITS-1:0] tap_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      datapath_pending <= 1'b0;
      datapath_ready <= 1'b0;
      ring_pending <= 1'b0;
      ring_ready <= 1'b0;
    end else begin
      read_pending <= memory_ce & ~memory_we;
      datapath_pending <= memory_datapath;
      datapath_ready <= datapath_pending;
      ring_pending <= memory_ce & ~memory_we & ~memory_datapath;
      ring_ready <= ring_pending;
    end
  end

  // Gate the read and tap words with their load enables
  // Neither word is reset, so the gates leave the reset out of their enables.
  logic read_clk;
  logic tap_clk;

  jeq_clock_gate read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .rst         (1'b0),
    .gated_clk   (read_clk)
  );

  jeq_clock_gate tap_gate (
    .clk         (clk),
    .enable      (datapath_ready),
    .test_enable (scan_en),
    .rst         (1'b0),
    .gated_clk   (tap_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= memory_rdata;
  end

  always_ff @(posedge tap_clk) begin
    tap_word <= read_word[TAPS_PER_WORD*SLOT_BITS-1:0];
  end

  assign ring_rdata = ring_ready ? read_word : '0;

  // Keep the first two taps of every set in registers, written together with
  // word 0 of the set. A minislot's first word can only be read once it has
  // been taken, so its first two tap cycles use these copies.
  logic [3:0][2*SLOT_BITS-1:0] first_taps;

  for (genvar set = 0; set < 4; set++) begin : first_word
    logic [2*SLOT_BITS-1:0] value;
    logic first_clk;

    jeq_clock_gate gate (
      .clk         (clk),
      .enable      (first_load[set]),
      .test_enable (scan_en),
      .rst         (1'b0),
      .gated_clk   (first_clk)
    );

    always_ff @(posedge first_clk) begin
      value <= wmem_wdata[2*SLOT_BITS-1:0];
    end

    assign first_taps[set] = value;
  end

  // select the tap
  logic [TAPS_PER_WORD-1:0][SLOT_BITS-1:0] word_taps;
  logic [2*SLOT_BITS-1:0]                  set_taps;
  logic [SLOT_BITS-1:0]                    first_tap;
  logic [SLOT_BITS-1:0]                    word_tap;
  logic [SLOT_BITS-1:0]                    third_tap;

  assign word_taps = tap_word;
  assign word_tap = (tap_slot < 3'(TAPS_PER_WORD)) ? word_taps[tap_slot] : word_taps[TAPS_PER_WORD-1];
  assign set_taps = first_taps[tap_set];
  assign first_tap = tap_slot[0] ? set_taps[2*SLOT_BITS-1:SLOT_BITS] : set_taps[SLOT_BITS-1:0];
  assign third_tap = read_word[3*SLOT_BITS-1:2*SLOT_BITS];

  // a disabled set gives zero taps
  assign tap = ~tap_enabled ? '0
             : tap_first ? first_tap
             : tap_bypass ? third_tap
             : word_tap;

endmodule
