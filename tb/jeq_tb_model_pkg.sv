// Jayapura-EQ testbench scoreboard model
`timescale 1ns/1ps

package jeq_tb_model_pkg;

  import jeq_tb_pkg::*;

  localparam int LANES = jeq_pkg::LANES;
  localparam int LATENCY_LIMIT = TAPS_PER_SET / LANES + 22;
  localparam realtime NEVER = 1.0e15;

  realtime clock_period = 0.9765625;

  // Memory images, as written and acknowledged over the ring
  logic [127:0] weight_image [8][256];
  bit weight_known [8][256];
  logic [31:0] noise_image [4][256];
  bit noise_known [4][256];

  // Planned taps of each set, written over the ring on demand
  logic [19:0] tap_plan [4][TAPS_PER_SET];

  // Core registers
  logic [3:0] wset_enable = '0;
  int counters [COUNTERS];
  logic [15:0] last_refused = '0;
  logic [EVENT_BITS-1:0] events = '0;
  bit freeze = 0;

  // Windows in which a pending ring write makes a first element ambiguous
  typedef struct {
    realtime    t_from;
    realtime    t_to;
    logic [3:0] bits;
  } enable_window_t;

  typedef struct {
    realtime t_from;
    realtime t_to;
    int      channel;
    int      index;
  } noise_window_t;

  typedef struct {
    realtime t_from;
    realtime t_to;
  } freeze_window_t;

  enable_window_t enable_windows[$];
  noise_window_t noise_windows[$];
  freeze_window_t freeze_windows[$];

  // Weight sets held by minislots in flight
  typedef struct {
    int      wset;
    realtime t_first;
    realtime t_end_min;
    realtime t_end_max;
    bit      open;
  } use_t;

  // Bounds of the estimator's schedule: minislots are estimated in order, each for a fixed
  // number of cycles, no earlier than the cycle after its last element
  use_t uses[$];
  realtime estimator_free_min = 0;
  realtime estimator_free_max = 0;

  // Expected output words in order
  typedef struct {
    logic [15:0] out_i;
    logic [15:0] out_q;
    logic [11:0] out_scale;
    logic [6:0]  out_tag;
    int          serial;
    int          position;
    longint      last_element_cycle;
    bit          check_latency;
  } expected_t;

  expected_t expected[$];
  bit latency_checked = 1;

  // Minislot under arrival
  class minislot_c;
    int          serial;
    int          channel;
    int          index;
    int          wset;
    bit          enabled;
    logic [15:0] sigma2;
    logic [15:0] inv_sigma2;
    bit          pilot_flag[$];
    logic [11:0] y_i[$];
    logic [11:0] y_q[$];
    logic [11:0] pilot_i[$];
    logic [11:0] pilot_q[$];
    bit          overflowed;
    int          use_index;
  endclass

  minislot_c open_minislot;
  bit ignoring = 0;
  int serial_count = 0;
  int minislots_finished = 0;

  // Counters and layout helpers
  // An event sets its EVENTS bit also when its counter is saturated or frozen.
  function automatic void count(int index);
    foreach (freeze_windows[n])
      if ($realtime >= freeze_windows[n].t_from && $realtime <= freeze_windows[n].t_to)
        stimulus_fault($sformatf("event of counter %0d while FREEZE is being written", index));
    if (counters[index] < 65535 && !freeze)
      counters[index]++;
    if (index >= COUNT_FRAMING)
      events[index - COUNT_FRAMING] = 1'b1;
  endfunction

  function automatic int estimation_cycles(int length);
    return (PILOTS * length + LANES - 1) / LANES;
  endfunction

  function automatic int words_for_positions(int length);
    return (estimation_cycles(length) + 5) / 6;
  endfunction

  function automatic void tap_location(int wset, int tap, output int lane, output int address, output int slot);
    int cycle;
    cycle = tap / LANES;
    lane = tap % LANES;
    address = 64 * wset + cycle / 6;
    slot = cycle % 6;
  endfunction

  // Build a weight word from the planned taps
  function automatic logic [127:0] planned_word(int wset, int lane, int word, logic [7:0] top);
    logic [127:0] value;
    int tap;
    value = '0;
    for (int slot = 0; slot < 6; slot++) begin
      tap = (6 * word + slot) * LANES + lane;
      if (tap < TAPS_PER_SET)
        value[20 * slot +: 20] = tap_plan[wset][tap];
      else
        value[20 * slot +: 20] = 20'($urandom);
    end
    value[127:120] = top;
    return value;
  endfunction

  function automatic logic [19:0] tap_value(int wset, int tap, ref bit missing);
    int lane;
    int address;
    int slot;
    tap_location(wset, tap, lane, address, slot);
    if (!weight_known[lane][address]) begin
      missing = 1;
      return '0;
    end
    return weight_image[lane][address][20 * slot +: 20];
  endfunction

  // Core reset: registers, framing and the pipeline start again
  function automatic void core_reset(realtime now);
    open_minislot = null;
    ignoring = 0;
    wset_enable = '0;
    last_refused = '0;
    events = '0;
    freeze = 0;
    foreach (counters[n])
      counters[n] = 0;
    foreach (uses[n]) begin
      if (uses[n].open || uses[n].t_end_max > now) begin
        uses[n].open = 0;
        uses[n].t_end_min = (uses[n].t_end_min < now) ? uses[n].t_end_min : now;
        uses[n].t_end_max = now + 10 * clock_period;
      end
    end
    estimator_free_min = now;
    estimator_free_max = now;
  endfunction

  // Value of an enable bit for a first element at time now
  function automatic bit enable_at(int wset, realtime now);
    foreach (enable_windows[n])
      if (enable_windows[n].bits[wset] && now >= enable_windows[n].t_from && now <= enable_windows[n].t_to)
        stimulus_fault($sformatf("first element of set %0d while its enable bit is being written", wset));
    return wset_enable[wset];
  endfunction

  function automatic logic [31:0] noise_at(int channel, int index, realtime now, ref bit missing);
    foreach (noise_windows[n])
      if (noise_windows[n].channel == channel && noise_windows[n].index == index
          && now >= noise_windows[n].t_from - 5.0 && now <= noise_windows[n].t_to)
        stimulus_fault($sformatf("first element reads noise entry %0d/%0d while it is being written", channel, index));
    if (!noise_known[channel][index]) begin
      missing = 1;
      return '0;
    end
    return noise_image[channel][index];
  endfunction

  // Whether set wset is in use by a minislot between a and b: 0 never, 1 unknown, 2 throughout
  function automatic int set_use_state(int wset, realtime a, realtime b);
    bit possible;
    bit certain;
    realtime end_max;
    realtime end_min;
    possible = 0;
    certain = 0;
    foreach (uses[n]) begin
      if (uses[n].wset != wset)
        continue;
      end_max = uses[n].open ? NEVER : uses[n].t_end_max;
      end_min = uses[n].open ? NEVER : uses[n].t_end_min;
      if (!(b < uses[n].t_first || a > end_max))
        possible = 1;
      // the set may be released at the last staging read, a few cycles before estimation ends
      if (a >= uses[n].t_first + 5 * clock_period && b <= end_min - 6 * clock_period)
        certain = 1;
    end
    return certain ? 2 : (possible ? 1 : 0);
  endfunction

  // Expected status of a weight write whose core access falls between a and b
  function automatic logic [7:0] weight_write_status(int lane, logic [7:0] address, realtime a, realtime b);
    int wset;
    int usage;
    wset = address[7:6];
    if (lane >= LANES)
      return STATUS_BAD_COMMAND;
    foreach (enable_windows[n])
      if (enable_windows[n].bits[wset] && !(b < enable_windows[n].t_from || a > enable_windows[n].t_to))
        stimulus_fault($sformatf("weight write to set %0d while its enable bit is being written", wset));
    if (wset_enable[wset])
      return STATUS_SET_BUSY;
    usage = set_use_state(wset, a, b);
    if (usage == 1)
      stimulus_fault($sformatf("weight write to set %0d near the end of its use", wset));
    return (usage == 2) ? STATUS_SET_BUSY : STATUS_DONE;
  endfunction

  function automatic void note_refused_write(logic [1:0] target, int index, logic [7:0] address);
    count(COUNT_REFUSED);
    last_refused = {3'b000, target, 3'(index), address};
  endfunction

  // Register model: status and read value
  function automatic logic [7:0] register_read(logic [7:0] address, output logic [31:0] value);
    value = '0;
    case (address)
      REG_ID: value = {ID_CODE, REVISION, 8'(LANES)};
      REG_WSET_ENABLE: value = {28'h0, wset_enable};
      REG_LAST_REFUSED: value = {16'h0, last_refused};
      REG_EVENTS: value = 32'(events);
      REG_FREEZE: value = 32'(freeze);
      default: begin
        if (address >= REG_MINISLOTS && address <= REG_REFUSED_WRITES)
          value = counters[address - REG_MINISLOTS];
        else
          return STATUS_BAD_COMMAND;
      end
    endcase
    return STATUS_DONE;
  endfunction

  function automatic logic [7:0] register_write_status(logic [7:0] address);
    if (address == REG_WSET_ENABLE || address == REG_EVENTS || address == REG_FREEZE
        || (address >= REG_MINISLOTS && address <= REG_REFUSED_WRITES))
      return STATUS_DONE;
    return STATUS_BAD_COMMAND;
  endfunction

  function automatic void register_write_done(logic [7:0] address, logic [31:0] value);
    if (address == REG_WSET_ENABLE)
      wset_enable = value[3:0];
    else if (address >= REG_MINISLOTS && address <= REG_REFUSED_WRITES)
      counters[address - REG_MINISLOTS] = 0;
    else if (address == REG_EVENTS)
      events &= ~value[EVENT_BITS-1:0];
    else if (address == REG_FREEZE)
      freeze = value[0];
  endfunction

  // Discard the open minislot
  function automatic void discard_open(realtime now);
    if (open_minislot.use_index >= 0) begin
      uses[open_minislot.use_index].open = 0;
      uses[open_minislot.use_index].t_end_min = now;
      uses[open_minislot.use_index].t_end_max = now + 10 * clock_period;
    end
    open_minislot = null;
  endfunction

  // Start a minislot at its first element
  function automatic void start_minislot(element_t element, realtime now);
    minislot_c slot;
    logic [31:0] entry;
    bit missing;
    slot = new;
    slot.serial = serial_count++;
    slot.channel = element.channel;
    slot.index = element.minislot;
    slot.wset = element.wset;
    slot.enabled = enable_at(element.wset, now);
    slot.overflowed = 0;
    slot.use_index = -1;
    count(COUNT_MINISLOTS);
    if (!slot.enabled)
      count(COUNT_DISABLED);
    missing = 0;
    entry = noise_at(element.channel, element.minislot, now, missing);
    if (missing && slot.enabled)
      stimulus_fault($sformatf("noise entry %0d/%0d was never written", element.channel, element.minislot));
    slot.sigma2 = entry[15:0];
    slot.inv_sigma2 = entry[31:16];
    if (slot.enabled) begin
      uses.push_back('{wset: element.wset, t_first: now, t_end_min: NEVER, t_end_max: NEVER, open: 1});
      slot.use_index = uses.size() - 1;
    end
    open_minislot = slot;
  endfunction

  // Estimate, equalize and queue the outputs of a complete minislot
  function automatic void finish_minislot(minislot_c slot, longint cycle, realtime now);
    int length;
    int last_data;
    longint pilot_i [PILOTS];
    longint pilot_q [PILOTS];
    longint sum_i;
    longint sum_q;
    longint tap_i;
    longint tap_q;
    logic [19:0] tap;
    bit missing;
    expected_t word;

    length = slot.pilot_flag.size();
    last_data = -1;
    for (int p = 0; p < length; p++)
      if (!slot.pilot_flag[p])
        last_data = p;
    for (int k = 0; k < PILOTS; k++) begin
      pilot_i[k] = (k < slot.pilot_i.size()) ? signed12(slot.pilot_i[k]) : 0;
      pilot_q[k] = (k < slot.pilot_q.size()) ? signed12(slot.pilot_q[k]) : 0;
    end

    missing = 0;
    for (int p = 0; p < length; p++) begin
      if (slot.pilot_flag[p])
        continue;
      sum_i = 0;
      sum_q = 0;
      if (slot.enabled) begin
        for (int k = 0; k < PILOTS; k++) begin
          tap = tap_value(slot.wset, PILOTS * p + k, missing);
          tap_i = signed10(tap[19:10]);
          tap_q = signed10(tap[9:0]);
          sum_i += tap_i * pilot_i[k] - tap_q * pilot_q[k];
          sum_q += tap_i * pilot_q[k] + tap_q * pilot_i[k];
        end
      end
      equalize(round_h(sum_i), round_h(sum_q), signed12(slot.y_i[p]), signed12(slot.y_q[p]),
               longint'(slot.sigma2), longint'(slot.inv_sigma2), word.out_i, word.out_q, word.out_scale);
      word.out_tag = {p == last_data, 4'(slot.index), 2'(slot.channel)};
      word.serial = slot.serial;
      word.position = p;
      word.last_element_cycle = cycle;
      word.check_latency = latency_checked;
      expected.push_back(word);
    end
    if (missing)
      stimulus_fault($sformatf("minislot %0d uses weight words that were never written", slot.serial));

    // bound the estimator's schedule for the set-in-use rule
    if (now + clock_period > estimator_free_min)
      estimator_free_min = now + clock_period;
    estimator_free_min += estimation_cycles(length) * clock_period;
    if (now > estimator_free_max)
      estimator_free_max = now;
    estimator_free_max += (estimation_cycles(length) + 30) * clock_period;
    if (slot.use_index >= 0) begin
      uses[slot.use_index].open = 0;
      uses[slot.use_index].t_end_min = estimator_free_min;
      uses[slot.use_index].t_end_max = estimator_free_max;
    end
    minislots_finished++;
  endfunction

  // Framing rules for one element taken by the core
  function automatic void model_element(element_t element, longint cycle, realtime now);
    minislot_c slot;
    if (element.first) begin
      if (open_minislot != null) begin
        count(COUNT_FRAMING);
        discard_open(now);
      end
      ignoring = 0;
      if (element.overrun) begin
        count(COUNT_OVERRUN);
        ignoring = !element.last;
        return;
      end
      start_minislot(element, now);
    end else if (ignoring) begin
      if (element.last)
        ignoring = 0;
      return;
    end else if (open_minislot == null) begin
      count(COUNT_FRAMING);
      return;
    end else if (element.overrun) begin
      stimulus_fault("overrun expected on an element without in_first");
    end

    slot = open_minislot;
    if (slot.pilot_flag.size() == POSITIONS) begin
      count(COUNT_FRAMING);
      discard_open(now);
      ignoring = !element.last;
      return;
    end

    slot.pilot_flag.push_back(element.pilot);
    slot.y_i.push_back(element.i);
    slot.y_q.push_back(element.q);
    if (element.pilot) begin
      if (slot.pilot_i.size() < PILOTS) begin
        slot.pilot_i.push_back(element.i);
        slot.pilot_q.push_back(element.q);
      end else if (!slot.overflowed) begin
        slot.overflowed = 1;
        count(COUNT_PILOT_OVERFLOW);
      end
    end
    if (element.last) begin
      open_minislot = null;
      finish_minislot(slot, cycle, now);
    end
  endfunction

endpackage
