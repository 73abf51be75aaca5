// Bridge core unit testbench

`timescale 1ps/1fs

module jeq_bridge_unit_tb;

  localparam real CLK_HALF_PS = 488.28125;
  localparam int ACK_LIMIT = 200;
  localparam int RELEASE_LIMIT = 8;
  localparam int CAPTURE_LIMIT = 20;
  localparam int RING_RESET_CYCLES = 20;
  localparam int CORE_RESET_CYCLES = 48;
  localparam int WATCHDOG_CYCLES = 20000;

  localparam logic [1:0] TARGET_REGISTER = 2'd0;
  localparam logic [1:0] TARGET_WEIGHT = 2'd1;
  localparam logic [1:0] TARGET_NOISE = 2'd2;
  localparam logic [2:0] STATUS_DONE = 3'd1;
  localparam logic [2:0] STATUS_SET_BUSY = 3'd2;
  localparam logic [2:0] STATUS_BUSY = 3'd3;
  localparam logic [2:0] STATUS_BAD = 3'd4;
  localparam logic [31:0] NOISE_IDLE_WORD = 32'hDEAD_BEEF;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic         bridge_req = 1'b0;
  logic         bridge_write = 1'b0;
  logic [1:0]   bridge_target = '0;
  logic [2:0]   bridge_index = '0;
  logic [7:0]   bridge_address = '0;
  logic [127:0] bridge_wdata = '0;
  wire          bridge_ack;
  wire  [2:0]   bridge_status;
  wire  [127:0] bridge_rdata;

  wire          reg_write;
  wire  [7:0]   reg_address;
  wire  [4:0]   reg_wdata;
  logic [31:0]  reg_rdata;
  logic         reg_read_ok;
  logic         reg_write_ok;
  logic [3:0]   wset_enable = '0;
  logic [3:0]   set_in_use = '0;
  wire          event_refused;
  wire  [12:0]  refused_info;

  wire          wmem_req;
  wire          wmem_we;
  wire  [2:0]   wmem_lane;
  wire  [7:0]   wmem_addr;
  wire  [127:0] wmem_wdata;
  logic         wmem_done;
  logic [127:0] wmem_rdata;

  wire          nmem_req;
  wire          nmem_we;
  wire  [1:0]   nmem_channel;
  wire  [7:0]   nmem_addr;
  wire  [31:0]  nmem_wdata;
  logic         nmem_done;
  logic [31:0]  nmem_rdata;

  jeq_bridge_core dut (
    .clk            (clk),
    .rst            (rst),
    .bridge_req     (bridge_req),
    .bridge_write   (bridge_write),
    .bridge_target  (bridge_target),
    .bridge_index   (bridge_index),
    .bridge_address (bridge_address),
    .bridge_wdata   (bridge_wdata),
    .bridge_ack     (bridge_ack),
    .bridge_status  (bridge_status),
    .bridge_rdata   (bridge_rdata),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_read_ok    (reg_read_ok),
    .reg_write_ok   (reg_write_ok),
    .wset_enable    (wset_enable),
    .set_in_use     (set_in_use),
    .event_refused  (event_refused),
    .refused_info   (refused_info),
    .wmem_req       (wmem_req),
    .wmem_we        (wmem_we),
    .wmem_lane      (wmem_lane),
    .wmem_addr      (wmem_addr),
    .wmem_wdata     (wmem_wdata),
    .wmem_done      (wmem_done),
    .wmem_rdata     (wmem_rdata),
    .nmem_req       (nmem_req),
    .nmem_we        (nmem_we),
    .nmem_channel   (nmem_channel),
    .nmem_addr      (nmem_addr),
    .nmem_wdata     (nmem_wdata),
    .nmem_done      (nmem_done),
    .nmem_rdata     (nmem_rdata)
  );

  initial forever #(CLK_HALF_PS) clk = ~clk;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Register port
  // Addresses below 0x10 read, below 0x08 also write, so 0x08 to 0x0f are read-only.
  logic [7:0] reg_last_address;
  logic [4:0] reg_last_wdata;
  int reg_writes = 0;

  assign reg_read_ok = reg_address < 8'h10;
  assign reg_write_ok = reg_address < 8'h08;
  assign reg_rdata = {8'h5A, reg_address, 8'hC3, ~reg_address};

  always @(posedge clk) begin
    if (reg_write) begin
      reg_writes <= reg_writes + 1;
      reg_last_address <= reg_address;
      reg_last_wdata <= reg_wdata;
    end
  end

  // Noise tables
  // As in the noise-table arbiter, a write completes in its grant cycle and a read one cycle
  // later. noise_hold keeps the port from the bridge for as long as the test wants.
  logic        noise_hold = 1'b0;
  logic        noise_grant;
  logic        noise_read_done = 1'b0;
  logic [31:0] noise_word;
  logic [31:0] noise_table [0:1023];
  int          noise_writes = 0;
  int          noise_reads = 0;
  int          noise_grant_cycle = -1;
  int          noise_done_cycle = -1;
  logic        noise_last_we;
  logic [1:0]  noise_last_channel;
  logic [7:0]  noise_last_addr;
  logic [31:0] noise_last_wdata;

  assign noise_grant = nmem_req & !noise_read_done & !noise_hold;
  assign nmem_done = (noise_grant & nmem_we) | noise_read_done;
  assign nmem_rdata = noise_read_done ? noise_word : NOISE_IDLE_WORD;

  always @(posedge clk) begin
    if (rst) begin
      noise_read_done <= 1'b0;
    end else begin
      noise_read_done <= noise_grant & !nmem_we;
    end

    if (noise_grant) begin
      noise_grant_cycle <= cycle;
      noise_last_we <= nmem_we;
      noise_last_channel <= nmem_channel;
      noise_last_addr <= nmem_addr;
      noise_last_wdata <= nmem_wdata;
      if (nmem_we) begin
        noise_writes <= noise_writes + 1;
        noise_table[{nmem_channel, nmem_addr}] <= nmem_wdata;
      end else begin
        noise_reads <= noise_reads + 1;
        noise_word <= noise_table[{nmem_channel, nmem_addr}];
      end
    end

    if (nmem_done) begin
      noise_done_cycle <= cycle;
    end
  end

  // Weight memories
  // As in the scheduler, the grant (ring_next) leads the memory cycle by one, a write completes
  // in its memory cycle and a read two cycles after it. The memory cycle is not cancelled by a
  // reset, as the macro takes its registered enables at that edge.
  logic         weight_hold = 1'b0;
  logic         weight_next;
  logic         weight_active = 1'b0;
  logic         weight_served = 1'b0;
  logic         weight_access = 1'b0;
  logic         weight_read_wait = 1'b0;
  logic         weight_read_done = 1'b0;
  logic         weight_write;
  logic [2:0]   weight_lane;
  logic [7:0]   weight_addr;
  logic [127:0] weight_word;
  logic [127:0] weight_memory [0:2047];
  int           weight_writes = 0;
  int           weight_reads = 0;
  int           weight_access_cycle = -1;
  int           weight_done_cycle = -1;
  logic         weight_last_we;
  logic [2:0]   weight_last_lane;
  logic [7:0]   weight_last_addr;
  logic [127:0] weight_last_wdata;

  assign weight_next = wmem_req & !weight_active & !weight_served & !weight_hold;
  assign wmem_done = (weight_access & weight_write) | weight_read_done;
  assign wmem_rdata = weight_read_done ? weight_word : '0;

  always @(posedge clk) begin
    if (weight_next) begin
      weight_write <= wmem_we;
      weight_lane <= wmem_lane;
      weight_addr <= wmem_addr;
    end

    if (rst) begin
      weight_active <= 1'b0;
      weight_served <= 1'b0;
      weight_access <= 1'b0;
      weight_read_wait <= 1'b0;
      weight_read_done <= 1'b0;
    end else begin
      weight_access <= weight_next;
      weight_read_wait <= weight_access & !weight_write;
      weight_read_done <= weight_read_wait;
      if (weight_next) begin
        weight_active <= 1'b1;
      end else if (wmem_done) begin
        weight_active <= 1'b0;
      end
      if (wmem_done) begin
        weight_served <= 1'b1;
      end else if (!wmem_req) begin
        weight_served <= 1'b0;
      end
    end

    if (weight_access) begin
      weight_access_cycle <= cycle;
      weight_last_we <= weight_write;
      weight_last_lane <= weight_lane;
      weight_last_addr <= weight_addr;
      weight_last_wdata <= wmem_wdata;
      if (weight_write) begin
        weight_writes <= weight_writes + 1;
        weight_memory[{weight_lane, weight_addr}] <= wmem_wdata;
      end else begin
        weight_reads <= weight_reads + 1;
        weight_word <= weight_memory[{weight_lane, weight_addr}];
      end
    end

    if (wmem_done) begin
      weight_done_cycle <= cycle;
    end
  end

  // Check results
  int checks = 0;
  int failures = 0;

  task automatic check(input bit ok, input string text);
    checks++;
    if (ok) begin
      $display("bridge-unit: PASS %s", text);
    end else begin
      failures++;
      $display("bridge-unit: FAIL %s (cycle %0d)", text, cycle);
    end
  endtask

  task automatic note(input string text);
    $display("bridge-unit: cycle %0d: %s", cycle, text);
  endtask

  // Watch the handshake every cycle
  // The acknowledge may fall only after the request, and the response must hold while it is high.
  // Neither the synchronizer nor the acknowledge is reset, so the checks start after the first reset.
  logic         armed = 1'b0;
  logic         ack_before = 1'b0;
  logic [2:0]   ack_status;
  logic [127:0] ack_rdata;
  int           ack_rises = 0;
  int           ack_rise_cycle = -1;
  int           refused_events = 0;
  int           refused_reset_events = 0;
  logic [12:0]  refused_last;
  int           protocol_errors = 0;

  always @(negedge clk) begin
    if (armed) begin
      if (bridge_ack === 1'bx) begin
        protocol_errors++;
        note("acknowledge unknown");
      end
      if (bridge_ack && !ack_before) begin
        ack_rises++;
        ack_rise_cycle = cycle;
        ack_status = bridge_status;
        ack_rdata = bridge_rdata;
      end else if (bridge_ack && (bridge_status !== ack_status || bridge_rdata !== ack_rdata)) begin
        protocol_errors++;
        note("response changed while acknowledged");
      end
      if (!bridge_ack && ack_before && bridge_req) begin
        protocol_errors++;
        note("acknowledge fell while the request was high");
      end
      ack_before = bridge_ack;
    end

    if (event_refused && !rst) begin
      refused_events++;
      refused_last = refused_info;
    end
    if (armed && event_refused && rst) begin
      refused_reset_events++;
    end
  end

  // Sample the memory requests at the clock edge, after the reset input has settled
  always @(posedge clk) begin
    if (rst && (nmem_req || wmem_req)) begin
      protocol_errors++;
      note("memory request during reset");
    end
  end

  // Stop a hung run
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("bridge-unit: FAIL watchdog after %0d cycles", WATCHDOG_CYCLES);
    $display("BRIDGE-UNIT FAIL");
    $fatal(1, "watchdog");
  end

  // Handshake steps
  task automatic raise(input logic write, input logic [1:0] target, input logic [2:0] index,
                       input logic [7:0] address, input logic [127:0] wdata);
    @(negedge clk);
    bridge_write = write;
    bridge_target = target;
    bridge_index = index;
    bridge_address = address;
    bridge_wdata = wdata;
    bridge_req = 1'b1;
  endtask

  // Wait for the acknowledge
  // Step 1 ps past the falling edge, so that the handshake monitor has recorded the rise.
  task automatic wait_ack(output bit seen);
    int count;
    seen = 1'b0;
    count = 0;
    while (!seen && count < ACK_LIMIT) begin
      @(negedge clk);
      seen = bridge_ack;
      count++;
    end
    #1;
  endtask

  // Lower the request and check that the acknowledge follows it down
  task automatic lower(input string name);
    int count;
    @(negedge clk);
    bridge_req = 1'b0;
    count = 0;
    while (bridge_ack && count < RELEASE_LIMIT) begin
      @(negedge clk);
      count++;
    end
    check(!bridge_ack, $sformatf("%s: acknowledge falls %0d cycles after the request", name, count));
  endtask

  // Run one access to its end and check its response
  task automatic access(input string name, input logic write, input logic [1:0] target,
                        input logic [2:0] index, input logic [7:0] address, input logic [127:0] wdata,
                        input logic [2:0] status, input bit data_checked, input logic [127:0] rdata);
    bit seen;
    raise(write, target, index, address, wdata);
    wait_ack(seen);
    check(seen, $sformatf("%s: acknowledged", name));
    if (seen) begin
      check(bridge_status === status,
            $sformatf("%s: status 0x%02h, expected 0x%02h", name, bridge_status, status));
      if (data_checked) begin
        check(bridge_rdata === rdata,
              $sformatf("%s: read data 0x%0h, expected 0x%0h", name, bridge_rdata, rdata));
      end
    end
    lower(name);
  endtask

  // Wait for the bridge to request a memory port
  task automatic wait_memory_request(input bit weight, output bit seen);
    int count;
    seen = 1'b0;
    count = 0;
    while (!seen && count < CAPTURE_LIMIT) begin
      @(negedge clk);
      seen = weight ? wmem_req : nmem_req;
      count++;
    end
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst = 1'b1;
    repeat (cycles) @(negedge clk);
    rst = 1'b0;
  endtask

  // Start each case from an idle bridge
  task automatic start_case(input string name);
    bridge_req = 1'b0;
    noise_hold = 1'b0;
    weight_hold = 1'b0;
    wset_enable = '0;
    set_in_use = '0;
    core_reset(4);
    repeat (4) @(negedge clk);
    armed = 1'b1;
    $display("bridge-unit: case %s", name);
  endtask

  // Normal accesses of every target
  task automatic normal_case();
    int writes_before;
    int refused_before;
    int weights_before;
    int strobes_before;
    bit seen;
    bit ack_early;
    logic [127:0] weight_data;

    start_case("normal accesses");
    strobes_before = reg_writes;

    writes_before = noise_writes;
    access("noise write", 1'b1, TARGET_NOISE, 3'd1, 8'h21, 128'h1234_5678, STATUS_DONE, 1'b0, '0);
    check(noise_writes == writes_before + 1 && noise_last_we && noise_last_channel == 2'd1
          && noise_last_addr == 8'h21 && noise_last_wdata == 32'h1234_5678,
          "noise write: carried out once, channel 1, address 0x21, data 0x12345678");
    access("noise read", 1'b0, TARGET_NOISE, 3'd1, 8'h21, '0, STATUS_DONE, 1'b1, 128'h1234_5678);

    weight_data = 128'h0123_4567_89AB_CDEF_FEDC_BA98_7654_3210;
    writes_before = weight_writes;
    access("weight write", 1'b1, TARGET_WEIGHT, 3'd4, 8'h05, weight_data, STATUS_DONE, 1'b0, '0);
    check(weight_writes == writes_before + 1 && weight_last_we && weight_last_lane == 3'd4
          && weight_last_addr == 8'h05 && weight_last_wdata == weight_data,
          "weight write: carried out once, lane 4, address 0x05");
    access("weight read", 1'b0, TARGET_WEIGHT, 3'd4, 8'h05, '0, STATUS_DONE, 1'b1, weight_data);

    access("register read", 1'b0, TARGET_REGISTER, 3'd0, 8'h03, '0, STATUS_DONE, 1'b1,
           {96'd0, 8'h5A, 8'h03, 8'hC3, 8'hFC});
    writes_before = reg_writes;
    access("register write", 1'b1, TARGET_REGISTER, 3'd0, 8'h02, 128'h15, STATUS_DONE, 1'b0, '0);
    check(reg_writes == writes_before + 1 && reg_last_address == 8'h02 && reg_last_wdata == 5'h15,
          "register write: one write strobe, address 0x02, data 0x15");

    // Refuse unmapped and read-only registers
    writes_before = reg_writes;
    access("read-only register write", 1'b1, TARGET_REGISTER, 3'd0, 8'h0C, 128'h1F, STATUS_BAD, 1'b1, '0);
    access("unmapped register read", 1'b0, TARGET_REGISTER, 3'd0, 8'h40, '0, STATUS_BAD, 1'b1, '0);
    check(reg_writes == writes_before, "refused register accesses: no write strobe");

    // Refuse a weight write to an enabled set and to a set in use
    weights_before = weight_writes + weight_reads;
    refused_before = refused_events;
    wset_enable = 4'b0100;
    access("weight write to an enabled set", 1'b1, TARGET_WEIGHT, 3'd3, 8'h85, weight_data, STATUS_SET_BUSY, 1'b0, '0);
    wset_enable = 4'b0000;
    set_in_use = 4'b1000;
    access("weight write to a set in use", 1'b1, TARGET_WEIGHT, 3'd2, 8'hC1, weight_data, STATUS_SET_BUSY, 1'b0, '0);
    set_in_use = 4'b0000;
    check(weight_writes + weight_reads == weights_before, "refused weight writes: no memory access");
    check(refused_events == refused_before + 2 && refused_last == {TARGET_WEIGHT, 3'd2, 8'hC1},
          $sformatf("refused weight writes: %0d refusal events, last 0x%04h", refused_events - refused_before, refused_last));

    // Read an enabled set
    wset_enable = 4'b0001;
    access("weight read of an enabled set", 1'b0, TARGET_WEIGHT, 3'd4, 8'h05, '0, STATUS_DONE, 1'b1, weight_data);
    wset_enable = 4'b0000;
    check(reg_writes == strobes_before + 1, $sformatf("normal accesses: %0d register write strobes, expected 1",
          reg_writes - strobes_before));

    // Hold a noise read off the port for 30 cycles
    noise_hold = 1'b1;
    raise(1'b0, TARGET_NOISE, 3'd1, 8'h21, '0);
    ack_early = 1'b0;
    repeat (30) begin
      @(negedge clk);
      ack_early |= bridge_ack;
    end
    check(!ack_early && nmem_req, "held noise read: pending, no acknowledge for 30 cycles");
    noise_hold = 1'b0;
    wait_ack(seen);
    check(seen && ack_rise_cycle > noise_done_cycle && bridge_status === STATUS_DONE
          && bridge_rdata === 128'h1234_5678,
          $sformatf("held noise read: acknowledged after the read completed, status 0x%02h, data 0x%0h",
                    bridge_status, bridge_rdata));
    lower("held noise read");

    check(protocol_errors == 0, $sformatf("normal accesses: %0d handshake errors", protocol_errors));
  endtask

  // A ring reset withdraws access A while it waits for its memory, and access B raises the request
  // again before A completes. A is carried out, but B must be captured after it and answered with
  // its own result.
  task automatic ring_reset_case(input string name, input bit weight,
                                 input logic a_write, input logic [2:0] a_index, input logic [7:0] a_address,
                                 input logic [127:0] a_wdata,
                                 input logic b_write, input logic [2:0] b_index, input logic [7:0] b_address,
                                 input logic [127:0] b_wdata, input logic [127:0] b_rdata);
    logic [1:0] target;
    bit seen;
    int errors_before;
    int a_count;
    int b_count;
    int a_access;
    int a_done;
    int b_access;
    int b_done;
    int count;

    start_case(name);
    errors_before = protocol_errors;
    target = weight ? TARGET_WEIGHT : TARGET_NOISE;

    // Capture A and keep it waiting for the port
    if (weight) begin
      weight_hold = 1'b1;
    end else begin
      noise_hold = 1'b1;
    end
    raise(a_write, target, a_index, a_address, a_wdata);
    wait_memory_request(weight, seen);
    if (weight) begin
      check(seen && wmem_we == a_write && wmem_lane == a_index && wmem_addr == a_address,
            $sformatf("%s: A captured and waiting for the weight memory", name));
    end else begin
      check(seen && nmem_we == a_write && nmem_channel == a_index[1:0] && nmem_addr == a_address,
            $sformatf("%s: A captured and waiting for the noise table", name));
    end
    repeat (5) @(negedge clk);

    // Withdraw A for a ring reset, then raise B
    note($sformatf("request low for %0d cycles, then B", RING_RESET_CYCLES));
    bridge_req = 1'b0;
    repeat (RING_RESET_CYCLES) @(negedge clk);
    raise(b_write, target, b_index, b_address, b_wdata);
    repeat (10) @(negedge clk);
    check(!bridge_ack, $sformatf("%s: no acknowledge while A waits", name));

    // Let A complete
    a_count = weight ? weight_writes + weight_reads : noise_writes + noise_reads;
    note("memory port free");
    if (weight) begin
      weight_hold = 1'b0;
    end else begin
      noise_hold = 1'b0;
    end
    count = 0;
    while ((weight ? weight_writes + weight_reads : noise_writes + noise_reads) == a_count && count < CAPTURE_LIMIT) begin
      @(negedge clk);
      count++;
    end
    if (weight) begin
      check(weight_writes + weight_reads == a_count + 1 && weight_last_we == a_write
            && weight_last_lane == a_index && weight_last_addr == a_address
            && (!a_write || weight_last_wdata == a_wdata),
            $sformatf("%s: A carried out whole", name));
    end else begin
      check(noise_writes + noise_reads == a_count + 1 && noise_last_we == a_write
            && noise_last_channel == a_index[1:0] && noise_last_addr == a_address
            && (!a_write || noise_last_wdata == a_wdata[31:0]),
            $sformatf("%s: A carried out whole", name));
    end

    // Wait for A's completion, then for the acknowledge
    a_access = weight ? weight_access_cycle : noise_grant_cycle;
    count = 0;
    while ((weight ? weight_done_cycle : noise_done_cycle) < a_access && count < CAPTURE_LIMIT) begin
      @(negedge clk);
      count++;
    end
    a_done = weight ? weight_done_cycle : noise_done_cycle;
    check(a_done >= a_access, $sformatf("%s: A completed at cycle %0d", name, a_done));
    b_count = a_count + 1;
    wait_ack(seen);
    b_access = weight ? weight_access_cycle : noise_grant_cycle;
    b_done = weight ? weight_done_cycle : noise_done_cycle;
    check(seen, $sformatf("%s: acknowledged", name));
    check((weight ? weight_writes + weight_reads : noise_writes + noise_reads) == b_count + 1
          && b_access > a_done && ack_rise_cycle > b_done,
          $sformatf("%s: acknowledge rose at cycle %0d, A completed at %0d, last memory access at %0d",
                    name, ack_rise_cycle, a_done, b_access));
    if (weight) begin
      check(weight_last_we == b_write && weight_last_lane == b_index && weight_last_addr == b_address
            && (!b_write || weight_last_wdata == b_wdata),
            $sformatf("%s: the memory saw B's access (write %0b, lane %0d, address 0x%02h)", name,
                      weight_last_we, weight_last_lane, weight_last_addr));
    end else begin
      check(noise_last_we == b_write && noise_last_channel == b_index[1:0] && noise_last_addr == b_address
            && (!b_write || noise_last_wdata == b_wdata[31:0]),
            $sformatf("%s: the memory saw B's access (write %0b, channel %0d, address 0x%02h)", name,
                      noise_last_we, noise_last_channel, noise_last_addr));
    end
    check(ack_status === STATUS_DONE, $sformatf("%s: B's status 0x%02h", name, ack_status));
    if (!b_write) begin
      check(ack_rdata === b_rdata, $sformatf("%s: B's read data 0x%0h, expected 0x%0h", name, ack_rdata, b_rdata));
    end
    lower(name);

    check(protocol_errors == errors_before,
          $sformatf("%s: %0d handshake errors", name, protocol_errors - errors_before));
  endtask

  // A core reset while a write waits for its memory, with the request held high
  // The write must be refused after the reset and never carried out.
  task automatic core_reset_case(input string name, input bit weight, input logic [2:0] index,
                                 input logic [7:0] address, input logic [127:0] wdata);
    logic [1:0]   target;
    logic [10:0]  entry;
    logic [127:0] old_word;
    int errors_before;
    int accesses_before;
    int refused_before;
    bit seen;

    start_case(name);
    errors_before = protocol_errors;
    target = weight ? TARGET_WEIGHT : TARGET_NOISE;
    entry = weight ? {index, address} : {1'b0, index[1:0], address};
    old_word = weight ? weight_memory[entry] : {96'd0, noise_table[entry[9:0]]};

    // Capture the write and reset the core while it waits
    if (weight) begin
      weight_hold = 1'b1;
    end else begin
      noise_hold = 1'b1;
    end
    raise(1'b1, target, index, address, wdata);
    wait_memory_request(weight, seen);
    check(seen, $sformatf("%s: write captured and waiting", name));
    repeat (5) @(negedge clk);
    accesses_before = weight_writes + weight_reads + noise_writes + noise_reads;
    refused_before = refused_events;
    note($sformatf("core reset for %0d cycles, request held high, memory port free halfway", CORE_RESET_CYCLES));
    fork
      core_reset(CORE_RESET_CYCLES);
      begin
        repeat (CORE_RESET_CYCLES / 2) @(negedge clk);
        noise_hold = 1'b0;
        weight_hold = 1'b0;
      end
    join

    // Refuse the write after the reset
    wait_ack(seen);
    check(seen && ack_status === STATUS_BUSY && ack_rdata === '0,
          $sformatf("%s: refused with status 0x%02h", name, ack_status));
    check(weight_writes + weight_reads + noise_writes + noise_reads == accesses_before
          && (weight ? weight_memory[entry] : {96'd0, noise_table[entry[9:0]]}) == old_word,
          $sformatf("%s: the write was not carried out", name));
    check(refused_events == refused_before + 1 && refused_last == {target, index, address},
          $sformatf("%s: one refusal event, info 0x%04h", name, refused_last));
    lower(name);

    // Serve the next access normally
    access($sformatf("%s: next access", name), 1'b0, target, index, address, '0, STATUS_DONE, 1'b1, old_word);

    check(protocol_errors == errors_before,
          $sformatf("%s: %0d handshake errors", name, protocol_errors - errors_before));
  endtask

  // A core reset whose first cycle is the grant or the memory cycle of a weight write
  // The memory takes the write and the bridge registers its done at the same edge. A reset
  // that first reaches that edge lets both through, and the acknowledge and response must
  // then survive the reset. A reset one cycle earlier cancels the grant, so the request must
  // be refused after the reset and the write never carried out.
  task automatic weight_reset_edge_case(input string name, input bit memory_cycle, input logic [2:0] index,
                                        input logic [7:0] address, input logic [127:0] wdata);
    logic [10:0]  entry;
    logic [127:0] old_word;
    logic [127:0] new_word;
    int errors_before;
    int writes_before;
    int accesses_before;
    int refused_before;
    int rises_before;
    int reset_cycle;
    int reset_end;
    bit seen;
    bit aligned;
    string phase;

    start_case(name);
    errors_before = protocol_errors;
    entry = {index, address};
    old_word = weight_memory[entry];
    writes_before = weight_writes;
    accesses_before = weight_writes + weight_reads;
    refused_before = refused_events + refused_reset_events;
    rises_before = ack_rises;

    // Find the grant cycle of the write
    raise(1'b1, TARGET_WEIGHT, index, address, wdata);
    wait_memory_request(1'b1, seen);
    aligned = seen && weight_next;

    // Step to the memory cycle if asked, then assert the reset in the same half cycle
    if (memory_cycle) begin
      @(negedge clk);
      aligned &= weight_access && wmem_done;
    end
    rst = 1'b1;
    reset_cycle = cycle;
    phase = memory_cycle ? "memory" : "grant";
    check(aligned, $sformatf("%s: reset asserted in the %s cycle %0d", name, phase, reset_cycle));
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst = 1'b0;
    reset_end = cycle;
    note($sformatf("core reset from cycle %0d to %0d, request held high", reset_cycle, reset_end));
    repeat (10) @(negedge clk);
    #1;
    new_word = weight_memory[entry];

    if (memory_cycle) begin
      // Expect the write done and acknowledged within the reset, and the answer kept after it
      check(weight_writes == writes_before + 1 && weight_done_cycle == reset_cycle && new_word == wdata,
            $sformatf("%s: written once, done in cycle %0d, memory holds 0x%0h", name,
                      weight_done_cycle, new_word));
      check(ack_rises == rises_before + 1 && ack_rise_cycle > reset_cycle && ack_rise_cycle <= reset_end,
            $sformatf("%s: %0d acknowledges, rose at cycle %0d", name, ack_rises - rises_before,
                      ack_rise_cycle));
      check(bridge_ack && ack_status === STATUS_DONE && bridge_status === STATUS_DONE,
            $sformatf("%s: acknowledge held 10 cycles after the reset, status 0x%02h", name, bridge_status));
      check(refused_events + refused_reset_events == refused_before,
            $sformatf("%s: %0d refusal events", name, refused_events + refused_reset_events - refused_before));
      lower(name);
      check(weight_writes + weight_reads == accesses_before + 1,
            $sformatf("%s: no further memory access", name));
    end else begin
      // Expect the request refused after the reset and the write dropped
      wait_ack(seen);
      check(seen && ack_rise_cycle > reset_end && ack_status === STATUS_BUSY && ack_rdata === '0,
            $sformatf("%s: refused with status 0x%02h at cycle %0d", name, ack_status, ack_rise_cycle));
      check(weight_writes + weight_reads == accesses_before && weight_memory[entry] == old_word,
            $sformatf("%s: the write was not carried out, memory holds 0x%0h", name, weight_memory[entry]));
      check(refused_events + refused_reset_events == refused_before + 1
            && refused_last == {TARGET_WEIGHT, index, address},
            $sformatf("%s: one refusal event, info 0x%04h", name, refused_last));
      lower(name);
      new_word = old_word;
    end

    // Read the entry back
    access($sformatf("%s: read back", name), 1'b0, TARGET_WEIGHT, index, address, '0, STATUS_DONE, 1'b1,
           new_word);

    check(protocol_errors == errors_before,
          $sformatf("%s: %0d handshake errors", name, protocol_errors - errors_before));
  endtask

  // Raise a request in the first cycle after a reset that it did not see
  task automatic first_cycle_case();
    int errors_before;
    int writes_before;

    start_case("access in the first cycle after a core reset");
    errors_before = protocol_errors;
    writes_before = noise_writes;
    core_reset(CORE_RESET_CYCLES);
    access("first cycle after a core reset", 1'b1, TARGET_NOISE, 3'd3, 8'h31, 128'h3131,
           STATUS_DONE, 1'b0, '0);
    check(noise_writes == writes_before + 1 && noise_table[{2'd3, 8'h31}] == 32'h3131,
          "first cycle after a core reset: carried out");
    check(protocol_errors == errors_before,
          $sformatf("first cycle after a core reset: %0d handshake errors", protocol_errors - errors_before));
  endtask

  initial begin
    for (int n = 0; n < 1024; n++) begin
      noise_table[n] = 32'h0;
    end
    for (int n = 0; n < 2048; n++) begin
      weight_memory[n] = '0;
    end
    noise_table[{2'd3, 8'h41}] = 32'h0B0B_0003;
    noise_table[{2'd0, 8'h30}] = 32'h0000_3030;
    weight_memory[{3'd1, 8'h30}] = 128'h1111_0000_0000_0000_0000_0000_0000_0130;
    weight_memory[{3'd2, 8'h10}] = 128'hAAAA_0000_0000_0000_0000_0000_0000_0010;
    weight_memory[{3'd6, 8'h52}] = 128'h5252_0000_0000_0000_0000_0000_0000_0652;
    weight_memory[{3'd6, 8'h53}] = 128'h5353_0000_0000_0000_0000_0000_0000_0653;

    normal_case();

    ring_reset_case("ring reset, noise write then noise read", 1'b0,
                    1'b1, 3'd2, 8'h40, 128'hA5A5_0002,
                    1'b0, 3'd3, 8'h41, '0, 128'h0B0B_0003);

    ring_reset_case("ring reset, weight read then weight write", 1'b1,
                    1'b0, 3'd2, 8'h10, '0,
                    1'b1, 3'd5, 8'h11, 128'hBBBB_0000_0000_0000_0000_0000_0000_0511, '0);

    core_reset_case("core reset during a noise write", 1'b0, 3'd0, 8'h30, 128'h5555_3030);
    core_reset_case("core reset during a weight write", 1'b1, 3'd1, 8'h30, 128'h6666_0000_0000_0000_0000_0000_0000_1030);
    weight_reset_edge_case("core reset from the memory cycle of a weight write", 1'b1, 3'd6, 8'h52,
                           128'h7777_0000_0000_0000_0000_0000_0000_0652);
    weight_reset_edge_case("core reset from the grant cycle of a weight write", 1'b0, 3'd6, 8'h53,
                           128'h8888_0000_0000_0000_0000_0000_0000_0653);
    first_cycle_case();

    if (failures == 0 && checks > 0) begin
      $display("BRIDGE-UNIT PASS (%0d checks)", checks);
      $finish;
    end
    $display("BRIDGE-UNIT FAIL (%0d of %0d checks)", failures, checks);
    $fatal(1, "bridge unit checks failed");
  end

endmodule
