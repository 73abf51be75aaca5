// Estimator assertions

module jeq_estimator_assertions
  import jeq_pkg::*;
(
  input logic                 clk,
  input logic                 rst,
  input logic                 ms_ready,
  input logic                 ms_take,
  input logic [7:0]           ms_length,
  input logic                 ms_enabled,
  input logic [1:0]           ms_wset,
  input logic [24*PILOTS-1:0] ms_pilots,
  input logic                 datapath_busy
);

  function automatic int common_divisor(int a, int b);
    int x;
    int y;
    int r;
    x = a;
    y = b;
    while (y != 0) begin
      r = x % y;
      x = y;
      y = r;
    end
    return x;
  endfunction

  localparam int PILOT_PHASES = PILOTS / common_divisor(PILOTS, LANES);

  // Count the weight words that a minislot reads
  function automatic int words_needed(logic [7:0] length, logic enabled);
    int cycles;
    cycles = (int'(length) * PILOTS + LANES - 1) / LANES;
    if (!enabled || cycles <= 2) begin
      return 0;
    end
    return (cycles + TAPS_PER_WORD - 1) / TAPS_PER_WORD;
  endfunction

  // Judge nothing before the first core reset, because a run may start from a random state.
  logic reset_seen;
  logic judged;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  assign judged = reset_seen && !rst;

  // Mark the idle estimator
  logic idle;

  assign idle = judged && !ms_ready && !datapath_busy;

  // Count judged cycles for the run summary
  longint judged_cycles;
  longint idle_cycles;
  longint minislots;

  initial begin
    judged_cycles = 0;
    idle_cycles = 0;
    minislots = 0;
  end

  always @(posedge clk) begin
    if (judged) begin
      judged_cycles++;
    end
    if (idle) begin
      idle_cycles++;
    end
    if (judged && ms_take) begin
      minislots++;
    end
  end

  final begin
    $display("assertions: %0d cycles judged, %0d idle, %0d minislots taken", judged_cycles, idle_cycles, minislots);
  end

  for (genvar j = 0; j < LANES; j++) begin : lane_rules

    // Keep the lane clock gated while idle
    always @(posedge clk) begin
      if (idle && lane[j].mac.gate.gate_enable) begin
        $error("clock gate rule: lane %0d clock gate open while the estimator is idle", j);
      end
    end

    // Read each needed weight word once, in order, and no other
    logic [1:0] read_set;
    int         read_limit;
    int         next_word;

    always @(posedge clk) begin
      if (rst) begin
        read_limit = 0;
        next_word = 0;
      end else begin
        if (reset_seen && lane[j].fetch.memory_ce && !lane[j].fetch.memory_we && lane[j].fetch.memory_datapath) begin
          if (lane[j].fetch.memory_address != {read_set, 6'(next_word)} || next_word >= read_limit) begin
            $error("weight read rule: lane %0d read weight word 0x%02h, expected word %0d of %0d in set %0d",
                   j, lane[j].fetch.memory_address, next_word, read_limit, read_set);
          end
          next_word++;
        end
        if (reset_seen && ms_take) begin
          if (next_word != read_limit) begin
            $error("weight read rule: lane %0d read %0d of the %0d weight words of its minislot", j, next_word, read_limit);
          end
          read_set = ms_wset;
          read_limit = words_needed(ms_length, ms_enabled);
          next_word = 0;
        end
      end
    end

    // Hold every pilot register between loads
    for (genvar n = 0; n < PILOT_PHASES; n++) begin : register_rules
      localparam int INDEX = (j + n*LANES) % PILOTS;
      logic [23:0] held;
      logic [23:0] loaded;
      logic        load_seen;
      logic        started;

      initial begin
        started = 1'b0;
      end

      always @(posedge clk) begin
        if (started && reset_seen) begin
          if (load_seen && lane[j].mac.pilot_register[n].value != loaded) begin
            $error("pilot hold rule: lane %0d pilot register %0d holds 0x%06h after its load of pilot %0d, 0x%06h",
                   j, n, lane[j].mac.pilot_register[n].value, INDEX, loaded);
          end
          if (!load_seen && lane[j].mac.pilot_register[n].value != held) begin
            $error("pilot hold rule: lane %0d pilot register %0d changed from 0x%06h to 0x%06h without a load",
                   j, n, held, lane[j].mac.pilot_register[n].value);
          end
        end
        started = 1'b1;
        held = lane[j].mac.pilot_register[n].value;
        loaded = ms_pilots[24*INDEX +: 24];
        load_seen = ms_take;
      end
    end
  end

endmodule

bind jeq_estimator jeq_estimator_assertions assertions (
  .clk           (clk),
  .rst           (rst),
  .ms_ready      (ms_ready),
  .ms_take       (ms_take),
  .ms_length     (ms_length),
  .ms_enabled    (ms_enabled),
  .ms_wset       (ms_wset),
  .ms_pilots     (ms_pilots),
  .datapath_busy (datapath_busy)
);
