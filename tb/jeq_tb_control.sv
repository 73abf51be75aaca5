// Clocks and resets of the testbench
`timescale 1ns/1ps

module jeq_tb_control (
  output logic clk,
  output logic ring_clk,
  output logic rst_n,
  output logic ring_rst_n,
  output logic test_mode
);

  import jeq_tb_pkg::*;
  import jeq_tb_model_pkg::*;

  localparam realtime RING_HALF = 5.0;

  string test_name = "";
  int unsigned seed = 0;
  realtime clk_high = 0.488;
  realtime clk_low = 0.489;
  realtime ring_phase = 1.0;
  realtime ring_stretch = 0.0;

  // Run name, seed and clock periods from the plusargs
  function automatic void read_plusargs();
    real period_ns;
    int period_ps;
    int extra_seed;
    period_ns = 0.9765625;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    extra_seed = 0;
    void'($value$plusargs("seed=%d", extra_seed));
    seed = hash_text(test_name) ^ (32'(extra_seed) * 32'h9e37_79b9);
    period_ps = int'(period_ns * 1000.0 + 0.5);
    clk_high = (period_ps / 2) / 1000.0;
    clk_low = (period_ps - period_ps / 2) / 1000.0;
    clock_period = period_ps / 1000.0;
    ring_phase = 0.25 + (seed % 9500) / 1000.0;
  endfunction

  // Both resets are asserted from time zero, except for a start from an unknown state
  initial begin
    string name;
    void'($value$plusargs("test=%s", name));
    rst_n = (name == "both_resets");
    ring_rst_n = (name == "both_resets");
    test_mode = 1'b0;
  end

  // Set test_mode only while both resets have been high for a few cycles, so that no internal reset moves
  task automatic set_test_mode(bit value);
    test_mode = value;
  endtask

  initial begin
    read_plusargs();
    clk = 1'b0;
    forever begin
      #(clk_low);
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
    end
  end

  // The ring clock starts at a phase of its own, and a stretched low phase moves it later
  initial begin
    ring_clk = 1'b0;
    #0.001;
    #(ring_phase);
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF);
      ring_clk = 1'b0;
      #(RING_HALF);
      if (ring_stretch > 0.0) begin
        #(ring_stretch);
        ring_stretch = 0.0;
      end
    end
  end

  // Release both resets after the power-on reset
  task automatic release_start();
    fork
      begin
        repeat (6)
          @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES + 12)
          @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
  endtask

  // Core reset from a falling clock edge, low for the given number of rising edges
  task automatic core_reset_pulse(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles)
      @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Core reset asserted now, at any phase
  task automatic core_reset_now(int cycles);
    rst_n = 1'b0;
    repeat (cycles)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Core reset asserted now, released a given time after a ring edge
  task automatic core_reset_until(int release_edge, realtime delay);
    rst_n = 1'b0;
    ring.after_edge(release_edge, delay);
    rst_n = 1'b1;
  endtask

  // Ring reset from a falling ring edge
  task automatic ring_reset_pulse(int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (cycles)
      @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // Ring reset asserted now, at any phase
  task automatic ring_reset_now(int cycles);
    ring_rst_n = 1'b0;
    repeat (cycles)
      @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // Ring reset sampled low from ring edge first for the given number of edges
  task automatic ring_reset_at(int first, int edges);
    ring.wait_edge(first - 1);
    ring_rst_n = 1'b0;
    ring.wait_edge(first + edges - 1);
    ring_rst_n = 1'b1;
  endtask

  // Both resets asserted now, each released after its own minimum length
  task automatic both_resets_now();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (RING_RESET_CYCLES)
          @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES)
          @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
  endtask

  // Move the ring clock later by a fraction of its period
  task automatic shift_ring_phase(realtime delay);
    ring_stretch = delay;
    @(posedge ring_clk);
  endtask

endmodule
