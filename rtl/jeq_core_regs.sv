// Core control and status registers

module jeq_core_regs
  import jeq_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        reg_write,
  input  logic [7:0]  reg_address,
  input  logic [4:0]  reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_read_ok,
  output logic        reg_write_ok,

  input  logic        event_minislot,
  input  logic        event_framing,
  input  logic        event_overrun,
  input  logic        event_pilot_overflow,
  input  logic        event_disabled,
  input  logic        event_refused,
  input  logic [12:0] refused_info,

  // ID bits 15:8, from the revision cells
  input  logic [7:0]  revision,

  output logic [3:0]  wset_enable
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_WSET_ENABLE = 8'h01;
  localparam logic [7:0] ADDRESS_COUNTERS = 8'h10;
  localparam logic [7:0] ADDRESS_LAST_REFUSED = 8'h16;
  localparam logic [7:0] ADDRESS_EVENTS = 8'h17;
  localparam logic [7:0] ADDRESS_FREEZE = 8'h18;
  localparam int COUNTERS = 6;

  logic [COUNTERS-1:0] count_event;
  logic [COUNTERS-1:0] count_event_gated;
  logic                freeze;
  logic [COUNTERS-1:0] count_clear;
  logic [COUNTERS-1:0][15:0] count;
  logic [12:0]         last_refused;
  logic [4:0]          events;
  logic [4:0]          events_clear;
  logic                at_counter;

  // Order matches the register addresses from 0x10
  assign count_event = {event_refused, event_disabled, event_pilot_overflow,
                        event_overrun, event_framing, event_minislot};

  // While FREEZE bit 0 is set no counter counts; EVENTS and LAST_REFUSED keep the raw events.
  // The gate sits where each event enters its counter (stepping B1, a metal-only change on B0).
  assign count_event_gated = freeze ? '0 : count_event;

  assign at_counter = reg_address >= ADDRESS_COUNTERS && reg_address < ADDRESS_COUNTERS + 8'(COUNTERS);

  // Decode the access
  assign reg_write_ok = reg_address == ADDRESS_WSET_ENABLE || at_counter || reg_address == ADDRESS_EVENTS ||
                        reg_address == ADDRESS_FREEZE;
  assign reg_read_ok = reg_address == ADDRESS_ID || reg_address == ADDRESS_LAST_REFUSED || reg_write_ok;

  always_comb begin
    for (int n = 0; n < COUNTERS; n++) begin
      count_clear[n] = reg_write && reg_address == ADDRESS_COUNTERS + 8'(n);
    end
  end

  // Update the weight set enables
  always_ff @(posedge clk) begin
    if (rst) begin
      wset_enable <= '0;
    end else if (reg_write && reg_address == ADDRESS_WSET_ENABLE) begin
      wset_enable <= reg_wdata[3:0];
    end
  end

  // Counter freeze, bit 0 of FREEZE
  always_ff @(posedge clk) begin
    if (rst) begin
      freeze <= 1'b0;
    end else if (reg_write && reg_address == ADDRESS_FREEZE) begin
      freeze <= reg_wdata[0];
    end
  end

  // Count events, saturating
  // A clear and an event in the same cycle leave the count at one, or at zero while frozen.
  always_ff @(posedge clk) begin
    for (int n = 0; n < COUNTERS; n++) begin
      if (rst) begin
        count[n] <= '0;
      end else if (count_clear[n]) begin
        count[n] <= {15'd0, count_event_gated[n]};
      end else if (count_event_gated[n] && !(&count[n])) begin
        count[n] <= count[n] + 16'd1;
      end
    end
  end

  // Record the last refused write
  always_ff @(posedge clk) begin
    if (rst) begin
      last_refused <= '0;
    end else if (event_refused) begin
      last_refused <= refused_info;
    end
  end

  // Sticky event bits, write one to clear
  // Bit n-1 follows the counter at 0x10+n (framing, overrun, pilot overflow, disabled, refused) and is
  // set in every cycle in which that counter would count, saturated or not. An event in the cycle of
  // the write that clears its bit leaves the bit set.
  assign events_clear = (reg_write && reg_address == ADDRESS_EVENTS) ? reg_wdata : 5'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      events <= '0;
    end else begin
      events <= (events & ~events_clear) | count_event[COUNTERS-1:1];
    end
  end

  // Read back
  always_comb begin
    reg_rdata = '0;
    if (reg_address == ADDRESS_ID) begin
      reg_rdata = {ID_CODE, revision, 8'(LANES)};
    end else if (reg_address == ADDRESS_WSET_ENABLE) begin
      reg_rdata = {28'd0, wset_enable};
    end else if (reg_address == ADDRESS_LAST_REFUSED) begin
      reg_rdata = {19'd0, last_refused};
    end else if (reg_address == ADDRESS_EVENTS) begin
      reg_rdata = {27'd0, events};
    end else if (reg_address == ADDRESS_FREEZE) begin
      reg_rdata = {31'd0, freeze};
    end else begin
      for (int n = 0; n < COUNTERS; n++) begin
        if (reg_address == ADDRESS_COUNTERS + 8'(n)) begin
          reg_rdata = {16'd0, count[n]};
        end
      end
    end
  end

endmodule
