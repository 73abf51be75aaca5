// Reset runs: core_reset, ring_reset, both_resets
`timescale 1ns/1ps

module jeq_tb_reset_runs;

  import jeq_tb_pkg::*;
  import jeq_tb_model_pkg::*;

  // Ring edges from byte 0 to the cycle that raises the request of a 4-byte access
  localparam int WRITE_REQUEST = 7;
  localparam int READ_REQUEST = 3;

  // Ring cycles of a core reset that outlasts the packet of the write it interrupts
  localparam int LONG_RESET_EDGES = 100;

  realtime reset_fall = 0;
  realtime reset_rise = 0;

  // Core reset of minimum length at the current time
  task automatic core_reset_here();
    reset_fall = $realtime;
    control.core_reset_now(CORE_RESET_CYCLES);
    reset_rise = $realtime;
  endtask

  // Read a register or noise entry, repeating while the node refuses with 0x03
  task automatic read_retry(input logic [1:0] target, input int index, input logic [7:0] address,
                            output logic [31:0] value);
    access_t result;
    int id;
    value = '0;
    for (int attempt = 0; attempt < 8; attempt++) begin
      ring.start_access(0, target, 3'(index), address, '0, 8'h00, id);
      ring.finish_access(id, result);
      if (!result.whole) begin
        fail($sformatf("read of %0d/%0d/0x%02h was not forwarded whole", target, index, address));
        return;
      end
      if (result.status == STATUS_DONE) begin
        value = result.data[31:0];
        return;
      end
      if (result.status != STATUS_NOT_READY) begin
        fail($sformatf("read of %0d/%0d/0x%02h answered 0x%02h", target, index, address, result.status));
        return;
      end
    end
    fail($sformatf("read of %0d/%0d/0x%02h still refused after 8 tries", target, index, address));
  endtask

  // Status of an access that may meet a reset: done or refused with 0x03
  function automatic void done_or_refused(string what, access_t result);
    checks++;
    if (!result.whole)
      fail($sformatf("%s: the packet was not forwarded whole", what));
    else if (result.status != STATUS_DONE && result.status != STATUS_NOT_READY)
      fail($sformatf("%s: status 0x%02h, expected 0x01 or 0x03", what, result.status));
  endfunction

  // Take the refusal count from the design after a reset that may have refused one pending write
  // Bit 4 of EVENTS must agree with the count, because the reset cleared both and nothing cleared them since.
  task automatic sync_refusals(input logic [15:0] allowed_last);
    logic [31:0] refused;
    logic [31:0] last;
    logic [31:0] seen;
    read_retry(TARGET_REGISTER, 0, REG_REFUSED_WRITES, refused);
    read_retry(TARGET_REGISTER, 0, REG_LAST_REFUSED, last);
    read_retry(TARGET_REGISTER, 0, REG_EVENTS, seen);
    if (refused > 1 || (refused == 1 && last != {16'h0, allowed_last}) || (refused == 0 && last != 0))
      fail($sformatf("after a core reset REFUSED_WRITES is %0d and LAST_REFUSED 0x%04h", refused, last));
    counters[COUNT_REFUSED] = refused;
    last_refused = last[15:0];
    events[COUNT_REFUSED - COUNT_FRAMING] = (refused != 0);
    check_equal($sformatf("EVENTS after a core reset with REFUSED_WRITES at %0d", refused), longint'(seen), longint'(events));
  endtask

  // A noise write held through a long core reset, then a second write at each ring edge around the release
  task automatic release_sweep();
    access_t held;
    access_t second;
    ring_request request_held;
    ring_request request_second;
    logic [31:0] held_old;
    logic [31:0] held_new;
    logic [31:0] second_old;
    logic [31:0] second_new;
    logic [31:0] value;
    logic [31:0] refused;
    logic [31:0] last;
    realtime command_time;
    realtime seen_out;
    string note;
    int p0;
    int release_edge;
    int id_held;
    int id_second;
    int busy_refusals;

    $display("core_reset: write held through a long core reset, second write around the release");
    busy_refusals = 0;
    for (int offset = -4; offset <= 10; offset++) begin
      // write known entries
      held_old = steps.random_noise_entry();
      second_old = steps.random_noise_entry();
      held_new = ~held_old;
      second_new = ~second_old;
      steps.noise_write(1, 92, held_old);
      steps.noise_write(2, 93, second_old);

      // Drop rst_n half a clk period before the held write raises its request, so the core's
      // reset acts after the request rises and before the core can capture it.
      p0 = ring.edge_count + 4;
      release_edge = p0 + WRITE_REQUEST + LONG_RESET_EDGES;
      fork
        begin
          request_held = ring.queue_access(1, TARGET_NOISE, 3'd1, 8'd92, {96'h0, held_new}, 8'h00, p0);
          request_second = ring.queue_access(1, TARGET_NOISE, 3'd2, 8'd93, {96'h0, second_new}, 8'h00,
                                             release_edge + offset - 1);
          ring.wait_driven(request_held, id_held);
          ring.wait_driven(request_second, id_second);
        end
        begin
          ring.after_edge(p0 + WRITE_REQUEST, -0.5 * clock_period);
          reset_fall = $realtime;
          control.core_reset_until(release_edge, 1.0);
          reset_rise = $realtime;
        end
      join
      ring.finish_access(id_held, held);
      ring.finish_access(id_second, second);
      steps.check_status("write held through a long core reset", held, STATUS_NOT_READY);
      done_or_refused($sformatf("write with its command %0d ring cycles from the release", offset), second);

      // read back both entries
      read_retry(TARGET_NOISE, 2, 8'd93, value);
      if (second.whole && second.status == STATUS_DONE)
        check_equal($sformatf("entry of a done write at offset %0d", offset), longint'(value), longint'(second_new));
      else if (second.whole)
        check_equal($sformatf("entry of a refused write at offset %0d", offset), longint'(value), longint'(second_old));
      noise_image[2][93] = value;
      read_retry(TARGET_NOISE, 1, 8'd92, value);
      check_equal($sformatf("entry of the held write at offset %0d", offset), longint'(value), longint'(held_old));
      noise_image[1][92] = value;

      // check that only the held write was refused by the core
      read_retry(TARGET_REGISTER, 0, REG_REFUSED_WRITES, refused);
      read_retry(TARGET_REGISTER, 0, REG_LAST_REFUSED, last);
      check_equal("REFUSED_WRITES after the held write", longint'(refused), 1);
      check_equal("LAST_REFUSED after the held write", longint'(last), longint'({2'b10, 3'b001, 8'd92}));
      read_retry(TARGET_REGISTER, 0, REG_EVENTS, value);
      check_equal("EVENTS after the held write", longint'(value), 32'h10);
      counters[COUNT_REFUSED] = refused;
      last_refused = last[15:0];
      events = value[EVENT_BITS-1:0];

      // The held request is pending until after the release, so an earlier command must be refused.
      // The node sees the core out of reset at most three ring cycles after clk edge 2 of the release,
      // and a later command refused with 0x03 can only have met a busy bridge.
      command_time = second.t_start + 10.0;
      seen_out = reset_rise + 2.0 * clock_period + 30.0;
      if (command_time < reset_rise && second.status == STATUS_DONE)
        fail($sformatf("write with its command %0.1f ns before the release is done while the held request is pending",
                       reset_rise - command_time));
      note = "";
      if (command_time > seen_out && second.status == STATUS_NOT_READY) begin
        busy_refusals++;
        note = ", bridge busy";
      end
      $display("core_reset: command at %0d ring cycles from the release, status 0x%02h%s", offset, second.status, note);
    end

    // check both outcomes
    if (busy_refusals == 0)
      fail("no write of the sweep was refused for a busy bridge after the node saw the core out of reset");
    if (second.status != STATUS_DONE)
      fail($sformatf("last write of the sweep answered 0x%02h, the bridge never went idle", second.status));
  endtask

  // Element traffic for the reset runs: short enabled minislots and long disabled ones
  task automatic mixed_traffic(int minislots);
    element_t elements[$];
    for (int m = 0; m < minislots; m++) begin
      if (m % 3 == 0)
        steps.usual_minislot(elements, 24, m % 4, 90, 0);
      else
        steps.usual_minislot(elements, POSITIONS, m % 4, 91, 2);
      steps.send(elements);
    end
  endtask

  task automatic setup_traffic();
    steps.plan_random_taps(0, 400);
    steps.program_weights(0, 24);
    for (int c = 0; c < 4; c++) begin
      steps.noise_write(c, 90, steps.random_noise_entry());
      steps.noise_write(c, 91, steps.random_noise_entry());
    end
    steps.set_enables(4'b0001);
  endtask

  // Core reset alone
  task automatic core_reset();
    element_t elements[$];
    access_t write;
    access_t first_read;
    access_t access_b;
    access_t access_c;
    logic [31:0] value;
    logic [31:0] final_value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int p0;
    int id;
    int id_b;
    int id_c;
    ring_request request_a;
    ring_request request_b;
    ring_request request_c;
    bit no_pilots [POSITIONS];

    foreach (no_pilots[n])
      no_pilots[n] = 0;
    steps.power_on();
    setup_traffic();

    // reset while a long minislot leaves and the next one arrives
    $display("core_reset: reset in mid-traffic");
    fork
      mixed_traffic(7);
      begin
        stream.wait_cycles(3 * SPACING + 12);
        $display("core_reset: rst_n low at cycle %0d, %0d outputs pending", stream.cycle, expected.size());
        control.core_reset_pulse(CORE_RESET_CYCLES);
      end
    join
    steps.settle();
    steps.check_status_registers();
    steps.check_register(REG_WSET_ENABLE);
    steps.set_enables(4'b0001);
    mixed_traffic(3);
    steps.settle();
    $display("core_reset: traffic bit-exact after the reset, cycle %0d", stream.cycle);

    // the third edge after release takes an element, the second does not
    for (int variant = 0; variant < 2; variant++) begin
      steps.make_minislot(elements, 1, 1, 5, 1, no_pilots, 2047);
      control.core_reset_pulse(CORE_RESET_CYCLES);
      stream.drive_at(elements, stream.cycle + 3 - variant);
      steps.settle();
      steps.check_register(REG_MINISLOTS);
      steps.check_register(REG_DISABLED_SET);
      $display("core_reset: element at edge %0d after release %s", 3 - variant, variant == 0 ? "taken" : "ignored");
    end

    // a register write whose request falls in each ring cycle around a core reset
    $display("core_reset: register writes around a core reset");
    for (int d = -12; d <= 12; d++) begin
      value = {28'h0, 4'b1000 | 4'(d & 7)};
      p0 = ring.edge_count + 4 + ((d < -8) ? -d - 8 : 0);
      fork
        ring.access_at(p0, 1, TARGET_REGISTER, 3'd0, REG_WSET_ENABLE, {96'h0, value}, id);
        begin
          ring.after_edge(p0 + WRITE_REQUEST, d * 10.0 + 3.0);
          core_reset_here();
        end
      join
      ring.finish_access(id, write);
      ring.start_access(0, TARGET_REGISTER, 3'd0, REG_WSET_ENABLE, '0, 8'h00, id);
      ring.finish_access(id, first_read);
      done_or_refused("write around a core reset", write);
      done_or_refused("read right after a core reset", first_read);

      // A write is done only before the reset acts or once the ring has seen it end
      if (write.t_deadline < reset_fall && write.status != STATUS_DONE)
        fail($sformatf("write finished before the core reset, status 0x%02h", write.status));
      if (write.t_request > reset_fall + 3.0 && write.t_request < reset_rise && write.status == STATUS_DONE)
        fail($sformatf("write requested %0.1f ns into a core reset reports done", write.t_request - reset_fall));
      if (write.t_request > reset_rise + 60.0 && write.status != STATUS_DONE)
        fail($sformatf("write requested %0.1f ns after a core reset refused with 0x%02h", write.t_request - reset_rise, write.status));
      final_value = (write.status == STATUS_DONE && write.t_request > reset_rise) ? value : 32'h0;
      if (first_read.status == STATUS_DONE)
        check_equal("WSET_ENABLE in the first read after a core reset", longint'(first_read.data[31:0]), longint'(final_value));
      read_retry(TARGET_REGISTER, 0, REG_WSET_ENABLE, value);
      check_equal($sformatf("WSET_ENABLE after a write at %0d ring cycles from a core reset", -d), longint'(value), longint'(final_value));
      wset_enable = final_value[3:0];
      sync_refusals({2'b00, 3'b000, REG_WSET_ENABLE});
    end

    // core reset while the acknowledge of a read is high
    $display("core_reset: core reset during the acknowledge of a read");
    for (int k = 0; k < 12; k++) begin
      steps.write_register(REG_WSET_ENABLE, 32'h6);
      p0 = ring.edge_count + 4;
      fork
        ring.access_at(p0, 0, TARGET_REGISTER, 3'd0, REG_WSET_ENABLE, '0, id);
        begin
          ring.after_edge(p0 + READ_REQUEST, k * 5.0 + 1.0);
          core_reset_here();
        end
      join
      ring.finish_access(id, first_read);
      done_or_refused("read during a core reset", first_read);
      if (first_read.status == STATUS_DONE)
        check_equal("WSET_ENABLE read while a core reset hits its acknowledge", longint'(first_read.data[31:0]), 6);
      read_retry(TARGET_REGISTER, 0, REG_WSET_ENABLE, value);
      check_equal("WSET_ENABLE after the core reset", longint'(value), 0);
    end

    // accesses one idle cycle after a write that a core reset interrupted
    $display("core_reset: accesses right after an interrupted write");
    for (int k = 0; k < 6; k++) begin
      p0 = ring.edge_count + 4;
      fork
        begin
          request_a = ring.queue_access(1, TARGET_REGISTER, 3'd0, REG_WSET_ENABLE, 128'h9, 8'h00, p0);
          request_b = ring.queue_access(0, TARGET_REGISTER, 3'd0, REG_WSET_ENABLE, '0, 8'h00, 0);
          request_c = ring.queue_access(1, TARGET_REGISTER, 3'd0, REG_WSET_ENABLE, 128'h5, 8'h00, 0);
          ring.wait_driven(request_a, id);
          ring.wait_driven(request_b, id_b);
          ring.wait_driven(request_c, id_c);
        end
        begin
          ring.after_edge(p0 + WRITE_REQUEST, k * 10.0 + 2.0);
          core_reset_here();
        end
      join
      ring.finish_access(id, write);
      ring.finish_access(id_b, access_b);
      ring.finish_access(id_c, access_c);
      done_or_refused("interrupted write", write);
      done_or_refused("read after an interrupted write", access_b);
      done_or_refused("write after an interrupted write", access_c);
      if (access_b.t_request < reset_rise)
        stimulus_fault("the read after the interrupted write came before the reset ended");
      if (access_b.status == STATUS_DONE)
        check_equal("WSET_ENABLE read after an interrupted write", longint'(access_b.data[31:0]), 0);
      final_value = (access_c.status == STATUS_DONE) ? 32'h5 : 32'h0;
      read_retry(TARGET_REGISTER, 0, REG_WSET_ENABLE, value);
      check_equal("WSET_ENABLE after the access that followed an interrupted write", longint'(value), longint'(final_value));
      wset_enable = final_value[3:0];
      sync_refusals({2'b00, 3'b000, REG_WSET_ENABLE});
    end

    // noise writes around a core reset: the tables keep what was written
    $display("core_reset: noise writes around a core reset");
    for (int d = -4; d <= 8; d += 2) begin
      old_value = noise_image[1][90];
      new_value = steps.random_noise_entry();
      p0 = ring.edge_count + 4;
      fork
        ring.access_at(p0, 1, TARGET_NOISE, 3'd1, 8'd90, {96'h0, new_value}, id);
        begin
          ring.after_edge(p0 + WRITE_REQUEST, d * 10.0 + 3.0);
          core_reset_here();
        end
      join
      ring.finish_access(id, write);
      done_or_refused("noise write around a core reset", write);
      read_retry(TARGET_NOISE, 1, 8'd90, value);
      if (write.status == STATUS_DONE)
        check_equal("noise entry after a done write", longint'(value), longint'(new_value));
      else if (value != old_value && value != new_value)
        fail($sformatf("noise entry after a refused write is %08h, neither old %08h nor new %08h", value, old_value, new_value));
      noise_image[1][90] = value;
      sync_refusals({2'b10, 3'b001, 8'd90});
    end

    release_sweep();

    // normal operation again
    steps.set_enables(4'b0001);
    mixed_traffic(3);
    steps.settle();
    steps.check_status_registers();

    refusals_in_reset();
    test_mode_resets();
  endtask

  // Ring edges from the fall of rst_n to byte 0 of the first access, and from there to the release
  localparam int REFUSAL_LEAD = 4;
  localparam int REFUSAL_EDGES = 90;

  // Four accesses whose request edges fall well inside a long core reset. The node sees the core in reset
  // and refuses each with 0x03 itself, so the core side never counts one as a refused write.
  task automatic refusals_in_reset();
    ring_request requests [4];
    access_t result;
    logic [31:0] noise_new;
    logic [127:0] weight_new;
    string names [4] = '{"register write", "noise write", "weight write", "register read"};
    int ids [4];
    int p0;

    $display("core_reset: accesses while the node sees the core in reset");
    noise_new = ~noise_image[1][90];
    weight_new = ~weight_image[0][1];
    ring.wait_edge(ring.edge_count + 2);
    p0 = ring.edge_count + REFUSAL_LEAD;
    fork
      begin
        requests[0] = ring.queue_access(1, TARGET_REGISTER, 3'd0, REG_WSET_ENABLE, 128'hf, 8'h00, p0);
        requests[1] = ring.queue_access(1, TARGET_NOISE, 3'd1, 8'd90, {96'h0, noise_new}, 8'h00, 0);
        requests[2] = ring.queue_access(1, TARGET_WEIGHT, 3'd0, 8'd1, weight_new, 8'h00, 0);
        requests[3] = ring.queue_access(0, TARGET_REGISTER, 3'd0, REG_ID, '0, 8'h00, 0);
        foreach (requests[n])
          ring.wait_driven(requests[n], ids[n]);
      end
      begin
        reset_fall = $realtime;
        control.core_reset_until(p0 + REFUSAL_EDGES, 1.0);
        reset_rise = $realtime;
      end
    join
    foreach (ids[n]) begin
      ring.finish_access(ids[n], result);
      if (result.t_request < reset_fall + 40.0 || result.t_end > reset_rise)
        stimulus_fault($sformatf("%s not within the core reset as the node sees it", names[n]));
      steps.check_status($sformatf("%s while the node sees the core in reset", names[n]), result, STATUS_NOT_READY);
    end

    // Nothing was carried out or counted, and every register reads its reset value.
    ring.wait_edge(ring.edge_count + 10);
    steps.check_status_registers();
    steps.check_register(REG_WSET_ENABLE);
    steps.check_noise(1, 90);
    steps.check_weight(0, 1);
  endtask

  // Core resets in test mode, where rst_n bypasses the synchronizer. Outputs stop from the first edge that
  // samples rst_n low, an element at that edge is ignored, and one at the first edge that samples it high
  // is taken.
  task automatic test_mode_resets();
    element_t elements[$];
    bit no_pilots [POSITIONS];
    longint start;
    int outputs_before;

    foreach (no_pilots[n])
      no_pilots[n] = 0;
    $display("core_reset: core resets in test mode");
    control.set_test_mode(1'b1);
    for (int variant = 0; variant < 2; variant++) begin
      // reset while a minislot on set 0 gives outputs
      steps.set_enables(4'b0001);
      steps.usual_minislot(elements, 24, 0, 90, 0);
      outputs_before = stream.outputs_checked;
      steps.send(elements);
      for (int waited = 0; stream.outputs_checked < outputs_before + 3; waited++) begin
        if (waited == 1000) begin
          fail("test mode: the minislot before the reset gave no outputs");
          break;
        end
        stream.wait_cycles(1);
      end

      // the reset pulse starts at the next falling edge, so edges start + 2 to start + 49 sample it low
      @(negedge control.clk);
      start = stream.cycle;
      steps.make_minislot(elements, 1, 1, 5, 1, no_pilots, 2047);
      fork
        control.core_reset_pulse(CORE_RESET_CYCLES);
        stream.drive_at(elements, start + CORE_RESET_CYCLES + 2 - variant);
      join
      steps.settle();
      steps.check_register(REG_MINISLOTS);
      steps.check_register(REG_DISABLED_SET);
      steps.check_register(REG_FRAMING_ERRORS);
      if (variant == 0)
        $display("core_reset: test mode, element at the first edge that samples rst_n high taken");
      else
        $display("core_reset: test mode, element at the last edge that samples rst_n low ignored");
    end
    control.set_test_mode(1'b0);
    steps.set_enables(4'b0001);
    mixed_traffic(3);
    steps.settle();
    steps.check_status_registers();
  endtask

  // Ring reset alone, released in each byte of a packet, with elements flowing
  task automatic ring_reset();
    element_t elements[$];
    logic [7:0] bytes[$];
    access_t result;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit ring_done;
    int first_low;
    int start;
    int low;
    int release_edge;
    int next_start;
    int id;

    steps.power_on();
    setup_traffic();
    for (int k = 0; k < 16; k++)
      steps.noise_write(k % 4, 150 + k, steps.random_noise_entry());
    ring_done = 0;
    fork
      begin
        while (!ring_done) begin
          steps.usual_minislot(elements, 24, stream.cycle % 4, 90, 0);
          steps.send(elements);
        end
      end
      begin
        // a noise write and a register write cut by a ring reset released at byte k
        for (int k = 0; k < 16; k++) begin
          for (int kind = 0; kind < 2; kind++) begin
            if (kind == 0)
              ring.build_packet(1, TARGET_NOISE, 3'(k % 4), 8'(150 + k), {96'h0, steps.random_noise_entry()}, 8'h00, bytes);
            else
              ring.build_packet(1, TARGET_REGISTER, 3'd0, REG_WSET_ENABLE, 128'hf, 8'h00, bytes);
            first_low = ring.edge_count + 4;
            start = (k >= RING_RESET_CYCLES) ? first_low : first_low + RING_RESET_CYCLES - k;
            low = start + k - first_low;
            release_edge = first_low + low;
            fork
              control.ring_reset_at(first_low, low);
              ring.drive_packet(bytes, start, id);
            join
            // the next packet needs an idle cycle after the cut one and may start at the fourth edge
            next_start = start + bytes.size() + 1;
            if (next_start < release_edge + 3)
              next_start = release_edge + 3;
            if (next_start < ring.edge_count + 2)
              next_start = ring.edge_count + 2;
            if (kind == 0)
              ring.access_at(next_start, 0, TARGET_NOISE, 3'(k % 4), 8'(150 + k), '0, id);
            else
              ring.access_at(next_start, 0, TARGET_REGISTER, 3'd0, REG_WSET_ENABLE, '0, id);
            ring.finish_access(id, result);
            steps.check_status("first whole packet after a ring reset", result, STATUS_DONE);
            if (kind == 0)
              check_equal($sformatf("noise entry after a packet cut at byte %0d", k), longint'(result.data[31:0]),
                          longint'(noise_image[k % 4][150 + k]));
            else
              check_equal($sformatf("WSET_ENABLE after a packet cut at byte %0d", k), longint'(result.data[31:0]), 1);
          end
          if (k % 4 == 3)
            $display("ring_reset: ring reset released in bytes 0 to %0d of a packet, cycle %0d", k, stream.cycle);
        end

        // a packet at the third edge after release is dropped, one at the fourth is served
        for (int edge_number = 3; edge_number <= 4; edge_number++) begin
          old_value = noise_image[0][150];
          new_value = steps.random_noise_entry();
          first_low = ring.edge_count + 4;
          fork
            control.ring_reset_at(first_low, RING_RESET_CYCLES);
            ring.access_at(first_low + RING_RESET_CYCLES + edge_number - 1, 1, TARGET_NOISE, 3'd0, 8'd150,
                           {96'h0, new_value}, id);
          join
          ring.finish_access(id, result);
          if (edge_number == 4) begin
            steps.check_status("write at the first edge allowed after a ring reset", result, STATUS_DONE);
            noise_image[0][150] = new_value;
          end else if (result.served) begin
            fail("a packet starting at the third edge after a ring reset was served");
          end
          read_retry(TARGET_NOISE, 0, 8'd150, value);
          check_equal($sformatf("noise entry written at edge %0d after a ring reset", edge_number), longint'(value),
                      longint'(noise_image[0][150]));
        end
        $display("ring_reset: packets at the third and fourth edge after release checked, cycle %0d", stream.cycle);

        // ring reset while the core carries out a write
        for (int j = 0; j < 6; j++) begin
          old_value = noise_image[2][152];
          new_value = steps.random_noise_entry();
          start = ring.edge_count + 4;
          first_low = start + WRITE_REQUEST + j;
          fork
            ring.access_at(start, 1, TARGET_NOISE, 3'd2, 8'd152, {96'h0, new_value}, id);
            control.ring_reset_at(first_low, RING_RESET_CYCLES);
          join
          ring.wait_packet(id);
          ring.wait_edge(((ring.edge_count > first_low + 8) ? ring.edge_count : first_low + 8) + 1);
          read_retry(TARGET_NOISE, 2, 8'd152, value);
          if (value != old_value && value != new_value)
            fail($sformatf("noise entry after a ring reset during its write is %08h, neither old %08h nor new %08h",
                           value, old_value, new_value));
          noise_image[2][152] = value;
        end
        $display("ring_reset: ring resets during core accesses checked, cycle %0d", stream.cycle);
        ring_done = 1;
      end
    join
    steps.settle();
    steps.check_status_registers();

    starved_write_reset();
    steps.check_status_registers();
  endtask

  // First elements from 5 cycles before the request edge of a noise write
  localparam int BURST_LEAD = 5;

  // Ring reset 30 core cycles after the request edge of a noise write that first elements in every core
  // cycle keep from its table, then a WSET_ENABLE write. The burst ends a few cycles after the second
  // request edge, while the node still waits for that write's response.
  task automatic starved_write_reset();
    element_t elements[$];
    logic [7:0] bytes[$];
    access_t result;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [31:0] refused;
    logic [31:0] last;
    logic [3:0] enables_before;
    logic [3:0] enables_after;
    longint start_cycle;
    longint end_cycle;
    realtime reset_time;
    string what;
    string outcome;
    int gaps [6] = '{0, 0, 150, 150, 280, 280};
    int ends [6] = '{3, 53, 3, 28, 11, 53};
    int channel;
    int index;
    int p0;
    int request_first;
    int first_low;
    int release_edge;
    int second_start;
    int request_second;
    int id_first;
    int id_second;
    int noise_window;
    int enable_window;

    $display("ring_reset: ring reset while a noise write waits behind first elements, then a register write");
    for (int trial = 0; trial < 6; trial++) begin
      channel = trial % 4;
      index = 160 + trial;
      old_value = steps.random_noise_entry();
      new_value = ~old_value;
      steps.noise_write(channel, index, old_value);
      enables_before = wset_enable;
      enables_after = wset_enable ^ 4'b1000;

      // plan the noise write, the ring reset, the register write and the burst
      p0 = ring.edge_count + 4;
      request_first = p0 + WRITE_REQUEST;
      reset_time = steps.ring_edge_time(request_first) + 30.0 * clock_period;
      first_low = request_first + int'($floor(30.0 * clock_period / 10.0)) + 1;
      release_edge = first_low + RING_RESET_CYCLES;
      second_start = release_edge + 4 + gaps[trial];
      request_second = second_start + WRITE_REQUEST;
      start_cycle = steps.cycle_at(steps.ring_edge_time(request_first)) - BURST_LEAD;
      end_cycle = steps.cycle_at(steps.ring_edge_time(request_second)) + ends[trial];
      steps.first_burst(elements, int'(end_cycle - start_cycle), (channel + 1) % 4, 90, 0);

      // cut the noise write where the ring reset begins
      ring.build_packet(1, TARGET_NOISE, 3'(channel), 8'(index), {96'h0, new_value}, 8'h00, bytes);
      while (bytes.size() > first_low - p0)
        void'(bytes.pop_back());

      noise_windows.push_back('{t_from: $realtime, t_to: NEVER, channel: channel, index: index});
      noise_window = noise_windows.size() - 1;
      enable_windows.push_back('{t_from: $realtime, t_to: NEVER, bits: enables_before ^ enables_after});
      enable_window = enable_windows.size() - 1;
      fork
        stream.drive_at(elements, start_cycle);
        begin
          ring.drive_packet(bytes, p0, id_first);
          ring.access_at(second_start, 1, TARGET_REGISTER, 3'd0, REG_WSET_ENABLE, {124'h0, enables_after}, id_second);
          ring.finish_access(id_second, result);
        end
        begin
          ring.wait_edge(request_first);
          #(reset_time - $realtime);
          control.ring_reset_now(RING_RESET_CYCLES);
        end
      join
      if (result.whole && (stream.last_element_time < result.t_request
                           || stream.last_element_time > result.t_request + (ends[trial] + 1) * clock_period))
        stimulus_fault($sformatf("the burst ended %0.1f ns after the request edge of the register write, planned %0d cycles",
                                 stream.last_element_time - result.t_request, ends[trial]));

      // read back both targets once the bridge is idle
      ring.wait_edge(ring.edge_count + 10);
      read_retry(TARGET_REGISTER, 0, REG_WSET_ENABLE, value);
      enable_windows[enable_window].t_to = $realtime;

      // The register write is carried out if and only if its status says 0x01.
      what = $sformatf("WSET_ENABLE write of %04b after a ring reset, first elements from cycle %0d until %0d cycles after its request edge",
                       enables_after, start_cycle, ends[trial]);
      steps.check_status(what, result, STATUS_DONE);
      checks++;
      if (result.whole && result.status == STATUS_DONE && value[3:0] != enables_after)
        fail($sformatf("%s: answered 0x01, but WSET_ENABLE reads %04b, expected the new %04b", what, value[3:0],
                       enables_after));
      else if (result.whole && result.status != STATUS_DONE && value[3:0] != enables_before)
        fail($sformatf("%s: answered 0x%02h, but WSET_ENABLE reads %04b, expected the old %04b", what, result.status,
                       value[3:0], enables_before));
      wset_enable = value[3:0];

      // The status of the noise write is lost, so its entry may hold either value.
      read_retry(TARGET_NOISE, channel, 8'(index), value);
      noise_windows[noise_window].t_to = $realtime;
      checks++;
      if (value != old_value && value != new_value)
        fail($sformatf("noise entry %0d/%0d after a ring reset during its write is %08h, neither old %08h nor new %08h",
                       channel, index, value, old_value, new_value));
      noise_image[channel][index] = value;

      // A refused noise write is counted and not carried out.
      read_retry(TARGET_REGISTER, 0, REG_REFUSED_WRITES, refused);
      read_retry(TARGET_REGISTER, 0, REG_LAST_REFUSED, last);
      checks++;
      if (refused == counters[COUNT_REFUSED] + 1) begin
        check_equal("LAST_REFUSED after a refused noise write", longint'(last), longint'({2'b10, 3'(channel), 8'(index)}));
        check_equal($sformatf("noise entry %0d/%0d after its write was refused", channel, index), longint'(value),
                    longint'(old_value));
        events[COUNT_REFUSED - COUNT_FRAMING] = 1'b1;
      end else if (refused != counters[COUNT_REFUSED]) begin
        fail($sformatf("REFUSED_WRITES is %0d after the noise write, expected %0d or %0d", refused,
                       counters[COUNT_REFUSED], counters[COUNT_REFUSED] + 1));
      end
      counters[COUNT_REFUSED] = refused;
      last_refused = last[15:0];

      outcome = (value == new_value) ? "the new" : "the old";
      $display("ring_reset: %0d first elements, register write answered 0x%02h, WSET_ENABLE %04b, noise entry holds %s value, REFUSED_WRITES %0d",
               end_cycle - start_cycle + 1, result.status, wset_enable, outcome, refused);
    end
    steps.settle();
  endtask

  // Both resets from an unknown state, then across a ring-to-core transfer
  task automatic both_resets();
    element_t elements[$];
    access_t result;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int p0;
    int id;

    $display("both_resets: random elements and ring bytes before the first reset");
    fork
      stream.drive_random(40 + $urandom_range(0, 40));
      ring.drive_random(3 + $urandom_range(0, 4));
    join
    #($urandom_range(0, 9999) / 1000.0);
    control.both_resets_now();
    ring.wait_edge(ring.edge_count + 8);
    $display("both_resets: first reset released at %0.1f ns", $realtime);
    setup_traffic();
    for (int c = 0; c < 4; c++) begin
      steps.usual_minislot(elements, 24, c, 90, 0);
      steps.send(elements);
    end
    steps.settle();

    // both resets in each half ring cycle of a transfer
    for (int j = 0; j < 20; j++) begin
      old_value = noise_image[3][91];
      new_value = steps.random_noise_entry();
      p0 = ring.edge_count + 4;
      fork
        if (j % 2 == 0)
          ring.access_at(p0, 1, TARGET_REGISTER, 3'd0, REG_WSET_ENABLE, 128'he, id);
        else
          ring.access_at(p0, 1, TARGET_NOISE, 3'd3, 8'd91, {96'h0, new_value}, id);
        begin
          ring.after_edge(p0 + WRITE_REQUEST, j * 5.0 - 5.0);
          control.both_resets_now();
        end
      join
      ring.finish_access(id, result);
      if (result.whole)
        done_or_refused("write across both resets", result);
      ring.wait_edge(ring.edge_count + 8);
      if (j % 2 == 0) begin
        read_retry(TARGET_REGISTER, 0, REG_WSET_ENABLE, value);
        check_equal("WSET_ENABLE after both resets", longint'(value), 0);
      end else begin
        read_retry(TARGET_NOISE, 3, 8'd91, value);
        if (result.whole && result.status == STATUS_DONE)
          check_equal("noise entry after a done write", longint'(value), longint'(new_value));
        else if (value != old_value && value != new_value)
          fail($sformatf("noise entry after both resets is %08h, neither old %08h nor new %08h", value, old_value, new_value));
        noise_image[3][91] = value;
      end
      steps.usual_minislot(elements, 5, j % 4, 90, 0);
      steps.send(elements);
      if (j % 5 == 4)
        $display("both_resets: %0d resets across a transfer done, cycle %0d", j + 1, stream.cycle);
    end

    // normal operation afterwards
    steps.settle();
    sync_refusals({2'b10, 3'b011, 8'd91});
    steps.set_enables(4'b0001);
    for (int m = 0; m < 4; m++) begin
      steps.usual_minislot(elements, 24, m, 90 + m % 2, 0);
      steps.send(elements);
    end
    steps.settle();
    steps.check_status_registers();
  endtask

endmodule
