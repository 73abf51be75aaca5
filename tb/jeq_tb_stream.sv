// Element driver and output scoreboard
`timescale 1ns/1ps

module jeq_tb_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic        in_valid,
  output logic        in_first,
  output logic        in_last,
  output logic        in_pilot,
  output logic [11:0] in_i,
  output logic [11:0] in_q,
  output logic [1:0]  in_channel,
  output logic [7:0]  in_minislot,
  output logic [1:0]  in_wset,
  input  logic        out_valid,
  input  logic [15:0] out_i,
  input  logic [15:0] out_q,
  input  logic [11:0] out_scale,
  input  logic [6:0]  out_tag
);

  import jeq_tb_pkg::*;
  import jeq_tb_model_pkg::*;

  longint cycle = 0;
  realtime cycle_time = 0;
  int low_edges = 0;
  int high_edges = 0;
  bit armed = 0;
  bit idle_junk = 0;
  bit overrun_mark = 0;
  longint last_first_cycle = -1000000;
  realtime last_element_time = -1.0e9;
  int outputs_checked = 0;
  int elements_taken = 0;

  // Words of the reference model, compared in order when present
  logic [50:0] reference_words[$];
  int reference_checked = 0;

  // Results per minislot serial
  longint last_output_cycle [int];
  longint latency_of [int];

  initial
    drive_idle_values();

  function automatic void drive_idle_values();
    in_valid = 1'b0;
    overrun_mark = 0;
    if (idle_junk) begin
      {in_first, in_last, in_pilot} = 3'($urandom);
      in_i = 12'($urandom);
      in_q = 12'($urandom);
      in_channel = 2'($urandom);
      in_minislot = 8'($urandom);
      in_wset = 2'($urandom);
    end else begin
      {in_first, in_last, in_pilot} = '0;
      in_i = '0;
      in_q = '0;
      in_channel = '0;
      in_minislot = '0;
      in_wset = '0;
    end
  endfunction

  // Compare one output word with the head of the expected queue
  function automatic bit matches_head();
    if (expected.size() == 0)
      return 0;
    return out_i === expected[0].out_i && out_q === expected[0].out_q
        && out_scale === expected[0].out_scale && out_tag === expected[0].out_tag;
  endfunction

  function automatic void take_output();
    expected_t word;
    longint latency;
    word = expected.pop_front();
    outputs_checked++;
    checks++;
    if (word.out_tag[6]) begin
      latency = cycle - word.last_element_cycle;
      last_output_cycle[word.serial] = cycle;
      latency_of[word.serial] = latency;
      if (word.check_latency && latency > LATENCY_LIMIT)
        fail($sformatf("minislot %0d latency %0d cycles exceeds the limit of %0d", word.serial, latency, LATENCY_LIMIT));
    end
  endfunction

  function automatic void judge_outputs();
    if (out_valid === 1'b1) begin
      if (expected.size() == 0) begin
        fail($sformatf("cycle %0d: unexpected output i=%04h q=%04h scale=%03h tag=%02h",
                       cycle, out_i, out_q, out_scale, out_tag));
      end else begin
        if (reference_words.size() > 0) begin
          reference_checked++;
          if ({out_i, out_q, out_scale, out_tag} !== reference_words[0])
            fail($sformatf("cycle %0d: output %0d differs from the reference model: expected %013h, got %013h",
                           cycle, reference_checked - 1, reference_words[0], {out_i, out_q, out_scale, out_tag}));
          void'(reference_words.pop_front());
        end
        judge_word();
      end
    end else if (out_valid !== 1'b0 || out_i !== '0 || out_q !== '0 || out_scale !== '0 || out_tag !== '0) begin
      fail($sformatf("cycle %0d: outputs not zero while out_valid is low (valid=%b i=%04h q=%04h scale=%03h tag=%02h)",
                     cycle, out_valid, out_i, out_q, out_scale, out_tag));
    end
  endfunction

  function automatic void judge_word();
    if (matches_head()) begin
      take_output();
    end else begin
      fail($sformatf("cycle %0d: minislot %0d position %0d: expected i=%04h q=%04h scale=%03h tag=%02h, got i=%04h q=%04h scale=%03h tag=%02h",
                     cycle, expected[0].serial, expected[0].position, expected[0].out_i, expected[0].out_q,
                     expected[0].out_scale, expected[0].out_tag, out_i, out_q, out_scale, out_tag));
      void'(expected.pop_front());
    end
  endfunction

  // Sample the ports at every rising edge
  // In test mode rst_n bypasses the synchronizer, so the reset acts from the first edge that samples it
  // low and ends at the first edge that samples it high.
  always @(posedge clk) begin
    element_t element;
    int settling;
    int first_taken;
    settling = (test_mode === 1'b1) ? 1 : 3;
    first_taken = (test_mode === 1'b1) ? 1 : 3;
    cycle++;
    cycle_time = $realtime;
    if (rst_n !== 1'b1) begin
      high_edges = 0;
      low_edges++;
      if (low_edges == 1)
        core_reset($realtime);
      armed = 1;
      if (low_edges == settling + 1) begin
        if (expected.size() > 0)
          $display("core reset at cycle %0d drops %0d expected outputs", cycle, expected.size());
        expected.delete();
      end
    end else begin
      low_edges = 0;
      high_edges++;
    end

    // The first three edges of a core reset (one in test mode) may still show outputs in flight, or any
    // value after an unknown start, so they are only matched against the queue, which is dropped after them.
    if (armed && low_edges >= 1 && low_edges <= settling) begin
      if (out_valid === 1'b1 && matches_head())
        take_output();
    end else if (armed) begin
      judge_outputs();
    end

    // an element at the port is taken from the third edge after reset, or the first in test mode
    if (armed && in_valid === 1'b1 && high_edges >= first_taken) begin
      element.first = in_first;
      element.last = in_last;
      element.pilot = in_pilot;
      element.i = in_i;
      element.q = in_q;
      element.channel = in_channel;
      element.minislot = in_minislot;
      element.wset = in_wset;
      element.idle_before = 0;
      element.overrun = overrun_mark;
      elements_taken++;
      last_element_time = $realtime;
      model_element(element, cycle, $realtime);
    end
  end

  // Element lists wait in a queue; each starts after a spacing, at a given cycle, or at once
  localparam int START_NOW = 0;
  localparam int START_SPACED = 1;
  localparam int START_AT = 2;

  class drive_request;
    element_t elements[$];
    int       mode;
    longint   value;
    bit       driven;
  endclass

  drive_request requests[$];

  function automatic void set_element(element_t element);
    in_valid = 1'b1;
    in_first = element.first;
    in_last = element.last;
    in_pilot = element.pilot;
    in_i = element.i;
    in_q = element.q;
    in_channel = element.channel;
    in_minislot = element.minislot;
    in_wset = element.wset;
    overrun_mark = element.overrun;
  endfunction

  // The element set at a falling edge is sampled at rising edge cycle + 1
  initial begin
    drive_request request;
    longint target;
    forever begin
      @(negedge clk);
      if (requests.size() > 0) begin
        request = requests.pop_front();
        target = (request.mode == START_SPACED) ? last_first_cycle + request.value : request.value;
        if (request.mode == START_AT && cycle + 1 + request.elements[0].idle_before > target)
          stimulus_fault($sformatf("elements for cycle %0d start late", target));
        if (request.mode != START_NOW)
          while (cycle + 1 + request.elements[0].idle_before < target) begin
            drive_idle_values();
            @(negedge clk);
          end
        foreach (request.elements[n]) begin
          repeat (request.elements[n].idle_before) begin
            drive_idle_values();
            @(negedge clk);
          end
          set_element(request.elements[n]);
          if (n == 0)
            last_first_cycle = cycle + 1;
          @(negedge clk);
        end
        drive_idle_values();
        request.driven = 1;
      end
    end
  end

  task automatic queue_elements(input element_t elements[$], input int mode, input longint value);
    drive_request request;
    request = new;
    request.elements = elements;
    request.mode = mode;
    request.value = value;
    request.driven = 0;
    requests.push_back(request);
    while (!request.driven)
      @(negedge clk);
  endtask

  // Drive elements as soon as possible
  task automatic drive(input element_t elements[$]);
    queue_elements(elements, START_NOW, 0);
  endtask

  // Drive elements whose first is sampled at rising edge target
  task automatic drive_at(input element_t elements[$], input longint target);
    queue_elements(elements, START_AT, target);
  endtask

  // Drive a minislot so that its first element comes spacing cycles after the previous one
  task automatic send(input element_t elements[$], input int spacing);
    queue_elements(elements, START_SPACED, spacing);
  endtask

  // Drive random elements, for a start from an unknown state
  task automatic drive_random(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      {in_valid, in_first, in_last, in_pilot} = 4'($urandom);
      in_i = 12'($urandom);
      in_q = 12'($urandom);
      in_channel = 2'($urandom);
      in_minislot = 8'($urandom);
      in_wset = 2'($urandom);
    end
    @(negedge clk);
    drive_idle_values();
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles)
      @(posedge clk);
  endtask

  // Wait until every expected output has come out
  task automatic wait_outputs(int limit);
    int waited;
    waited = 0;
    while (expected.size() > 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (expected.size() > 0)
      fail($sformatf("%0d expected outputs missing after %0d cycles (next: minislot %0d position %0d)",
                     expected.size(), limit, expected[0].serial, expected[0].position));
    wait_cycles(4);
  endtask

endmodule
