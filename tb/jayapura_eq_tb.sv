// Jayapura-EQ testbench
`timescale 1ns/1ps

module jayapura_eq_tb;

  import jeq_tb_pkg::*;
  import jeq_tb_model_pkg::*;

  logic        clk;
  logic        ring_clk;
  logic        rst_n;
  logic        ring_rst_n;
  logic        test_mode;

  logic        in_valid;
  logic        in_first;
  logic        in_last;
  logic        in_pilot;
  logic [11:0] in_i;
  logic [11:0] in_q;
  logic [1:0]  in_channel;
  logic [7:0]  in_minislot;
  logic [1:0]  in_wset;

  logic        out_valid;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic [11:0] out_scale;
  logic [6:0]  out_tag;

  logic [7:0]  ring_in_data;
  logic        ring_in_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic [15:0] scan_out;

  // Clocks, resets, element and ring sides
  jeq_tb_control control (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (rst_n),
    .ring_rst_n (ring_rst_n),
    .test_mode  (test_mode)
  );

  jeq_tb_stream stream (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .in_valid    (in_valid),
    .in_first    (in_first),
    .in_last     (in_last),
    .in_pilot    (in_pilot),
    .in_i        (in_i),
    .in_q        (in_q),
    .in_channel  (in_channel),
    .in_minislot (in_minislot),
    .in_wset     (in_wset),
    .out_valid   (out_valid),
    .out_i       (out_i),
    .out_q       (out_q),
    .out_scale   (out_scale),
    .out_tag     (out_tag)
  );

  jeq_tb_ring ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // Design under test, scan held off
  jayapura_eq dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_first       (in_first),
    .in_last        (in_last),
    .in_pilot       (in_pilot),
    .in_i           (in_i),
    .in_q           (in_q),
    .in_channel     (in_channel),
    .in_minislot    (in_minislot),
    .in_wset        (in_wset),
    .out_valid      (out_valid),
    .out_i          (out_i),
    .out_q          (out_q),
    .out_scale      (out_scale),
    .out_tag        (out_tag),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // Procedures and runs
  jeq_tb_steps steps (
    .clk (clk)
  );
  jeq_tb_traffic_runs traffic ();
  jeq_tb_reset_runs resets ();
  jeq_tb_check_runs others ();
  jeq_tb_event_runs event_runs ();
  jeq_tb_freeze_runs freeze_runs ();

  // Stop a run that hangs
  initial begin
    #(2.5e6);
    fail("watchdog: the run did not finish within 2.5 ms of simulated time");
    $display("BENCH FAIL");
    $finish;
  end

  // Verdict
  task automatic finish_run();
    if (expected.size() > 0)
      fail($sformatf("%0d expected outputs never came out", expected.size()));
    $display("checks %0d, outputs %0d, mismatches %0d, simulated %0.1f ns", checks, stream.outputs_checked, errors, $realtime);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    #0.01;
    void'($urandom(control.seed));
    $display("run %s, seed %0d, LANES %0d, clk period %0.4f ns, ring clock phase %0.3f ns",
             control.test_name, control.seed, LANES, clock_period, control.ring_phase);
    case (control.test_name)
      "workload": traffic.workload();
      "short_mixed": traffic.short_mixed();
      "ring_traffic": traffic.ring_traffic();
      "vectors": traffic.vectors();
      "core_reset": resets.core_reset();
      "ring_reset": resets.ring_reset();
      "both_resets": resets.both_resets();
      "protocol_errors": others.protocol_errors();
      "arith_extremes": others.arith_extremes();
      "wset_rewrite": others.wset_rewrite();
      "ring_spacing": others.ring_spacing();
      "events": begin
        event_runs.events_register();
        freeze_runs.freeze_register();
      end
      default: fail($sformatf("unknown run '%s'", control.test_name));
    endcase
    finish_run();
  end

endmodule
