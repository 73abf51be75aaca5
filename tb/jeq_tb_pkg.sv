// Jayapura-EQ testbench reference arithmetic
`timescale 1ns/1ps

package jeq_tb_pkg;

  // ring status codes
  localparam logic [7:0] STATUS_DONE = 8'h01;
  localparam logic [7:0] STATUS_SET_BUSY = 8'h02;
  localparam logic [7:0] STATUS_NOT_READY = 8'h03;
  localparam logic [7:0] STATUS_BAD_COMMAND = 8'h04;

  // ring targets
  localparam logic [1:0] TARGET_REGISTER = 2'd0;
  localparam logic [1:0] TARGET_WEIGHT = 2'd1;
  localparam logic [1:0] TARGET_NOISE = 2'd2;
  localparam logic [1:0] TARGET_RESERVED = 2'd3;

  // core register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_WSET_ENABLE = 8'h01;
  localparam logic [7:0] REG_MINISLOTS = 8'h10;
  localparam logic [7:0] REG_FRAMING_ERRORS = 8'h11;
  localparam logic [7:0] REG_OVERRUN_DROPS = 8'h12;
  localparam logic [7:0] REG_PILOT_OVERFLOWS = 8'h13;
  localparam logic [7:0] REG_DISABLED_SET = 8'h14;
  localparam logic [7:0] REG_REFUSED_WRITES = 8'h15;
  localparam logic [7:0] REG_LAST_REFUSED = 8'h16;
  localparam logic [7:0] REG_EVENTS = 8'h17;
  localparam logic [7:0] REG_FREEZE = 8'h18;

  // ID register
  localparam logic [15:0] ID_CODE = 16'h4A45;
  localparam logic [7:0] REVISION = 8'h20;  // stepping C0: base C, revision 0

  // status counter indices, address 0x10 + index
  localparam int COUNT_MINISLOTS = 0;
  localparam int COUNT_FRAMING = 1;
  localparam int COUNT_OVERRUN = 2;
  localparam int COUNT_PILOT_OVERFLOW = 3;
  localparam int COUNT_DISABLED = 4;
  localparam int COUNT_REFUSED = 5;
  localparam int COUNTERS = 6;

  // EVENTS bit n belongs to the counter at index n + 1
  localparam int EVENT_BITS = 5;

  // minislot shape and timing
  localparam int POSITIONS = 144;
  localparam int PILOTS = 12;
  localparam int TAPS_PER_SET = POSITIONS * PILOTS;
  localparam int SPACING = 288;
  localparam int CORE_RESET_CYCLES = 48;
  localparam int RING_RESET_CYCLES = 4;

  // One element at the input port
  typedef struct {
    bit          first;
    bit          last;
    bit          pilot;
    logic [11:0] i;
    logic [11:0] q;
    logic [1:0]  channel;
    logic [7:0]  minislot;
    logic [1:0]  wset;
    int          idle_before;
    bit          overrun;
  } element_t;

  // Result of one ring access as seen on ring_out
  typedef struct {
    bit           served;
    bit           whole;
    bit           write;
    logic [7:0]   status;
    logic [127:0] data;
    realtime      t_start;
    realtime      t_request;
    realtime      t_deadline;
    realtime      t_end;
  } access_t;

  // A packet waiting for the ring driver
  class ring_request;
    bit           write;
    logic [1:0]   target;
    logic [2:0]   index;
    logic [7:0]   address;
    logic [127:0] data;
    logic [7:0]   hop;
    logic [7:0]   bytes[$];
    int           first_edge;
    int           id;
    bit           driven;
  endclass

  // A weight write on its way
  typedef struct {
    int           id;
    int           lane;
    int           address;
    logic [127:0] word;
  } weight_job_t;

  // Extremes reached by the reference, for the extremes run
  typedef struct packed {
    bit h_high;
    bit h_low;
    bit h_zero;
    bit den_zero;
    bit sigma_zero;
    bit out_high;
    bit out_low;
    bit scale_full;
    bit hh_large;
    bit weak_clamp;
  } extremes_t;

  extremes_t extremes_seen = '0;

  // Error reporting
  int errors = 0;
  int checks = 0;
  localparam int ERROR_LIMIT = 30;

  function automatic void fail(string text);
    errors++;
    $display("MISMATCH at %0.3f ns: %s", $realtime, text);
    if (errors >= ERROR_LIMIT) begin
      $display("stopping after %0d mismatches", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // A stimulus whose outcome the design may choose is a fault of the bench, not of the design
  function automatic void stimulus_fault(string text);
    fail({"bench stimulus is ambiguous: ", text});
  endfunction

  function automatic void check_equal(string what, longint got, longint expected);
    checks++;
    if (got != expected)
      fail($sformatf("%s: expected 0x%0h, got 0x%0h", what, expected, got));
  endfunction

  // Saturation helpers
  function automatic longint sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic longint sat12u(longint value);
    if (value > 4095)
      return 4095;
    if (value < 0)
      return 0;
    return value;
  endfunction

  function automatic longint signed12(logic [11:0] value);
    return longint'($signed(value));
  endfunction

  function automatic longint signed10(logic [9:0] value);
    return longint'($signed(value));
  endfunction

  // Round the raw estimate sum to h
  function automatic longint round_h(longint sum);
    longint rounded;
    rounded = (sum + 256) >>> 9;
    if (rounded > 32767)
      extremes_seen.h_high = 1;
    if (rounded < -32768)
      extremes_seen.h_low = 1;
    return sat16(rounded);
  endfunction

  // Reciprocal of the denominator, as lz and r
  function automatic void reciprocal(input longint den, output longint lz, output longint r);
    longint normalized;
    longint index;
    longint seed;
    longint mantissa;
    longint product;
    longint error;
    longint refined;
    if (den == 0) begin
      lz = 31;
      r = 65535;
      return;
    end
    lz = 0;
    while (((den << lz) & 64'h0000_0000_8000_0000) == 0)
      lz = lz + 1;
    normalized = (den << lz) & 64'h0000_0000_FFFF_FFFF;
    index = (normalized >> 25) & 63;
    seed = 64'sd8388608 / (129 + 2 * index);
    mantissa = normalized >> 16;
    product = mantissa * seed;
    error = 64'sd4294967296 - product;
    refined = (seed * (error >>> 15)) >>> 16;
    r = (refined > 65535) ? 65535 : refined;
  endfunction

  // Form one output word from h, y and the noise entry
  function automatic void equalize(input longint h_i, input longint h_q, input longint y_i, input longint y_q,
                                   input longint sigma2, input longint inv_sigma2,
                                   output logic [15:0] out_i, output logic [15:0] out_q, output logic [11:0] out_scale);
    longint hh;
    longint num_i;
    longint num_q;
    longint den;
    longint lz;
    longint r;
    longint shift;
    longint half;
    longint rounded_i;
    longint rounded_q;
    longint scale;

    hh = h_i * h_i + h_q * h_q;
    num_i = h_i * y_i + h_q * y_q;
    num_q = h_i * y_q - h_q * y_i;
    den = hh + (sigma2 << 6);
    reciprocal(den, lz, r);

    // product with the reciprocal
    shift = 35 - lz;
    half = 64'sd1 <<< (shift - 1);
    rounded_i = (num_i * r + half) >>> shift;
    rounded_q = (num_q * r + half) >>> shift;
    out_i = 16'(sat16(rounded_i));
    out_q = 16'(sat16(rounded_q));

    // LLR scale
    scale = (hh * inv_sigma2 + 64'sd33554432) >>> 26;
    out_scale = 12'(sat12u(scale));

    // note the extremes reached
    if (hh == 0 && sigma2 != 0)
      extremes_seen.h_zero = 1;
    if (den == 0)
      extremes_seen.den_zero = 1;
    if (sigma2 == 0 && hh != 0)
      extremes_seen.sigma_zero = 1;
    if (rounded_i > 32767 || rounded_q > 32767)
      extremes_seen.out_high = 1;
    if (rounded_i < -32768 || rounded_q < -32768)
      extremes_seen.out_low = 1;
    if (scale > 4095)
      extremes_seen.scale_full = 1;
    if (hh >= 64'sd1300000000)
      extremes_seen.hh_large = 1;
    if (den < 64'sd8192 && (num_i >= 64'sd131072 && num_i < 64'sd262144 || num_i < -64'sd131072 && num_i >= -64'sd262144))
      extremes_seen.weak_clamp = 1;
  endfunction

  // Hash a string into a seed
  function automatic int unsigned hash_text(string text);
    int unsigned value;
    value = 32'h811c_9dc5;
    for (int n = 0; n < text.len(); n++) begin
      value = value ^ int'(text[n]);
      value = value * 32'h0100_0193;
    end
    return value;
  endfunction

endpackage
