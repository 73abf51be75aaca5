// Common testbench procedures
`timescale 1ns/1ps

module jeq_tb_steps (
  input logic clk
);

  import jeq_tb_pkg::*;
  import jeq_tb_model_pkg::*;

  // Release the power-on resets and wait until the ring sees the core running
  task automatic power_on();
    control.release_start();
    ring.wait_edge(ring.edge_count + 8);
    $display("reset released at %0.1f ns", $realtime);
  endtask

  // Check a status against the expected one
  function automatic void check_status(string what, access_t result, logic [7:0] wanted);
    checks++;
    if (!result.whole)
      fail($sformatf("%s: the packet was not forwarded whole", what));
    else if (result.status !== wanted)
      fail($sformatf("%s: status 0x%02h, expected 0x%02h", what, result.status, wanted));
  endfunction

  // Counters can be judged only when no element is near the access
  function automatic void require_quiet(string what, realtime since);
    if (stream.last_element_time > since - 60 * clock_period)
      stimulus_fault($sformatf("%s while elements arrive", what));
  endfunction

  // Core registers
  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] value,
                                 output access_t result);
    int id;
    int window;
    int freeze_window;
    bit frozen;
    realtime started;
    started = $realtime;
    window = -1;
    freeze_window = -1;
    frozen = freeze;
    if (write && address == REG_WSET_ENABLE) begin
      enable_windows.push_back('{t_from: started, t_to: NEVER, bits: wset_enable ^ value[3:0]});
      window = enable_windows.size() - 1;
    end
    if (write && address == REG_FREEZE && value[0] != freeze) begin
      freeze_windows.push_back('{t_from: started, t_to: NEVER});
      freeze_window = freeze_windows.size() - 1;
    end
    ring.start_access(write, TARGET_REGISTER, 3'd0, address, {96'h0, value}, 8'h00, id);
    ring.finish_access(id, result);
    if (write && result.whole && result.status == STATUS_DONE)
      register_write_done(address, value);
    if (window >= 0)
      enable_windows[window].t_to = $realtime;
    if (freeze_window >= 0)
      freeze_windows[freeze_window].t_to = $realtime;

    // A frozen counter reads and clears the same whenever events come.
    if (address >= REG_MINISLOTS && address <= REG_REFUSED_WRITES && !(frozen && freeze))
      require_quiet(write ? "counter clear" : "counter read", started);
    if (address == REG_EVENTS)
      require_quiet(write ? "EVENTS clear" : "EVENTS read", started);
  endtask

  task automatic do_write_register(input logic [7:0] address, input logic [31:0] value);
    access_t result;
    logic [7:0] wanted;
    wanted = register_write_status(address);
    register_access(1, address, value, result);
    check_status($sformatf("write of register 0x%02h", address), result, wanted);
  endtask

  task automatic do_check_register(input logic [7:0] address);
    access_t result;
    logic [31:0] value;
    logic [7:0] wanted;
    register_access(0, address, 32'h0, result);
    wanted = register_read(address, value);
    check_status($sformatf("read of register 0x%02h", address), result, wanted);
    if (result.whole && result.status == STATUS_DONE)
      check_equal($sformatf("register 0x%02h", address), longint'(result.data[31:0]), longint'(value));
  endtask

  task automatic set_enables(input logic [3:0] bits);
    write_register(REG_WSET_ENABLE, {28'h0, bits});
    $display("weight set enables now %04b", bits);
  endtask

  // Read every status register and compare with the model
  task automatic do_check_status_registers();
    for (int n = 0; n < COUNTERS; n++)
      do_check_register(8'(REG_MINISLOTS + n));
    do_check_register(REG_LAST_REFUSED);
    do_check_register(REG_EVENTS);
    $display("status registers: minislots %0d framing %0d overrun %0d pilot overflow %0d disabled %0d refused %0d, events %05b",
             counters[0], counters[1], counters[2], counters[3], counters[4], counters[5], events);
  endtask

  // Noise tables
  task automatic do_noise_write(input int channel, input int index, input logic [31:0] value);
    access_t result;
    int id;
    int window;
    noise_windows.push_back('{t_from: $realtime, t_to: NEVER, channel: channel, index: index});
    window = noise_windows.size() - 1;
    ring.start_access(1, TARGET_NOISE, 3'(channel), 8'(index), {96'h0, value}, 8'h00, id);
    ring.finish_access(id, result);
    check_status($sformatf("noise write %0d/%0d", channel, index), result, STATUS_DONE);
    if (result.whole && result.status == STATUS_DONE) begin
      noise_image[channel][index] = value;
      noise_known[channel][index] = 1;
    end
    noise_windows[window].t_to = $realtime;
  endtask

  task automatic do_check_noise(input int channel, input int index);
    access_t result;
    int id;
    ring.start_access(0, TARGET_NOISE, 3'(channel), 8'(index), '0, 8'h00, id);
    ring.finish_access(id, result);
    check_status($sformatf("noise read %0d/%0d", channel, index), result, STATUS_DONE);
    if (result.whole && result.status == STATUS_DONE && noise_known[channel][index])
      check_equal($sformatf("noise entry %0d/%0d", channel, index), longint'(result.data[31:0]),
                  longint'(noise_image[channel][index]));
  endtask

  // A noise entry, 1/sigma2 above sigma2
  function automatic logic [31:0] noise_entry(int sigma2);
    int inverse;
    inverse = (sigma2 == 0) ? 65535 : int'((64'd4194304 + sigma2 / 2) / sigma2);
    if (inverse > 65535)
      inverse = 65535;
    return {16'(inverse), 16'(sigma2)};
  endfunction

  function automatic logic [31:0] random_noise_entry();
    int bits;
    bits = 3 + $urandom_range(0, 12);
    return noise_entry($urandom_range(1 << (bits - 1), (1 << bits) - 1));
  endfunction

  // Weight memories
  task automatic do_finish_weight_write(input weight_job_t job);
    access_t result;
    logic [7:0] wanted;
    ring.finish_access(job.id, result);
    wanted = weight_write_status(job.lane, 8'(job.address), result.t_request, result.t_deadline);
    check_status($sformatf("weight write lane %0d word %0d", job.lane, job.address), result, wanted);
    if (!result.whole)
      return;
    if (result.status == STATUS_DONE && job.lane < LANES) begin
      weight_image[job.lane][job.address] = job.word;
      weight_known[job.lane][job.address] = 1;
    end
    if (result.status == STATUS_SET_BUSY)
      note_refused_write(TARGET_WEIGHT, job.lane, 8'(job.address));
  endtask

  task automatic do_weight_write(input int lane, input int address, input logic [127:0] word);
    weight_job_t job;
    job.lane = lane;
    job.address = address;
    job.word = word;
    ring.start_access(1, TARGET_WEIGHT, 3'(lane), 8'(address), word, 8'h00, job.id);
    do_finish_weight_write(job);
  endtask

  task automatic do_check_weight(input int lane, input int address);
    access_t result;
    int id;
    ring.start_access(0, TARGET_WEIGHT, 3'(lane), 8'(address), '0, 8'h00, id);
    ring.finish_access(id, result);
    check_status($sformatf("weight read lane %0d word %0d", lane, address), result,
                 (lane < LANES) ? STATUS_DONE : STATUS_BAD_COMMAND);
    if (result.whole && result.status == STATUS_DONE && lane < LANES && weight_known[lane][address])
      if (result.data !== weight_image[lane][address])
        fail($sformatf("weight word lane %0d word %0d: expected %032h, got %032h", lane, address,
                       weight_image[lane][address], result.data));
  endtask

  // Write the planned taps of a set for its first positions, packets one idle cycle apart
  task automatic do_program_weights(input int wset, input int positions);
    weight_job_t pending[$];
    weight_job_t job;
    int words;
    words = words_for_positions(positions);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int word = 0; word < words; word++) begin
        job.lane = lane;
        job.address = 64 * wset + word;
        job.word = planned_word(wset, lane, word, 8'($urandom));
        ring.start_access(1, TARGET_WEIGHT, 3'(lane), 8'(job.address), job.word, 8'h00, job.id);
        if (pending.size() > 0)
          do_finish_weight_write(pending.pop_front());
        pending.push_back(job);
      end
    end
    while (pending.size() > 0)
      do_finish_weight_write(pending.pop_front());
    $display("weight set %0d written for %0d positions (%0d words per lane)", wset, positions, words);
  endtask

  // Plan random taps for a set, at most amplitude in size
  function automatic void plan_random_taps(int wset, int amplitude);
    for (int t = 0; t < TAPS_PER_SET; t++)
      tap_plan[wset][t] = {10'($urandom_range(0, 2 * amplitude) - amplitude), 10'($urandom_range(0, 2 * amplitude) - amplitude)};
  endfunction

  // Plan taps whose parts are never zero
  function automatic logic [9:0] nonzero_part(int amplitude);
    int magnitude;
    magnitude = $urandom_range(1, amplitude);
    return ($urandom_range(0, 1) == 1) ? 10'(magnitude) : 10'(-magnitude);
  endfunction

  function automatic void plan_nonzero_taps(int wset, int amplitude);
    for (int t = 0; t < TAPS_PER_SET; t++)
      tap_plan[wset][t] = {nonzero_part(amplitude), nonzero_part(amplitude)};
  endfunction

  // A pilot part of large magnitude, negative three times in four
  function automatic logic [11:0] strong_part();
    if ($urandom_range(0, 3) == 0)
      return 12'($urandom_range(1024, 2047));
    return 12'(-$urandom_range(1024, 2048));
  endfunction

  // Minislot builders
  function automatic void scattered_pilots(input int length, input int pilots, output bit pilot [POSITIONS]);
    /* verilator no_inline_task */
    int placed;
    int position;
    foreach (pilot[n])
      pilot[n] = 0;
    placed = 0;
    while (placed < pilots && placed < length - 1) begin
      position = $urandom_range(0, length - 2);
      if (!pilot[position]) begin
        pilot[position] = 1;
        placed++;
      end
    end
  endfunction

  function automatic void make_minislot(output element_t elements[$], input int length, input int channel,
                                        input int index, input int wset, input bit pilot [POSITIONS], input int amplitude);
    /* verilator no_inline_task */
    element_t element;
    elements = {};
    for (int p = 0; p < length; p++) begin
      element.first = (p == 0);
      element.last = (p == length - 1);
      element.pilot = (p < POSITIONS) ? pilot[p] : 1'b0;
      element.i = 12'($urandom_range(0, 2 * amplitude) - amplitude);
      element.q = 12'($urandom_range(0, 2 * amplitude) - amplitude);
      element.channel = 2'(channel);
      element.minislot = 8'(index);
      element.wset = 2'(wset);
      element.idle_before = 0;
      element.overrun = 0;
      elements.push_back(element);
    end
  endfunction

  // A minislot with scattered pilots that ends with a data element
  function automatic void usual_minislot(output element_t elements[$], input int length, input int channel,
                                         input int index, input int wset);
    /* verilator no_inline_task */
    bit pilot [POSITIONS];
    scattered_pilots(length, (length >= 4 * PILOTS) ? PILOTS : (length + 2) / 4, pilot);
    make_minislot(elements, length, channel, index, wset, pilot, 2047);
  endfunction

  // Data elements first, then twelve strong pilots
  function automatic void strong_minislot(output element_t elements[$], input int data, input int channel,
                                          input int index, input int wset);
    /* verilator no_inline_task */
    bit pilot [POSITIONS];
    foreach (pilot[n])
      pilot[n] = (n >= data);
    make_minislot(elements, data + PILOTS, channel, index, wset, pilot, 2047);
    for (int p = data; p < data + PILOTS; p++) begin
      elements[p].i = strong_part();
      elements[p].q = strong_part();
    end
  endfunction

  // First elements in consecutive cycles, then a one-element minislot
  // Every first element but the last is discarded by the next one (F2), and each reads its noise table.
  function automatic void first_burst(output element_t elements[$], input int length, input int channel,
                                      input int index, input int wset);
    /* verilator no_inline_task */
    bit pilot [POSITIONS];
    foreach (pilot[n])
      pilot[n] = 0;
    make_minislot(elements, length + 1, channel, index, wset, pilot, 2047);
    foreach (elements[n]) begin
      elements[n].first = 1;
      elements[n].last = (n == length);
    end
  endfunction

  // Time of a ring edge, from the edge counter and a ring clock that is not moved
  function automatic realtime ring_edge_time(int edge_number);
    return ring.last_edge_time + 10.0 * (edge_number - ring.edge_count);
  endfunction

  // Number of the first clk rising edge at or after a given time
  function automatic longint cycle_at(realtime when);
    return stream.cycle + longint'($ceil((when - stream.cycle_time) / clock_period - 0.001));
  endfunction

  task automatic send(input element_t elements[$]);
    stream.send(elements, SPACING);
  endtask

  // Wait for every expected output and a quiet input
  task automatic settle();
    stream.wait_outputs(4000);
    while (stream.last_element_time > $realtime - 70 * clock_period)
      stream.wait_cycles(8);
  endtask

  // Ring procedures run one at a time in one process, so that each is elaborated once
  localparam int DO_WRITE_REGISTER = 1;
  localparam int DO_CHECK_REGISTER = 2;
  localparam int DO_STATUS_REGISTERS = 3;
  localparam int DO_NOISE_WRITE = 4;
  localparam int DO_CHECK_NOISE = 5;
  localparam int DO_FINISH_WEIGHT = 6;
  localparam int DO_WEIGHT_WRITE = 7;
  localparam int DO_CHECK_WEIGHT = 8;
  localparam int DO_PROGRAM_WEIGHTS = 9;

  class step_command;
    int           kind;
    int           first;
    int           second;
    logic [127:0] data;
    weight_job_t  job;
    bit           done;
  endclass

  step_command commands[$];

  initial begin
    step_command command;
    forever begin
      @(posedge clk);
      if (commands.size() > 0) begin
        command = commands.pop_front();
        case (command.kind)
          DO_WRITE_REGISTER: do_write_register(8'(command.first), command.data[31:0]);
          DO_CHECK_REGISTER: do_check_register(8'(command.first));
          DO_STATUS_REGISTERS: do_check_status_registers();
          DO_NOISE_WRITE: do_noise_write(command.first, command.second, command.data[31:0]);
          DO_CHECK_NOISE: do_check_noise(command.first, command.second);
          DO_FINISH_WEIGHT: do_finish_weight_write(command.job);
          DO_WEIGHT_WRITE: do_weight_write(command.first, command.second, command.data);
          DO_CHECK_WEIGHT: do_check_weight(command.first, command.second);
          DO_PROGRAM_WEIGHTS: do_program_weights(command.first, command.second);
          default: fail("unknown step");
        endcase
        command.done = 1;
      end
    end
  end

  task automatic run(input int kind, input int first, input int second, input logic [127:0] data);
    step_command command;
    command = new;
    command.kind = kind;
    command.first = first;
    command.second = second;
    command.data = data;
    command.done = 0;
    commands.push_back(command);
    while (!command.done)
      @(posedge clk);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    run(DO_WRITE_REGISTER, address, 0, {96'h0, value});
  endtask

  task automatic check_register(input logic [7:0] address);
    run(DO_CHECK_REGISTER, address, 0, '0);
  endtask

  task automatic check_status_registers();
    run(DO_STATUS_REGISTERS, 0, 0, '0);
  endtask

  task automatic noise_write(input int channel, input int index, input logic [31:0] value);
    run(DO_NOISE_WRITE, channel, index, {96'h0, value});
  endtask

  task automatic check_noise(input int channel, input int index);
    run(DO_CHECK_NOISE, channel, index, '0);
  endtask

  task automatic weight_write(input int lane, input int address, input logic [127:0] word);
    run(DO_WEIGHT_WRITE, lane, address, word);
  endtask

  task automatic check_weight(input int lane, input int address);
    run(DO_CHECK_WEIGHT, lane, address, '0);
  endtask

  task automatic program_weights(input int wset, input int positions);
    run(DO_PROGRAM_WEIGHTS, wset, positions, '0);
  endtask

  task automatic finish_weight_write(input weight_job_t job);
    step_command command;
    command = new;
    command.kind = DO_FINISH_WEIGHT;
    command.job = job;
    command.done = 0;
    commands.push_back(command);
    while (!command.done)
      @(posedge clk);
  endtask

endmodule
