// Counter freeze checks, the second part of the events run
`timescale 1ns/1ps

module jeq_tb_freeze_runs;

  import jeq_tb_pkg::*;
  import jeq_tb_model_pkg::*;

  // Minislots of this run, on weight sets 0 and 1
  localparam int LENGTH = 40;
  localparam int NOISE_INDEX = 140;

  // The event stimuli of the events run read noise entry 130
  localparam int EVENT_NOISE_INDEX = 130;

  // Core cycles from a first element to a FREEZE write, past the 13th pilot of a slot
  localparam int FREEZE_DELAY = 20;

  // Event offsets of the sweep that finds the clearing cycle
  localparam int SWEEP_FIRST = -8;
  localparam int SWEEP_LAST = 24;

  // Frozen trials on either side of the clearing cycle
  localparam int FROZEN_REACH = 2;

  // One traffic slot: a minislot on set 0 or 1, or an event of each class in turn
  function automatic void traffic_slot(input int slot, output element_t elements[$]);
    int lead;
    case (slot % 6)
      0: steps.usual_minislot(elements, LENGTH, slot % 4, NOISE_INDEX, 0);
      1: event_runs.event_elements(COUNT_FRAMING, elements, lead);
      2: steps.usual_minislot(elements, LENGTH, slot % 4, NOISE_INDEX, 1);
      3: event_runs.event_elements(COUNT_OVERRUN, elements, lead);
      4: event_runs.event_elements(COUNT_PILOT_OVERFLOW, elements, lead);
      default: event_runs.event_elements(COUNT_DISABLED, elements, lead);
    endcase
  endfunction

  task automatic traffic(input int slots);
    element_t elements[$];
    for (int slot = 0; slot < slots; slot++) begin
      traffic_slot(slot, elements);
      steps.send(elements);
    end
    $display("freeze: %0d traffic slots sent by cycle %0d", slots, stream.cycle);
  endtask

  // Write FREEZE just after a first element, so that the access ends before the next slot's events
  task automatic write_freeze_in_gap(input logic [31:0] value);
    longint previous_first;
    previous_first = stream.last_first_cycle;
    while (stream.last_first_cycle == previous_first)
      stream.wait_cycles(1);
    stream.wait_cycles(FREEZE_DELAY);
    steps.write_register(REG_FREEZE, value);
    $display("freeze: FREEZE written with %0h under traffic by cycle %0d", value, stream.cycle);
  endtask

  task automatic check_counters();
    for (int n = 0; n < COUNTERS; n++)
      steps.check_register(8'(REG_MINISLOTS + n));
  endtask

  // Register reset value, unused bits and the next address, before any traffic
  task automatic register_bits();
    $display("freeze: reset value, unused bits, unmapped 0x19");
    steps.check_register(REG_ID);
    steps.check_register(REG_FREEZE);
    steps.write_register(REG_FREEZE, 32'hffff_fffe);
    steps.check_register(REG_FREEZE);
    steps.write_register(REG_FREEZE, 32'hffff_ffff);
    steps.check_register(REG_FREEZE);
    steps.write_register(REG_FREEZE, 32'h0000_0002);
    steps.check_register(REG_FREEZE);
    steps.write_register(8'h19, 32'h1);
    steps.check_register(8'h19);
  endtask

  // Freeze, access the counters and make a refused write while traffic runs
  task automatic frozen_traffic();
    int snapshot [COUNTERS];
    int taken;

    fork
      traffic(12);
      begin
        write_freeze_in_gap(32'h1);
        taken = stream.elements_taken;
        snapshot = counters;
        steps.check_register(REG_FREEZE);
        check_counters();

        // a refused write is not counted but recorded
        steps.weight_write(0, 7, {128{1'b1}});
        steps.check_register(REG_LAST_REFUSED);
        steps.check_register(REG_REFUSED_WRITES);

        // a cleared counter stays 0
        steps.write_register(REG_MINISLOTS, 32'h0);
        steps.check_register(REG_MINISLOTS);
        stream.wait_cycles(2 * SPACING);
        check_counters();
        stream.wait_cycles(2 * SPACING);
        check_counters();
      end
    join
    steps.settle();
    steps.check_status_registers();
    steps.check_register(REG_FREEZE);

    // every class must have come while frozen
    snapshot[COUNT_MINISLOTS] = 0;
    if (counters != snapshot)
      stimulus_fault("a counter of the scoreboard moved while frozen");
    if (events != 5'h1f)
      stimulus_fault($sformatf("events %05b while frozen, expected one of every class", events));
    $display("freeze: %0d elements taken while frozen, counters held, events %05b",
             stream.elements_taken - taken, events);
  endtask

  // Clear FREEZE under traffic and see every counter count again
  task automatic resumed_traffic();
    int resumed_from [COUNTERS];

    fork
      traffic(6);
      begin
        write_freeze_in_gap(32'h0);
        resumed_from = counters;
        steps.check_register(REG_FREEZE);
        steps.weight_write(1, 70, {128{1'b1}});
      end
    join
    steps.settle();
    steps.check_status_registers();
    for (int n = 0; n < COUNTERS; n++)
      if (counters[n] <= resumed_from[n])
        stimulus_fault($sformatf("counter 0x%02h had no event after the freeze ended", REG_MINISLOTS + n));
    $display("freeze: counting again, minislots %0d framing %0d overrun %0d pilot overflow %0d disabled %0d refused %0d",
             counters[0], counters[1], counters[2], counters[3], counters[4], counters[5]);
  endtask

  // Find the cycle in which a counter clear meets an event, then clear it frozen around that cycle
  // The first offset at which the unfrozen counter keeps the event is the clear's own cycle, so the
  // frozen trials there must read 0 rather than 1.
  task automatic frozen_clear_sweep(input int index);
    logic [31:0] seen;
    logic [7:0] address;
    int position;
    int step;

    address = 8'(REG_MINISLOTS + index);
    position = index - COUNT_FRAMING;
    step = SWEEP_LAST + 1;
    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
      event_runs.clear_trial(index, offset, address, 32'h0, seen);
      if (seen > 1)
        fail($sformatf("counter 0x%02h reads %0d after a clear and one event", address, seen));
      counters[index] = int'(seen);
      if (seen != 0) begin
        step = offset;
        break;
      end
    end
    if (step == SWEEP_FIRST || step > SWEEP_LAST) begin
      stimulus_fault($sformatf("the sweep of counter 0x%02h does not reach its clear from both sides", address));
      return;
    end

    steps.write_register(REG_FREEZE, 32'h1);
    for (int offset = step - FROZEN_REACH; offset <= step + FROZEN_REACH; offset++) begin
      steps.write_register(REG_EVENTS, 32'(1 << position));
      event_runs.clear_trial(index, offset, address, 32'h0, seen);
      check_equal($sformatf("frozen counter 0x%02h cleared with an event at offset %0d", address, offset),
                  longint'(seen), 0);
      counters[index] = 0;
      steps.check_register(REG_EVENTS);
      if (!events[position])
        stimulus_fault($sformatf("no event of bit %0d in the frozen trial at offset %0d", position, offset));
    end
    steps.write_register(REG_FREEZE, 32'h0);
    steps.check_status_registers();
    $display("freeze: counter 0x%02h keeps an event from offset %0d, frozen it reads 0 from offset %0d to %0d",
             address, step, step - FROZEN_REACH, step + FROZEN_REACH);
  endtask

  // Core reset of minimum length while frozen, with a minislot's outputs in flight
  task automatic reset_while_frozen();
    element_t elements[$];
    longint previous_first;

    steps.write_register(REG_FREEZE, 32'h1);
    steps.check_register(REG_FREEZE);
    steps.usual_minislot(elements, LENGTH, 0, NOISE_INDEX, 0);
    steps.send(elements);
    steps.usual_minislot(elements, LENGTH, 1, NOISE_INDEX, 1);
    previous_first = stream.last_first_cycle;
    fork
      steps.send(elements);
      begin
        while (stream.last_first_cycle == previous_first)
          stream.wait_cycles(1);
        stream.wait_cycles(LENGTH + 40);
        $display("freeze: rst_n low at cycle %0d while frozen, %0d outputs pending", stream.cycle, expected.size());
        control.core_reset_pulse(CORE_RESET_CYCLES);
      end
    join
    steps.settle();
    steps.check_register(REG_FREEZE);
    steps.check_status_registers();
    steps.check_register(REG_WSET_ENABLE);

    // counting after the reset
    steps.set_enables(4'b0011);
    traffic(6);
    steps.settle();
    steps.check_status_registers();
    if (counters[COUNT_MINISLOTS] == 0)
      stimulus_fault("no minislot counted after the reset");
  endtask

  task automatic freeze_register();
    $display("freeze: writing weight sets 0 and 1 and noise entries");
    steps.plan_random_taps(0, 300);
    steps.plan_random_taps(1, 400);
    steps.program_weights(0, LENGTH);
    steps.program_weights(1, LENGTH);
    for (int c = 0; c < 4; c++) begin
      steps.noise_write(c, NOISE_INDEX, steps.random_noise_entry());
      steps.noise_write(c, EVENT_NOISE_INDEX, steps.random_noise_entry());
    end
    register_bits();
    steps.set_enables(4'b0011);

    $display("freeze: counting under traffic");
    traffic(6);
    steps.settle();
    steps.check_status_registers();
    steps.write_register(REG_EVENTS, 32'h1f);
    steps.check_register(REG_EVENTS);

    $display("freeze: frozen under traffic");
    frozen_traffic();

    $display("freeze: freeze cleared under traffic");
    steps.write_register(REG_EVENTS, 32'h1f);
    resumed_traffic();

    $display("freeze: counter clears meeting an event while frozen");
    for (int index = COUNT_FRAMING; index <= COUNT_DISABLED; index++)
      frozen_clear_sweep(index);

    $display("freeze: core reset while frozen");
    reset_while_frozen();
  endtask

endmodule
