// Runs for framing, arithmetic, weight sets and ring spacing
`timescale 1ns/1ps

module jeq_tb_check_runs;

  import jeq_tb_pkg::*;
  import jeq_tb_model_pkg::*;

  // Elements without framing, for the error cases
  function automatic void loose_elements(output element_t elements[$], input int length, input int channel,
                                         input int index, input int wset);
    bit pilot [POSITIONS];
    foreach (pilot[n])
      pilot[n] = (n % 5 == 2);
    steps.make_minislot(elements, length, channel, index, wset, pilot, 2047);
    foreach (elements[n]) begin
      elements[n].first = 0;
      elements[n].last = 0;
    end
  endfunction

  // A raw packet whose status must be a given code
  task automatic expect_refusal(input logic [7:0] command, input logic [7:0] address, input logic [7:0] wanted, input string what,
                                input logic [127:0] data = 128'h1);
    logic [7:0] bytes[$];
    access_t result;
    int id;
    ring.build_packet(command[7], command[6:5], command[2:0], address, data, 8'h00, bytes);
    bytes[1] = command;
    ring.drive_packet(bytes, 0, id);
    ring.finish_access(id, result);
    steps.check_status(what, result, wanted);
  endtask

  // Framing errors, overrun and the status counters
  task automatic protocol_errors();
    element_t elements[$];
    element_t more[$];
    bit pilot [POSITIONS];

    steps.power_on();
    stream.idle_junk = 1;
    latency_checked = 0;
    steps.plan_random_taps(0, 300);
    steps.program_weights(0, 40);
    for (int c = 0; c < 4; c++)
      for (int n = 0; n < 3; n++)
        steps.noise_write(c, 100 + n, steps.random_noise_entry());
    steps.set_enables(4'b0001);

    $display("protocol_errors: a correct minislot, then elements without in_first");
    steps.usual_minislot(elements, 20, 0, 100, 0);
    steps.send(elements);
    loose_elements(elements, 3, 1, 100, 0);
    elements[2].last = 1;
    steps.send(elements);

    $display("protocol_errors: missing in_last, then in_first inside a minislot");
    steps.usual_minislot(elements, 20, 1, 100, 0);
    elements[19].last = 0;
    steps.send(elements);
    steps.usual_minislot(elements, 20, 2, 100, 0);
    steps.send(elements);
    steps.usual_minislot(elements, 30, 2, 101, 0);
    steps.usual_minislot(more, 20, 3, 101, 0);
    for (int n = 0; n < 20; n++)
      elements[10 + n] = more[n];
    steps.send(elements);

    $display("protocol_errors: over 144 elements");
    steps.usual_minislot(elements, 150, 0, 101, 0);
    steps.send(elements);
    steps.usual_minislot(elements, 146, 1, 101, 0);
    elements[145].last = 0;
    steps.usual_minislot(more, 20, 1, 102, 0);
    foreach (more[n])
      elements.push_back(more[n]);
    steps.send(elements);

    $display("protocol_errors: over 12 pilots, no pilot, one element");
    foreach (pilot[n])
      pilot[n] = (n % 2 == 0) && n < 32;
    steps.make_minislot(elements, 35, 2, 102, 0, pilot, 2047);
    steps.send(elements);
    foreach (pilot[n])
      pilot[n] = 0;
    steps.make_minislot(elements, 10, 3, 102, 0, pilot, 2047);
    steps.send(elements);
    steps.make_minislot(elements, 1, 0, 102, 0, pilot, 2047);
    steps.send(elements);
    pilot[0] = 1;
    steps.make_minislot(elements, 1, 1, 100, 0, pilot, 2047);
    steps.send(elements);

    // A long minislot is estimated until at least 431 cycles after its first element, so a
    // minislot complete by cycle 194 waits and one starting at cycle 210 is dropped.
    $display("protocol_errors: spacing under %0d cycles", SPACING);
    steps.usual_minislot(elements, POSITIONS, 2, 100, 3);
    steps.send(elements);
    steps.usual_minislot(elements, 20, 3, 100, 0);
    stream.send(elements, 175);
    steps.usual_minislot(elements, 20, 0, 101, 0);
    elements[0].overrun = 1;
    stream.send(elements, 35);
    steps.usual_minislot(elements, 20, 1, 101, 0);
    stream.send(elements, 310);
    steps.settle();
    steps.check_status_registers();

    // counters clear on a write
    $display("protocol_errors: clearing counters, refused register accesses");
    steps.write_register(REG_FRAMING_ERRORS, 32'hffff_ffff);
    steps.write_register(REG_PILOT_OVERFLOWS, 32'h0);
    steps.check_status_registers();
    steps.write_register(REG_ID, 32'h1234);
    steps.write_register(REG_LAST_REFUSED, 32'h0);
    steps.write_register(8'h02, 32'h0);
    steps.check_register(8'h17);
    steps.check_register(8'hff);
    steps.write_register(REG_WSET_ENABLE, 32'hffff_fff1);
    steps.check_register(REG_WSET_ENABLE);
    expect_refusal(8'b0000_1000, REG_ID, STATUS_BAD_COMMAND, "read with command bits 4:3 set");
    expect_refusal(8'b1001_0000, REG_WSET_ENABLE, STATUS_BAD_COMMAND, "write with command bits 4:3 set");
    if (LANES < 8) begin
      steps.check_weight(LANES, 0);
      steps.weight_write(7, 200, {128{1'b1}});
    end
    steps.check_status_registers();
    steps.check_register(REG_ID);

    noise_starve();
    bad_commands();
  endtask

  // Bad command bytes of every target, each refused with 0x04 and carried out nowhere
  task automatic bad_commands();
    logic [127:0] word;
    logic [127:0] other;

    $display("protocol_errors: bad command bytes of every target");
    word = {$urandom, $urandom, $urandom, $urandom};
    other = ~word;
    steps.weight_write(1, 192, word);

    // reserved target, with index 0 and with a nonzero index
    expect_refusal(8'b0110_0000, 8'd100, STATUS_BAD_COMMAND, "read with the reserved target");
    expect_refusal(8'b1110_0000, 8'd100, STATUS_BAD_COMMAND, "write with the reserved target", other);
    expect_refusal(8'b0110_0010, REG_ID, STATUS_BAD_COMMAND, "read with the reserved target and index 2");
    expect_refusal(8'b1110_0101, 8'd101, STATUS_BAD_COMMAND, "write with the reserved target and index 5", other);
    expect_refusal(8'b1111_1000, 8'd100, STATUS_BAD_COMMAND, "write with the reserved target and bits 4:3 set", other);

    // core register with a nonzero index
    expect_refusal(8'b0000_0001, REG_ID, STATUS_BAD_COMMAND, "register read with index 1");
    expect_refusal(8'b1000_0100, REG_WSET_ENABLE, STATUS_BAD_COMMAND, "register write with index 4", 128'he);
    expect_refusal(8'b1000_0111, REG_FRAMING_ERRORS, STATUS_BAD_COMMAND, "register write with index 7", 128'h0);

    // noise table with a channel above 3 or bits 4:3 set
    expect_refusal(8'b0100_0100, 8'd100, STATUS_BAD_COMMAND, "noise read of channel 4");
    expect_refusal(8'b1100_0111, 8'd100, STATUS_BAD_COMMAND, "noise write of channel 7", other);
    expect_refusal(8'b1101_0001, 8'd100, STATUS_BAD_COMMAND, "noise write with command bits 4:3 set", other);

    // weight memory with bits 4:3 set
    expect_refusal(8'b0010_1001, 8'd192, STATUS_BAD_COMMAND, "weight read with command bits 4:3 set");
    expect_refusal(8'b1011_0001, 8'd192, STATUS_BAD_COMMAND, "weight write with command bits 4:3 set", other);

    // none of them changed a register or a memory
    steps.check_register(REG_WSET_ENABLE);
    for (int c = 0; c < 4; c++) begin
      steps.check_noise(c, 100);
      steps.check_noise(c, 101);
    end
    steps.check_weight(1, 192);
    steps.check_status_registers();
  endtask

  // Ring edges from byte 0 to the cycle that raises the request of a 4-byte write
  localparam int WRITE_REQUEST = 7;

  // First elements from 5 cycles before the request edge of a noise write, for 120 cycles
  localparam int BURST_LEAD = 5;
  localparam int BURST_CYCLES = 120;

  // Noise writes while a first element comes in every core cycle
  task automatic noise_starve();
    element_t elements[$];
    access_t write;
    access_t readback;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    longint start_cycle;
    string what;
    string outcome;
    int channels [4] = '{0, 1, 3, 2};
    int burst_channel;
    int channel;
    int index;
    int p0;
    int id;
    int window;

    $display("protocol_errors: noise writes under a burst of %0d first elements", BURST_CYCLES);
    burst_channel = 2;
    for (int trial = 0; trial < 4; trial++) begin
      channel = channels[trial];
      index = 110 + trial;
      old_value = steps.random_noise_entry();
      new_value = ~old_value;
      steps.noise_write(channel, index, old_value);

      // time the burst from the request edge of the write
      p0 = ring.edge_count + 4;
      start_cycle = steps.cycle_at(steps.ring_edge_time(p0 + WRITE_REQUEST)) - BURST_LEAD;
      steps.first_burst(elements, BURST_CYCLES, burst_channel, 100, 0);
      noise_windows.push_back('{t_from: $realtime, t_to: NEVER, channel: channel, index: index});
      window = noise_windows.size() - 1;
      fork
        stream.drive_at(elements, start_cycle);
        begin
          ring.access_at(p0, 1, TARGET_NOISE, 3'(channel), 8'(index), {96'h0, new_value}, id);
          ring.finish_access(id, write);
        end
      join

      if (write.whole && stream.last_element_time < write.t_deadline)
        stimulus_fault("the burst of first elements ended before the status slot of the noise write");

      // read the entry back once the bridge is idle
      ring.wait_edge(ring.edge_count + 10);
      ring.start_access(0, TARGET_NOISE, 3'(channel), 8'(index), '0, 8'h00, id);
      ring.finish_access(id, readback);
      noise_windows[window].t_to = $realtime;

      // A write is carried out if and only if its status says 0x01.
      what = $sformatf("noise write %0d/%0d under first elements on channel %0d from cycle %0d", channel, index,
                       burst_channel, start_cycle);
      steps.check_status(what, write, STATUS_DONE);
      steps.check_status($sformatf("read back of noise entry %0d/%0d after the burst", channel, index), readback,
                         STATUS_DONE);
      if (!write.whole || !readback.whole || readback.status != STATUS_DONE)
        continue;
      value = readback.data[31:0];
      checks++;
      if (write.status == STATUS_DONE && value != new_value)
        fail($sformatf("%s: answered 0x01, but the entry reads %08h, expected the new %08h (old %08h)", what, value,
                       new_value, old_value));
      else if (write.status != STATUS_DONE && value != old_value)
        fail($sformatf("%s: answered 0x%02h, but the entry reads %08h, expected the old %08h (new %08h)", what,
                       write.status, value, old_value, new_value));
      noise_image[channel][index] = value;
      noise_known[channel][index] = 1;
      outcome = "neither";
      if (value == new_value)
        outcome = "the new";
      else if (value == old_value)
        outcome = "the old";
      $display("protocol_errors: noise write %0d/%0d under the burst answered 0x%02h, entry reads %s value",
               channel, index, write.status, outcome);
    end
    steps.settle();
    steps.check_status_registers();
  endtask

  // Taps for the extreme positions of set 0: twelve equal taps, or one tap alone
  function automatic void plan_extreme_taps();
    logic [19:0] same [8];
    same[0] = {10'sd0, 10'sd0};
    same[1] = {-10'sd512, 10'sd511};
    same[2] = {10'sd511, -10'sd512};
    same[3] = {10'sd511, 10'sd511};
    same[4] = {-10'sd512, -10'sd512};
    same[5] = {-10'sd512, 10'sd172};
    for (int p = 0; p < 6; p++)
      for (int k = 0; k < PILOTS; k++)
        tap_plan[0][PILOTS * p + k] = same[p];
    for (int k = 0; k < PILOTS; k++) begin
      tap_plan[0][PILOTS * 6 + k] = (k == 11) ? {10'sd1, 10'sd0} : 20'h0;
      tap_plan[0][PILOTS * 7 + k] = (k == 0) ? {10'sd0, 10'sd1} : 20'h0;
    end
  endfunction

  // Twelve data elements, then twelve pilots of the given values
  function automatic void extreme_minislot(output element_t elements[$], input int channel, input int index, input int wset,
                                           input logic [11:0] pilot_i, input logic [11:0] pilot_q, input bit random_pilots);
    bit pilot [POSITIONS];
    logic [11:0] extreme [4];
    extreme[0] = 12'h7ff;
    extreme[1] = 12'h800;
    extreme[2] = 12'h001;
    extreme[3] = 12'hfff;
    foreach (pilot[n])
      pilot[n] = (n >= 12);
    steps.make_minislot(elements, 24, channel, index, wset, pilot, 2047);
    for (int p = 0; p < 12; p++) begin
      elements[p].i = ($urandom_range(0, 3) == 0) ? 12'($urandom) : extreme[$urandom_range(0, 3)];
      elements[p].q = ($urandom_range(0, 3) == 0) ? 12'($urandom) : extreme[$urandom_range(0, 3)];
    end
    for (int p = 12; p < 24; p++) begin
      elements[p].i = random_pilots ? 12'($urandom) : pilot_i;
      elements[p].q = random_pilots ? 12'($urandom) : pilot_q;
    end
  endfunction

  // Pilots and taps of set 2 for a weak channel, 45 <= |h| <= 90, with one tap in use per
  // position. Its denominator stays below 2^13, so a full-scale element gives a numerator
  // near 2^17 and a symbol just beyond the clamp.
  logic [11:0] weak_pilot_i [PILOTS];
  logic [11:0] weak_pilot_q [PILOTS];

  function automatic void plan_weak_taps();
    longint h_i;
    longint h_q;
    longint power;
    logic [9:0] tap_i;
    logic [9:0] tap_q;
    steps.plan_random_taps(2, 200);
    for (int k = 0; k < PILOTS; k++) begin
      weak_pilot_i[k] = steps.strong_part();
      weak_pilot_q[k] = steps.strong_part();
    end
    for (int p = 0; p < PILOTS; p++) begin
      for (int k = 0; k < PILOTS; k++)
        tap_plan[2][PILOTS * p + k] = 20'h0;
      do begin
        tap_i = 10'($urandom_range(0, 48) - 24);
        tap_q = 10'($urandom_range(0, 48) - 24);
        h_i = (signed10(tap_i) * signed12(weak_pilot_i[p]) - signed10(tap_q) * signed12(weak_pilot_q[p]) + 256) >>> 9;
        h_q = (signed10(tap_i) * signed12(weak_pilot_q[p]) + signed10(tap_q) * signed12(weak_pilot_i[p]) + 256) >>> 9;
        power = h_i * h_i + h_q * h_q;
      end while (power < 2025 || power > 8100);
      tap_plan[2][PILOTS * p + p] = {tap_i, tap_q};
    end
  endfunction

  function automatic void weak_minislot(output element_t elements[$], input int channel, input int index);
    extreme_minislot(elements, channel, index, 2, 12'h000, 12'h000, 0);
    for (int k = 0; k < PILOTS; k++) begin
      elements[PILOTS + k].i = weak_pilot_i[k];
      elements[PILOTS + k].q = weak_pilot_q[k];
    end
  endfunction

  // Saturation and zero cases of the arithmetic
  task automatic arith_extremes();
    element_t elements[$];

    steps.power_on();
    steps.plan_random_taps(0, 200);
    plan_extreme_taps();
    steps.program_weights(0, 24);
    plan_weak_taps();
    steps.program_weights(2, 24);
    steps.noise_write(0, 110, {16'hffff, 16'h0000});
    steps.noise_write(1, 110, {16'h0040, 16'hffff});
    steps.noise_write(2, 110, {16'hffff, 16'h0001});
    steps.noise_write(3, 110, steps.random_noise_entry());
    steps.noise_write(0, 111, 32'h0);
    steps.set_enables(4'b0101);

    for (int round = 0; round < 2; round++) begin
      $display("arith_extremes: round %0d of extreme pilots and noise entries", round);
      extreme_minislot(elements, 0, 110, 0, 12'h7ff, 12'h7ff, 0);
      steps.send(elements);
      extreme_minislot(elements, 1, 110, 0, 12'h7ff, 12'h7ff, 0);
      steps.send(elements);
      extreme_minislot(elements, 2, 110, 0, 12'h800, 12'h800, 0);
      steps.send(elements);
      extreme_minislot(elements, 3, 110, 0, 12'h000, 12'h000, 1);
      steps.send(elements);
      extreme_minislot(elements, 0, 111, 0, 12'h7ff, 12'h800, 0);
      steps.send(elements);
      extreme_minislot(elements, 2, 110, 1, 12'h7ff, 12'h7ff, 0);
      steps.send(elements);
      weak_minislot(elements, 0, 110);
      steps.send(elements);
      weak_minislot(elements, 2, 110);
      steps.send(elements);
      weak_minislot(elements, 0, 111);
      steps.send(elements);
    end
    steps.settle();
    if (extremes_seen != '1)
      fail($sformatf("arith_extremes: the stimulus missed extremes (reached %b of h_high h_low h_zero den_zero sigma_zero out_high out_low scale_full hh_large weak_clamp)",
                     extremes_seen));
    steps.check_status_registers();

    near_half_rounding();
  endtask

  // Tap 0 (i, q) and element (i, q) of data positions 0 to 11, for pilot 0 at (-1500, 700) and sigma2 300.
  // Each product of the imaginary numerator and the reciprocal lies less than 2^15 below a rounding
  // half-way point of its 2^35 step, and its low partial products carry into bit 15.
  int near_half [12][4] = '{
    '{-191, -281, -2011, -1368}, '{249, 448, 910, -1737}, '{-8, 267, 1100, -1859},
    '{-253, -242, -1844, 1269}, '{-509, -502, -1968, 66}, '{-379, 167, -1767, -1571},
    '{122, 215, -1966, -1549}, '{114, 472, -1867, -1451}, '{220, 315, 732, -1532},
    '{-494, 415, -1970, 1436}, '{374, -326, 705, 1617}, '{230, -209, -1779, 2016}
  };

  // Symbols just below a rounding half-way point, on set 1
  task automatic near_half_rounding();
    element_t elements[$];
    bit pilot [POSITIONS];

    $display("arith_extremes: symbols just below a rounding half-way point");
    for (int t = 0; t < TAPS_PER_SET; t++)
      tap_plan[1][t] = 20'h0;
    for (int p = 0; p < 12; p++)
      tap_plan[1][PILOTS * p] = {10'(near_half[p][0]), 10'(near_half[p][1])};
    steps.program_weights(1, 24);
    steps.noise_write(1, 112, steps.noise_entry(300));
    steps.set_enables(4'b0111);

    // twelve data elements, then pilot 0 and eleven pilots whose taps are zero
    foreach (pilot[n])
      pilot[n] = (n >= 12);
    steps.make_minislot(elements, 24, 1, 112, 1, pilot, 2047);
    for (int p = 0; p < 12; p++) begin
      elements[p].i = 12'(near_half[p][2]);
      elements[p].q = 12'(near_half[p][3]);
    end
    elements[12].i = 12'(-1500);
    elements[12].q = 12'(700);
    steps.send(elements);
    steps.settle();
    steps.check_status_registers();
  endtask

  // Alternate short minislots on sets 0 and 1
  task automatic two_set_traffic(int minislots);
    element_t elements[$];
    for (int m = 0; m < minislots; m++) begin
      steps.usual_minislot(elements, 12, m % 4, 120 + m % 4, m % 2);
      steps.send(elements);
    end
  endtask

  // Two minislots on every set, with data at the positions of the first word
  localparam int FIRST_WORD_DATA = 3;

  task automatic first_word_traffic();
    element_t elements[$];
    for (int m = 0; m < 8; m++) begin
      steps.strong_minislot(elements, FIRST_WORD_DATA, m % 4, 124 + m % 4, m % 4);
      steps.send(elements);
    end
  endtask

  // Disable, rewrite and enable a weight set under traffic, and the refusals
  task automatic wset_rewrite();
    element_t elements[$];
    element_t queued[$];
    bit pilot [POSITIONS];
    access_t result;
    weight_job_t job;
    ring_request disable_request;
    ring_request weight_request;
    realtime request_time;
    realtime first_time;
    longint previous_first;
    longint target;
    int p0;
    int id;
    int window;

    steps.power_on();
    steps.plan_random_taps(0, 300);
    steps.plan_random_taps(1, 300);
    steps.program_weights(0, 12);
    steps.program_weights(1, 12);
    for (int c = 0; c < 4; c++)
      steps.noise_write(c, 120 + c, steps.random_noise_entry());
    steps.set_enables(4'b0011);
    two_set_traffic(4);
    steps.settle();

    // a write to an enabled set is refused and changes nothing
    $display("wset_rewrite: write to an enabled set");
    steps.weight_write(0, 64, {128{1'b1}});
    steps.check_weight(0, 64);
    steps.check_status_registers();

    // A minislot takes set 1 while it is enabled and waits behind a long one, the set is
    // disabled just after its first element, and a weight write that follows at the least
    // spacing finds the set in use. The long one comes first, so that the second starts
    // 166 cycles later, just after the first has been copied to the lanes.
    $display("wset_rewrite: write to a disabled set still in use");
    steps.usual_minislot(queued, POSITIONS, 0, 120, 2);
    foreach (pilot[n])
      pilot[n] = (n >= 8);
    steps.make_minislot(elements, POSITIONS, 1, 121, 1, pilot, 2047);
    latency_checked = 0;
    previous_first = stream.last_first_cycle;
    fork
      steps.send(queued);
      begin
        while (stream.last_first_cycle == previous_first)
          stream.wait_cycles(1);
        target = stream.last_first_cycle + 166;
        first_time = $realtime + (target - stream.cycle) * clock_period;
        p0 = ring.edge_count + int'($ceil((first_time + 8.0 - ring.last_edge_time) / 10.0)) - 7;
        request_time = ring.last_edge_time + (p0 + 7 - ring.edge_count) * 10.0;
        enable_windows.push_back('{t_from: request_time - 5.0, t_to: NEVER, bits: 4'b0010});
        window = enable_windows.size() - 1;
        job.lane = 1;
        job.address = 65;
        job.word = {128{1'b1}};
        disable_request = ring.queue_access(1, TARGET_REGISTER, 3'd0, REG_WSET_ENABLE, 128'h1, 8'h00, p0);
        weight_request = ring.queue_access(1, TARGET_WEIGHT, 3'd1, 8'd65, job.word, 8'h00, 0);
        fork
          stream.drive_at(elements, target);
          begin
            ring.wait_driven(disable_request, id);
            ring.wait_driven(weight_request, job.id);
            ring.finish_access(id, result);
            steps.check_status("disabling write", result, STATUS_DONE);
            wset_enable = 4'b0001;
            enable_windows[window].t_to = result.t_deadline;
            if (weight_write_status(1, 8'd65, request_time + 290.0, request_time + 370.0) != STATUS_SET_BUSY)
              stimulus_fault("the write to a set in use is not certain to find it in use");
            steps.finish_weight_write(job);
          end
        join
      end
    join
    steps.settle();
    latency_checked = 1;
    steps.check_weight(1, 65);
    steps.check_status_registers();

    // rewrite set 1 while minislots name both sets
    $display("wset_rewrite: rewriting set 1 under traffic");
    steps.plan_random_taps(1, 450);
    fork
      two_set_traffic(12);
      steps.program_weights(1, 12);
    join
    steps.settle();
    steps.set_enables(4'b0011);
    two_set_traffic(6);
    steps.settle();
    steps.check_weight(2, 64);
    steps.check_status_registers();

    // The first word of a set is used from the first tap cycle of a minislot, so rewrite it
    // with its complement, which gives every tap bit of it both values under strong pilots.
    $display("wset_rewrite: first words of every set, then their complements");
    steps.set_enables(4'b0000);
    for (int s = 0; s < 4; s++) begin
      steps.plan_nonzero_taps(s, 120);
      steps.program_weights(s, FIRST_WORD_DATA + PILOTS);
      steps.noise_write(s, 124 + s, steps.noise_entry(256));
    end
    steps.set_enables(4'b1111);
    first_word_traffic();
    steps.settle();
    steps.set_enables(4'b0000);
    for (int s = 0; s < 4; s++) begin
      for (int t = 0; t < 6 * LANES; t++)
        tap_plan[s][t] = ~tap_plan[s][t];
      for (int lane = 0; lane < LANES; lane++)
        steps.weight_write(lane, 64 * s, planned_word(s, lane, 0, 8'($urandom)));
    end
    steps.check_weight(1, 128);

    // Read word 0 of every set in every lane while the bridge holds another word. A first-tap
    // register that also loads on a read takes that word into the traffic below.
    steps.weight_write(0, 63, {$urandom, $urandom, $urandom, $urandom});
    for (int s = 0; s < 4; s++)
      for (int lane = 0; lane < LANES; lane++)
        steps.check_weight(lane, 64 * s);
    $display("wset_rewrite: word 0 of every set read back in every lane by cycle %0d", stream.cycle);
    steps.set_enables(4'b1111);
    first_word_traffic();
    steps.settle();
    steps.check_status_registers();
  endtask

  // Back-to-back packets at the least spacing, at several phases between the clocks
  typedef struct {
    int           id;
    logic [7:0]   status;
    bit           check_data;
    logic [127:0] data;
    bit           served;
    string        what;
    ring_request  request;
  } pending_t;

  task automatic ring_spacing();
    pending_t pending[$];
    pending_t item;
    access_t result;
    logic [31:0] value;
    logic [127:0] word;
    logic [3:0] enables;
    realtime shift;
    realtime previous_end;
    int id;
    int lane;

    steps.power_on();
    steps.plan_random_taps(3, 500);
    for (int group = 0; group < 4; group++) begin
      shift = $urandom_range(100, 9900) / 1000.0;
      control.shift_ring_phase(shift);
      $display("ring_spacing: group %0d, ring clock moved %0.3f ns later", group, shift);
      pending.delete();
      enables = 4'($urandom_range(0, 7));
      value = steps.random_noise_entry();
      lane = group % LANES;
      word = planned_word(3, lane, group, 8'($urandom));

      item = '{id: 0, status: STATUS_DONE, check_data: 0, data: '0, served: 1, what: "enable write", request: null};
      item.request = ring.queue_access(1, TARGET_REGISTER, 3'd0, REG_WSET_ENABLE, {124'h0, enables}, 8'h00, 0);
      pending.push_back(item);
      wset_enable = enables;
      item = '{id: 0, status: STATUS_DONE, check_data: 1, data: {124'h0, enables}, served: 1, what: "enable read", request: null};
      item.request = ring.queue_access(0, TARGET_REGISTER, 3'd0, REG_WSET_ENABLE, '0, 8'h00, 0);
      pending.push_back(item);
      item = '{id: 0, status: STATUS_DONE, check_data: 0, data: '0, served: 1, what: "noise write", request: null};
      item.request = ring.queue_access(1, TARGET_NOISE, 3'(group), 8'(200 + group), {96'h0, value}, 8'h00, 0);
      pending.push_back(item);
      noise_image[group][200 + group] = value;
      noise_known[group][200 + group] = 1;
      item = '{id: 0, status: STATUS_DONE, check_data: 1, data: {96'h0, value}, served: 1, what: "noise read", request: null};
      item.request = ring.queue_access(0, TARGET_NOISE, 3'(group), 8'(200 + group), '0, 8'h00, 0);
      pending.push_back(item);
      item = '{id: 0, status: STATUS_DONE, check_data: 0, data: '0, served: 1, what: "weight write", request: null};
      item.request = ring.queue_access(1, TARGET_WEIGHT, 3'(lane), 8'(192 + group), word, 8'h00, 0);
      pending.push_back(item);
      weight_image[lane][192 + group] = word;
      weight_known[lane][192 + group] = 1;
      item = '{id: 0, status: STATUS_DONE, check_data: 1, data: word, served: 1, what: "weight read", request: null};
      item.request = ring.queue_access(0, TARGET_WEIGHT, 3'(lane), 8'(192 + group), '0, 8'h00, 0);
      pending.push_back(item);
      item = '{id: 0, status: STATUS_DONE, check_data: 1, data: {96'h0, ID_CODE, REVISION, 8'(LANES)}, served: 1, what: "ID read", request: null};
      item.request = ring.queue_access(0, TARGET_REGISTER, 3'd0, REG_ID, '0, 8'h00, 0);
      pending.push_back(item);
      item = '{id: 0, status: 8'h00, check_data: 0, data: '0, served: 0, what: "write for another node", request: null};
      item.request = ring.queue_access(1, TARGET_REGISTER, 3'd0, REG_WSET_ENABLE, 128'hf, 8'(1 + group), 0);
      pending.push_back(item);
      item = '{id: 0, status: STATUS_DONE, check_data: 1, data: {124'h0, enables}, served: 1, what: "enable read again", request: null};
      item.request = ring.queue_access(0, TARGET_REGISTER, 3'd0, REG_WSET_ENABLE, '0, 8'h00, 0);
      pending.push_back(item);
      item = '{id: 0, status: STATUS_DONE, check_data: 1, data: '0, served: 1, what: "MINISLOTS read", request: null};
      item.request = ring.queue_access(0, TARGET_REGISTER, 3'd0, REG_MINISLOTS, '0, 8'h00, 0);
      pending.push_back(item);

      foreach (pending[n]) begin
        ring.wait_driven(pending[n].request, id);
        ring.finish_access(id, result);
        if (n > 0 && result.t_start - previous_end > 10.01)
          fail($sformatf("ring_spacing: %s did not follow the previous packet after one idle cycle", pending[n].what));
        previous_end = result.t_end;
        checks++;
        if (result.served != pending[n].served)
          fail($sformatf("ring_spacing: %s was %s", pending[n].what, result.served ? "served" : "not served"));
        if (pending[n].served)
          steps.check_status({"ring_spacing: ", pending[n].what}, result, pending[n].status);
        if (pending[n].check_data && result.status == STATUS_DONE && result.data !== pending[n].data)
          fail($sformatf("ring_spacing: %s returned %0h, expected %0h", pending[n].what, result.data, pending[n].data));
      end
    end
    steps.check_status_registers();
    for (int group = 0; group < 4; group++)
      steps.check_weight(group % LANES, 192 + group);
  endtask

endmodule
