// Traffic runs: workload, short_mixed, ring_traffic, vectors
`timescale 1ns/1ps

module jeq_tb_traffic_runs;

  import jeq_tb_pkg::*;
  import jeq_tb_model_pkg::*;

  localparam int WORKLOAD_MINISLOTS = 16;

  // Sustained full-rate traffic, with the figures of the workload
  task automatic workload();
    element_t elements[$];
    int first_serial;
    int last_serial;
    longint span;
    longint latency;
    longint worst;
    real rate;

    steps.power_on();
    $display("workload: writing weight set 0 and %0d noise entries", WORKLOAD_MINISLOTS);
    steps.plan_random_taps(0, 320);
    steps.program_weights(0, POSITIONS);
    for (int m = 0; m < WORKLOAD_MINISLOTS; m++)
      steps.noise_write(m % 4, 32 + m, steps.random_noise_entry());
    steps.set_enables(4'b0001);

    $display("workload: %0d full minislots at %0d-cycle spacing", WORKLOAD_MINISLOTS, SPACING);
    $display("FIGURE traffic_start_ns %0.1f", $realtime);
    first_serial = serial_count;
    for (int m = 0; m < WORKLOAD_MINISLOTS; m++) begin
      steps.usual_minislot(elements, POSITIONS, m % 4, 32 + m, 0);
      steps.send(elements);
      if (m % 4 == 3)
        $display("workload: minislot %0d sent at cycle %0d", m, stream.cycle);
    end
    stream.wait_outputs(2000);
    $display("FIGURE traffic_end_ns %0.1f", $realtime);
    last_serial = first_serial + WORKLOAD_MINISLOTS - 1;

    // figures and the no-slip checks
    if (!stream.last_output_cycle.exists(first_serial) || !stream.last_output_cycle.exists(last_serial)) begin
      fail("workload: a minislot gave no last output");
      return;
    end
    worst = 0;
    for (int s = first_serial; s <= last_serial; s++) begin
      latency = stream.latency_of[s];
      if (latency > worst)
        worst = latency;
      if (latency != stream.latency_of[first_serial])
        fail($sformatf("workload: latency drifts, minislot %0d has %0d cycles against %0d for the first",
                       s - first_serial, latency, stream.latency_of[first_serial]));
      if (s > first_serial && stream.last_output_cycle[s] - stream.last_output_cycle[s - 1] != SPACING)
        fail($sformatf("workload: last outputs of minislots %0d and %0d are %0d cycles apart, expected %0d",
                       s - first_serial - 1, s - first_serial,
                       stream.last_output_cycle[s] - stream.last_output_cycle[s - 1], SPACING));
    end
    span = stream.last_output_cycle[last_serial] - stream.last_output_cycle[first_serial];
    rate = 1000.0 * (WORKLOAD_MINISLOTS - 1) * POSITIONS / span;
    if (worst > LATENCY_LIMIT)
      fail($sformatf("workload: latency %0d exceeds %0d", worst, LATENCY_LIMIT));
    $display("FIGURE elements_per_kcycle %0.3f", rate);
    $display("FIGURE latency_cycles %0d", worst);
    $display("FIGURE lanes %0d", LANES);
    steps.settle();
    steps.check_status_registers();
  endtask

  // Short minislots between long ones, on every channel and weight set
  task automatic short_mixed();
    element_t elements[$];
    bit pilot [POSITIONS];

    steps.power_on();
    stream.idle_junk = 1;
    for (int s = 0; s < 4; s++)
      steps.plan_random_taps(s, 150 + 100 * s);
    steps.program_weights(0, POSITIONS);
    steps.program_weights(1, 37);
    steps.program_weights(2, 8);
    steps.program_weights(3, 13);
    for (int c = 0; c < 4; c++)
      for (int n = 0; n < 4; n++)
        steps.noise_write(c, 64 + n, steps.random_noise_entry());
    steps.set_enables(4'b1111);
    $display("short_mixed: traffic starts at cycle %0d", stream.cycle);

    steps.usual_minislot(elements, POSITIONS, 0, 64, 0);
    steps.send(elements);

    // one data element, no pilot
    foreach (pilot[n])
      pilot[n] = 0;
    steps.make_minislot(elements, 1, 1, 65, 1, pilot, 2047);
    steps.send(elements);
    steps.usual_minislot(elements, POSITIONS, 2, 64, 0);
    steps.send(elements);

    // two, five and twelve elements
    steps.usual_minislot(elements, 2, 3, 64, 2);
    steps.send(elements);
    steps.usual_minislot(elements, 5, 0, 65, 3);
    steps.send(elements);
    steps.usual_minislot(elements, POSITIONS, 1, 64, 0);
    steps.send(elements);
    steps.usual_minislot(elements, 12, 2, 65, 1);
    steps.send(elements);
    steps.usual_minislot(elements, 37, 3, 65, 1);
    steps.send(elements);
    $display("short_mixed: lengths 1, 2, 5, 12 and 37 sent by cycle %0d", stream.cycle);

    // all pilots: no output at all
    foreach (pilot[n])
      pilot[n] = (n < 8);
    steps.make_minislot(elements, 8, 0, 66, 2, pilot, 2047);
    steps.send(elements);

    // a single data element among twelve pilots
    foreach (pilot[n])
      pilot[n] = (n != 5);
    steps.make_minislot(elements, 13, 1, 66, 3, pilot, 2047);
    steps.send(elements);
    steps.usual_minislot(elements, POSITIONS, 2, 66, 0);
    steps.send(elements);

    // short ones back to back behind a long one, then one element after a long one
    steps.usual_minislot(elements, 5, 3, 66, 3);
    steps.send(elements);
    steps.usual_minislot(elements, 37, 0, 67, 1);
    steps.send(elements);
    steps.usual_minislot(elements, POSITIONS, 1, 67, 0);
    steps.send(elements);
    foreach (pilot[n])
      pilot[n] = 0;
    steps.make_minislot(elements, 1, 2, 67, 2, pilot, 2047);
    steps.send(elements);
    steps.usual_minislot(elements, 2, 3, 67, 3);
    steps.send(elements);
    $display("short_mixed: all minislots sent by cycle %0d", stream.cycle);
    steps.settle();
    steps.check_status_registers();
  endtask

  // Ring accesses of every kind while the datapath reads the weight memories
  task automatic ring_traffic();
    element_t elements[$];
    int lane;
    bit sending;
    int reads;

    steps.power_on();
    steps.plan_random_taps(0, 400);
    steps.plan_random_taps(1, 500);
    steps.program_weights(0, POSITIONS);
    for (int m = 0; m < 16; m++)
      steps.noise_write(m % 4, m, steps.random_noise_entry());
    steps.set_enables(4'b0001);
    $display("ring_traffic: traffic on set 0 starts at cycle %0d", stream.cycle);

    fork
      begin
        for (int m = 0; m < 16; m++) begin
          steps.usual_minislot(elements, POSITIONS, m % 4, m, 0);
          steps.send(elements);
        end
      end
      begin
        // let the first minislot start reading the weight memories
        stream.wait_cycles(200);
        for (int word = 0; word < words_for_positions(6); word++) begin
          for (lane = 0; lane < LANES; lane++) begin
            steps.weight_write(lane, 64 + word, planned_word(1, lane, word, 8'($urandom)));
            if (lane % 2 == 0)
              steps.check_weight(lane, $urandom_range(0, words_for_positions(POSITIONS) - 1));
          end
          $display("ring_traffic: set 1 word %0d written in every lane by cycle %0d", word, stream.cycle);
          steps.noise_write(word % 4, 200 + word, steps.random_noise_entry());
          steps.check_register(REG_ID);
          steps.check_register(REG_WSET_ENABLE);
          steps.check_noise(word % 4, 200 + word);
          steps.check_register(REG_LAST_REFUSED);
        end
        for (lane = 0; lane < LANES; lane++)
          steps.check_weight(lane, 64);
        for (int n = 0; n < 4; n++)
          steps.noise_write(n, 220 + n, steps.random_noise_entry());
        $display("ring_traffic: ring accesses done at cycle %0d", stream.cycle);
      end
    join
    steps.settle();
    steps.check_status_registers();

    // the rewritten set and noise entries in use
    steps.set_enables(4'b0011);
    for (int m = 0; m < 4; m++) begin
      steps.usual_minislot(elements, 6, m, 220 + m, 1);
      steps.send(elements);
      steps.usual_minislot(elements, 40, m % words_for_positions(6), 200 + m % words_for_positions(6), 0);
      steps.send(elements);
    end
    $display("ring_traffic: set 1 minislots sent by cycle %0d", stream.cycle);
    steps.settle();
    steps.check_status_registers();

    // Read weight words of every lane while set 0 runs at full rate. A read word that
    // reaches a lane's tap register between its own loads changes the estimates.
    $display("ring_traffic: weight reads in every lane under traffic on set 0");
    sending = 1;
    fork
      begin
        for (int m = 0; m < 24; m++) begin
          steps.usual_minislot(elements, POSITIONS, m % 4, m % 16, 0);
          steps.send(elements);
        end
        sending = 0;
      end
      begin
        stream.wait_cycles(200);
        reads = 0;
        while (sending) begin
          steps.check_weight(reads % LANES, $urandom_range(0, words_for_positions(POSITIONS) - 1));
          reads++;
        end
        if (reads < 2 * LANES)
          stimulus_fault($sformatf("only %0d weight reads fell within the traffic on set 0", reads));
        $display("ring_traffic: %0d weight reads under traffic, done by cycle %0d", reads, stream.cycle);
      end
    join
    steps.settle();
    steps.check_status_registers();
  endtask

  // Reference model vectors from the case files
  logic [19:0] vector_taps [4 * TAPS_PER_SET];
  logic [31:0] vector_noise [1024];
  logic [3:0]  vector_enables [1];
  logic [63:0] vector_elements [4096];
  logic [51:0] vector_expected [4096];

  task automatic vectors();
    element_t elements[$];
    element_t element;
    int length [4];
    int elements_read;
    int outputs;
    int noise_needed [4][256];
    int open_set;
    int open_length;

    foreach (vector_elements[n])
      vector_elements[n] = '0;
    foreach (vector_expected[n])
      vector_expected[n] = '0;
    vector_enables[0] = '0;
    $readmemh("tests/cases/model_taps.hex", vector_taps);
    $readmemh("tests/cases/model_noise.hex", vector_noise);
    $readmemh("tests/cases/model_enables.hex", vector_enables);
    $readmemh("tests/cases/model_elements.hex", vector_elements);
    $readmemh("tests/cases/model_expected.hex", vector_expected);

    // elements up to the end marker, and what they need
    foreach (length[s])
      length[s] = 0;
    foreach (noise_needed[c, n])
      noise_needed[c][n] = 0;
    elements_read = 0;
    open_set = 0;
    open_length = 0;
    while (elements_read < 4096 && vector_elements[elements_read] != 64'hffff_ffff_ffff_ffff) begin
      element.idle_before = int'(vector_elements[elements_read][63:48]);
      element.first = vector_elements[elements_read][47];
      element.last = vector_elements[elements_read][46];
      element.pilot = vector_elements[elements_read][45];
      element.channel = vector_elements[elements_read][44:43];
      element.minislot = vector_elements[elements_read][42:35];
      element.wset = vector_elements[elements_read][34:33];
      element.i = vector_elements[elements_read][23:12];
      element.q = vector_elements[elements_read][11:0];
      element.overrun = 0;
      if (element.first) begin
        open_set = element.wset;
        open_length = 0;
        noise_needed[element.channel][element.minislot] = 1;
      end
      open_length++;
      if (open_length > length[open_set])
        length[open_set] = open_length;
      elements.push_back(element);
      elements_read++;
    end
    outputs = 0;
    while (outputs < 4096 && vector_expected[outputs] != {52{1'b1}})
      outputs++;
    if (elements_read == 0 || elements_read == 4096 || outputs == 0 || outputs == 4096) begin
      fail("vectors: a case file is missing, empty or has no end marker");
      return;
    end
    $display("vectors: %0d elements, %0d expected outputs, enables %04b", elements_read, outputs, vector_enables[0]);
    for (int n = 0; n < outputs; n++)
      stream.reference_words.push_back(vector_expected[n][50:0]);

    // write what the elements need
    steps.power_on();
    for (int s = 0; s < 4; s++) begin
      for (int t = 0; t < TAPS_PER_SET; t++)
        tap_plan[s][t] = vector_taps[s * TAPS_PER_SET + t];
      if (vector_enables[0][s] && length[s] > 0)
        steps.program_weights(s, length[s]);
    end
    foreach (noise_needed[c, n])
      if (noise_needed[c][n] != 0)
        steps.noise_write(c, n, vector_noise[c * 256 + n]);
    steps.set_enables(vector_enables[0]);

    $display("vectors: driving the elements from cycle %0d", stream.cycle);
    stream.drive(elements);
    steps.settle();
    if (stream.reference_words.size() > 0)
      fail($sformatf("vectors: %0d reference outputs were never produced", stream.reference_words.size()));
    $display("vectors: %0d outputs compared with the reference model", stream.reference_checked);
    steps.check_status_registers();
  endtask

endmodule
