// Event register run: events
`timescale 1ns/1ps

module jeq_tb_event_runs;

  import jeq_tb_pkg::*;
  import jeq_tb_model_pkg::*;

  // Ring edges from byte 0 to the edge that captures the last byte of a 4-byte write
  localparam int LAST_BYTE_EDGE = 6;

  // Ring edges from byte 0 to the cycle that raises the request of a 4-byte write
  localparam int WRITE_REQUEST = 7;

  // Ring cycles of a core reset that outlasts the packet of the write it interrupts
  localparam int LONG_RESET_EDGES = 100;

  // Event offsets from the first core edge after the last-byte edge
  localparam int SWEEP_FIRST = -8;
  localparam int SWEEP_LAST = 24;

  // Noise entries of the minislots of this run
  localparam int NOISE_INDEX = 130;

  // Register accesses whose outcome the run reads itself
  task automatic raw_register(input bit write, input logic [7:0] address, input logic [31:0] value,
                              output access_t result);
    int id;
    ring.start_access(write, TARGET_REGISTER, 3'd0, address, {96'h0, value}, 8'h00, id);
    ring.finish_access(id, result);
  endtask

  task automatic read_value(input logic [7:0] address, output logic [31:0] value);
    access_t result;
    raw_register(0, address, '0, result);
    steps.check_status($sformatf("read of register 0x%02h", address), result, STATUS_DONE);
    value = result.data[31:0];
  endtask

  // Read a register, repeating while the node refuses with 0x03 after a core reset
  task automatic read_after_reset(input logic [7:0] address, output logic [31:0] value);
    access_t result;
    value = '0;
    for (int attempt = 0; attempt < 8; attempt++) begin
      raw_register(0, address, '0, result);
      if (result.whole && result.status == STATUS_DONE) begin
        value = result.data[31:0];
        return;
      end
      if (!result.whole || result.status != STATUS_NOT_READY) begin
        steps.check_status($sformatf("read of register 0x%02h after a core reset", address), result, STATUS_DONE);
        return;
      end
    end
    fail($sformatf("read of register 0x%02h still refused after 8 tries", address));
  endtask

  // Elements that give one event of a counter's class, and the cycle of that event after the first element
  function automatic void event_elements(input int index, output element_t elements[$], output int lead);
    element_t more[$];
    bit pilot [POSITIONS];
    foreach (pilot[n])
      pilot[n] = 0;
    lead = 0;
    case (index)
      COUNT_FRAMING: begin
        steps.make_minislot(elements, 1, 0, NOISE_INDEX, 0, pilot, 2047);
        elements[0].first = 0;
        elements[0].last = 0;
      end
      COUNT_OVERRUN: begin
        // a one-element minislot has not started estimation 3 cycles later
        steps.make_minislot(elements, 1, 0, NOISE_INDEX, 0, pilot, 2047);
        steps.make_minislot(more, 1, 1, NOISE_INDEX, 0, pilot, 2047);
        more[0].idle_before = 2;
        more[0].overrun = 1;
        elements.push_back(more[0]);
        lead = 3;
      end
      COUNT_PILOT_OVERFLOW: begin
        foreach (pilot[n])
          pilot[n] = (n <= PILOTS);
        steps.make_minislot(elements, PILOTS + 2, 2, NOISE_INDEX, 0, pilot, 2047);
        lead = PILOTS;
      end
      COUNT_DISABLED: begin
        pilot[0] = 1;
        steps.make_minislot(elements, 1, 3, NOISE_INDEX, 3, pilot, 2047);
      end
      default: stimulus_fault($sformatf("no event stimulus for counter %0d", index));
    endcase
  endfunction

  // Phase of a time in core cycles after a timed core edge, from 0 to 1
  function automatic real core_phase(realtime when, realtime edge_time);
    real cycles;
    cycles = (when - edge_time) / clock_period;
    return cycles - $floor(cycles);
  endfunction

  // One event at core edge reference + offset, and a register write whose last-byte edge is at a
  // fixed phase to the core clock. Returns the register that the write cleared, read afterwards.
  task automatic clear_trial(input int index, input int offset, input logic [7:0] address, input logic [31:0] value,
                             output logic [31:0] seen);
    element_t elements[$];
    access_t result;
    realtime edge_time;
    realtime last_byte_time;
    longint edge_number;
    longint reference;
    int lead;
    int p0;
    int id;

    event_elements(index, elements, lead);

    // time a core edge
    stream.wait_cycles(1);
    #(0.25 * clock_period);
    edge_number = stream.cycle;
    edge_time = $realtime - 0.25 * clock_period;

    // The last-byte edge must fall between 0.1 and 0.7 of a core cycle, so that it and the next
    // ring edge are clear of every core edge and each trial sees the same number of core edges.
    p0 = ring.edge_count + 4;
    last_byte_time = ring.last_edge_time + (p0 + LAST_BYTE_EDGE - ring.edge_count) * 10.0;
    while (core_phase(last_byte_time, edge_time) < 0.1 || core_phase(last_byte_time, edge_time) > 0.7) begin
      p0++;
      last_byte_time += 10.0;
    end
    reference = edge_number + longint'($floor((last_byte_time - edge_time) / clock_period)) + 1;

    fork
      ring.access_at(p0, 1, TARGET_REGISTER, 3'd0, address, {96'h0, value}, id);
      stream.drive_at(elements, reference + offset - lead);
    join
    ring.finish_access(id, result);
    steps.check_status($sformatf("clear of 0x%02h with an event at offset %0d", address, offset), result, STATUS_DONE);
    steps.settle();
    read_value(address, seen);
  endtask

  // Sweep one event across the clear of its counter and of its EVENTS bit
  // The write's cycle is not visible at the ports, so each offset is tried twice in the same timing:
  // once clearing the counter and once clearing the bit. A counter that still shows the event was
  // cleared in the event's cycle or before it, so the bit must show it too.
  task automatic same_cycle_sweep(input int index);
    logic [31:0] count_seen;
    logic [31:0] events_seen;
    int position;
    int count_step;
    int bit_step;
    bit counted;
    bit kept;

    position = index - COUNT_FRAMING;
    count_step = SWEEP_LAST + 1;
    bit_step = SWEEP_LAST + 1;
    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
      clear_trial(index, offset, 8'(REG_MINISLOTS + index), 32'h0, count_seen);
      if (count_seen > 1)
        fail($sformatf("counter 0x%02h reads %0d after a clear and one event", REG_MINISLOTS + index, count_seen));
      counters[index] = int'(count_seen);
      counted = (count_seen != 0);

      clear_trial(index, offset, REG_EVENTS, 32'(1 << position), events_seen);
      kept = events_seen[position];
      events[position] = kept;
      check_equal($sformatf("EVENTS after a clear of bit %0d", position), longint'(events_seen), longint'(events));

      // both start before the clear and never fall back
      if (offset == SWEEP_FIRST && (counted || kept))
        stimulus_fault($sformatf("the sweep of bit %0d starts after the clear", position));
      if (counted && count_step > SWEEP_LAST)
        count_step = offset;
      if (kept && bit_step > SWEEP_LAST)
        bit_step = offset;
      if (!counted && count_step <= SWEEP_LAST)
        fail($sformatf("counter 0x%02h lost an event at offset %0d that it kept at offset %0d",
                       REG_MINISLOTS + index, offset, count_step));
      if (!kept && bit_step <= SWEEP_LAST)
        fail($sformatf("EVENTS bit %0d lost an event at offset %0d that it kept at offset %0d", position, offset, bit_step));
      if (counted && !kept)
        fail($sformatf("EVENTS bit %0d is cleared by a write that left the event at offset %0d in its counter",
                       position, offset));
      if (counted)
        break;
    end

    // the bit keeps an event from the clear's own cycle on, the counter perhaps one cycle later
    if (count_step > SWEEP_LAST)
      fail($sformatf("no event of bit %0d up to offset %0d survived its clear", position, SWEEP_LAST));
    else if (bit_step < count_step - 1)
      fail($sformatf("EVENTS bit %0d kept events from offset %0d, the counter only from %0d", position, bit_step, count_step));
    $display("events: bit %0d kept from event offset %0d, counter 0x%02h from %0d%s", position, bit_step,
             REG_MINISLOTS + index, count_step, (bit_step == count_step) ? ", both in the cycle of the clear" : "");
  endtask

  // Saturate FRAMING_ERRORS, then check that an event still sets bit 0
  task automatic saturated_counter();
    element_t elements[$];
    element_t stray[$];
    int lead;

    event_elements(COUNT_FRAMING, stray, lead);
    elements = {};
    repeat (65536 - counters[COUNT_FRAMING])
      elements.push_back(stray[0]);
    $display("events: %0d stray elements from cycle %0d", elements.size(), stream.cycle);
    stream.drive(elements);
    steps.settle();
    steps.check_register(REG_FRAMING_ERRORS);
    if (counters[COUNT_FRAMING] != 65535)
      stimulus_fault("FRAMING_ERRORS is not saturated");
    steps.write_register(REG_EVENTS, 32'h1);
    steps.check_register(REG_EVENTS);
    steps.send(stray);
    steps.settle();
    steps.check_register(REG_FRAMING_ERRORS);
    steps.check_register(REG_EVENTS);
    if (!events[0])
      stimulus_fault("bit 0 is not expected after a stray element");
  endtask

  // Bit 4 and a refused write in the access just before and just after its clear
  task automatic refusal_neighbours(input bit clear_first);
    ring_request requests [2];
    access_t results [2];
    logic [127:0] word;
    logic [7:0] wanted;
    int refused;
    int id;

    word = {128{1'b1}};
    refused = clear_first ? 1 : 0;
    for (int n = 0; n < 2; n++)
      if (n == refused)
        requests[n] = ring.queue_access(1, TARGET_WEIGHT, 3'd2, 8'd3, word, 8'h00, 0);
      else
        requests[n] = ring.queue_access(1, TARGET_REGISTER, 3'd0, REG_EVENTS, 128'h10, 8'h00, 0);
    for (int n = 0; n < 2; n++) begin
      ring.wait_driven(requests[n], id);
      ring.finish_access(id, results[n]);
    end
    checks++;
    if (results[1].t_start - results[0].t_end > 10.01)
      stimulus_fault("the two accesses are not one idle ring cycle apart");

    // apply both in packet order
    for (int n = 0; n < 2; n++) begin
      if (n == refused) begin
        wanted = weight_write_status(2, 8'd3, results[n].t_request, results[n].t_deadline);
        steps.check_status("weight write next to a clear of bit 4", results[n], wanted);
        if (wanted == STATUS_SET_BUSY && results[n].status == STATUS_SET_BUSY)
          note_refused_write(TARGET_WEIGHT, 2, 8'd3);
      end else begin
        steps.check_status("clear of bit 4 next to a refused write", results[n], STATUS_DONE);
        if (results[n].status == STATUS_DONE)
          register_write_done(REG_EVENTS, 32'h10);
      end
    end
    if (events[4] != clear_first)
      stimulus_fault("the weight write was not refused");
    steps.check_register(REG_EVENTS);
    steps.check_register(REG_REFUSED_WRITES);
    steps.check_register(REG_LAST_REFUSED);
    $display("events: refused write %s a clear of bit 4, bit 4 reads %0d", clear_first ? "after" : "before", events[4]);
  endtask

  // Core reset of minimum length in a long minislot, while the one before it still gives outputs
  task automatic reset_in_traffic();
    element_t elements[$];
    longint previous_first;

    if (events == 0)
      stimulus_fault("no event is set before the reset");
    steps.usual_minislot(elements, POSITIONS, 0, NOISE_INDEX, 2);
    steps.send(elements);
    steps.usual_minislot(elements, POSITIONS, 1, NOISE_INDEX, 2);
    previous_first = stream.last_first_cycle;
    fork
      steps.send(elements);
      begin
        while (stream.last_first_cycle == previous_first)
          stream.wait_cycles(1);
        stream.wait_cycles(100);
        $display("events: rst_n low at cycle %0d, %0d outputs pending", stream.cycle, expected.size());
        control.core_reset_pulse(CORE_RESET_CYCLES);
      end
    join
    steps.settle();
    if (events != 0)
      stimulus_fault("an event is expected between the reset and the read");
    steps.check_register(REG_EVENTS);
    steps.check_status_registers();
    steps.check_register(REG_WSET_ENABLE);
  endtask

  // A noise write held through a long core reset in mid-traffic, refused once the reset ends
  task automatic stale_write_after_reset();
    element_t elements[$];
    element_t second[$];
    access_t held;
    ring_request request;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    realtime edge_time;
    realtime reset_time;
    longint edge_number;
    longint reset_edge;
    int p0;
    int id;

    old_value = steps.random_noise_entry();
    new_value = ~old_value;
    steps.noise_write(1, 92, old_value);
    steps.set_enables(4'b0001);

    // two long minislots, the reset 70 elements into the second
    steps.usual_minislot(elements, POSITIONS, 0, NOISE_INDEX, 2);
    steps.usual_minislot(second, POSITIONS, 1, NOISE_INDEX, 2);
    second[0].idle_before = SPACING - POSITIONS;
    foreach (second[n])
      elements.push_back(second[n]);
    stream.wait_cycles(1);
    #(0.25 * clock_period);
    edge_number = stream.cycle;
    edge_time = $realtime - 0.25 * clock_period;
    p0 = ring.edge_count + 60;
    reset_time = ring.last_edge_time + (p0 + WRITE_REQUEST - ring.edge_count) * 10.0 - 0.5 * clock_period;
    reset_edge = edge_number + longint'($floor((reset_time - edge_time) / clock_period)) + 1;

    // Drop rst_n half a clk period before the held write raises its request, as in the core_reset run
    fork
      begin
        request = ring.queue_access(1, TARGET_NOISE, 3'd1, 8'd92, {96'h0, new_value}, 8'h00, p0);
        ring.wait_driven(request, id);
      end
      stream.drive_at(elements, reset_edge - SPACING - 70);
      begin
        ring.after_edge(p0 + WRITE_REQUEST, -0.5 * clock_period);
        $display("events: rst_n low at cycle %0d for a write held through the reset, %0d outputs pending",
                 stream.cycle, expected.size());
        control.core_reset_until(p0 + WRITE_REQUEST + LONG_RESET_EDGES, 1.0);
      end
    join
    ring.finish_access(id, held);
    steps.check_status("write held through a core reset", held, STATUS_NOT_READY);
    steps.settle();

    // the refusal shows in the first reads after the reset
    read_after_reset(REG_REFUSED_WRITES, value);
    check_equal("REFUSED_WRITES after a write refused as stale", longint'(value), 1);
    read_after_reset(REG_LAST_REFUSED, value);
    check_equal("LAST_REFUSED after a write refused as stale", longint'(value), longint'({2'b10, 3'b001, 8'd92}));
    read_after_reset(REG_EVENTS, value);
    check_equal("EVENTS after a write refused as stale", longint'(value), 32'h10);
    counters[COUNT_REFUSED] = 1;
    last_refused = {3'b000, 2'b10, 3'b001, 8'd92};
    events = 5'h10;
    steps.check_noise(1, 92);
    steps.check_status_registers();

    // clear it
    steps.write_register(REG_EVENTS, 32'h10);
    steps.check_register(REG_EVENTS);
  endtask

  task automatic events_register();
    element_t elements[$];
    int lead;

    steps.power_on();
    steps.plan_random_taps(0, 300);
    steps.program_weights(0, 24);
    for (int c = 0; c < 4; c++)
      steps.noise_write(c, NOISE_INDEX, steps.random_noise_entry());
    steps.set_enables(4'b0001);

    // identity, the register's reset value and an unmapped address
    $display("events: ID, reset value, unmapped 0x19");
    steps.check_register(REG_ID);
    steps.check_register(REG_EVENTS);
    steps.write_register(8'h19, 32'h1f);
    steps.check_register(8'h19);
    steps.write_register(REG_ID, 32'h0);

    // one event of every class sets its own bit
    $display("events: one event of every class");
    for (int index = COUNT_FRAMING; index <= COUNT_DISABLED; index++) begin
      event_elements(index, elements, lead);
      steps.send(elements);
      steps.settle();
      steps.check_register(REG_EVENTS);
    end
    steps.weight_write(0, 5, {128{1'b1}});
    steps.check_status_registers();

    // writes elsewhere and to bits 31:5 clear nothing
    $display("events: clearing single bits");
    steps.write_register(REG_FRAMING_ERRORS, 32'h1f);
    steps.write_register(REG_WSET_ENABLE, 32'hffff_fff1);
    steps.write_register(REG_FREEZE, 32'h1e);
    steps.write_register(8'h19, 32'h1f);
    steps.write_register(REG_EVENTS, 32'hffff_ffe0);
    steps.check_status_registers();

    // clear some bits while the others stay
    steps.write_register(REG_EVENTS, 32'h4);
    steps.check_register(REG_EVENTS);
    steps.write_register(REG_EVENTS, 32'h11);
    steps.check_register(REG_EVENTS);
    steps.write_register(REG_EVENTS, 32'hffff_ffff);
    steps.check_status_registers();

    // bit 4 one idle ring cycle from a refusal, on either side
    refusal_neighbours(0);
    refusal_neighbours(1);

    // events swept across the clear of their bit
    for (int index = COUNT_FRAMING; index <= COUNT_DISABLED; index++)
      same_cycle_sweep(index);
    steps.check_status_registers();

    // saturation
    saturated_counter();

    // core resets in mid-traffic
    $display("events: core reset in mid-traffic");
    reset_in_traffic();
    $display("events: write refused as stale after a core reset in mid-traffic");
    stale_write_after_reset();
  endtask

endmodule
