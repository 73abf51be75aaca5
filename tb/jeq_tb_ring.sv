// Register ring driver and monitor
`timescale 1ns/1ps

module jeq_tb_ring (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_valid,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_valid
);

  import jeq_tb_pkg::*;

  // How the node must treat a byte that enters
  typedef enum int {
    BYTE_FORWARD,
    BYTE_UNSURE,
    BYTE_SILENT
  } byte_class_e;

  class packet_c;
    int          id;
    logic [7:0]  sent[$];
    logic [7:0]  returned[$];
    bit          returned_sure[$];
    realtime     edge_time[$];
    bit          served;
    bit          whole;
    bit          ended;
    bit          done;
    int          outputs_seen;
    access_t     result;
  endclass

  typedef struct {
    bit          valid;
    logic [7:0]  data;
    byte_class_e klass;
    int          packet;
    bit          slot;
    logic [7:0]  wanted;
  } entry_t;

  packet_c packets [int];
  int next_packet = 0;
  int last_started = -1;
  int current_packet = -1;
  int edge_count = 0;
  realtime last_edge_time = 0;
  int low_edges = 0;
  int high_edges = 0;
  bit armed = 0;
  bit node_ready = 0;
  bit previous_valid = 0;
  entry_t line [2];
  int ring_errors = 0;

  initial begin
    ring_in_data = '0;
    ring_in_valid = 1'b0;
    foreach (line[n])
      line[n] = '{valid: 0, data: 0, klass: BYTE_UNSURE, packet: -1, slot: 0, wanted: 0};
  end

  // Payload size and slot positions of a served packet
  function automatic int payload_size(logic [7:0] command);
    return (command[6:5] == TARGET_WEIGHT) ? 16 : 4;
  endfunction

  // A command with the reserved target has the layout of a register access.
  function automatic bit is_slot(packet_c packet, int index);
    int size;
    if (index < 3)
      return 0;
    size = payload_size(packet.sent[1]);
    if (packet.sent[1][7])
      return index == 3 + size + 8;
    return index >= 11 && index <= 11 + size;
  endfunction

  function automatic void ring_fail(string text);
    ring_errors++;
    fail({"ring: ", text});
  endfunction

  // Result of a packet that has come back whole or cut; a refused read must return zero slots
  function automatic void complete(packet_c packet);
    access_t result;
    int size;
    int status_index;
    int last_needed;
    size = (packet.sent.size() > 1) ? payload_size(packet.sent[1]) : 4;
    result.write = (packet.sent.size() > 1) ? packet.sent[1][7] : 1'b0;
    result.served = packet.served;
    result.whole = packet.whole;
    status_index = result.write ? 3 + size + 8 : 11 + size;
    last_needed = result.write ? 2 + size : 2;
    result.t_start = packet.edge_time[0];
    result.t_end = packet.edge_time[packet.edge_time.size() - 1];
    result.t_request = (last_needed + 1 < packet.edge_time.size()) ? packet.edge_time[last_needed + 1] : result.t_end;
    result.t_deadline = (status_index < packet.edge_time.size()) ? packet.edge_time[result.write ? status_index : 11] : result.t_end;
    result.status = 8'hxx;
    result.data = '0;
    if (result.whole && status_index < packet.returned.size()) begin
      result.status = packet.returned[status_index];
      if (!result.write)
        for (int n = 0; n < size; n++)
          result.data[8 * n +: 8] = packet.returned[11 + n];
      if (result.served && (result.status < STATUS_DONE || result.status > STATUS_BAD_COMMAND))
        ring_fail($sformatf("packet %0d has status 0x%02h, which is no status code", packet.id, result.status));
      if (result.served && !result.write && result.status != STATUS_DONE && result.data != 0)
        ring_fail($sformatf("refused read (packet %0d, status 0x%02h) returned nonzero data", packet.id, result.status));
    end else begin
      result.whole = 0;
    end
    packet.result = result;
  endfunction

  // Judge the output of a byte that entered two edges ago
  function automatic void judge(entry_t entry);
    packet_c packet;
    bit sure;
    sure = 0;
    case (entry.klass)
      BYTE_SILENT: begin
        if (ring_out_valid !== 1'b0)
          ring_fail($sformatf("ring_out_valid is high at edge %0d while the node must forward nothing", edge_count));
      end
      BYTE_FORWARD: begin
        checks++;
        if (ring_out_valid !== entry.valid)
          ring_fail($sformatf("ring_out_valid is %b at edge %0d, expected %b", ring_out_valid, edge_count, entry.valid));
        else if (entry.valid && !entry.slot && ring_out_data !== entry.wanted)
          ring_fail($sformatf("ring_out_data is 0x%02h at edge %0d, expected 0x%02h (packet %0d)",
                              ring_out_data, edge_count, entry.wanted, entry.packet));
        else if (!entry.valid && ring_out_data !== entry.data)
          ring_fail($sformatf("idle ring_out_data is 0x%02h at edge %0d, expected 0x%02h", ring_out_data, edge_count, entry.data));
        sure = 1;
      end
      default: ;
    endcase
    if (entry.packet >= 0) begin
      packet = packets[entry.packet];
      packet.returned.push_back(ring_out_data);
      packet.returned_sure.push_back(sure && ring_out_valid === 1'b1);
      packet.outputs_seen++;
      if (packet.ended && packet.outputs_seen == packet.sent.size()) begin
        packet.done = 1;
        complete(packet);
      end
    end
  endfunction

  // Classify the byte entering now and track packets
  function automatic entry_t classify();
    entry_t entry;
    packet_c packet;
    int index;
    entry = '{valid: ring_in_valid, data: ring_in_data, klass: BYTE_FORWARD, packet: -1, slot: 0, wanted: ring_in_data};

    // node state from the ring reset
    if (ring_rst_n !== 1'b1) begin
      high_edges = 0;
      low_edges++;
      node_ready = 0;
      armed = 1;
      if (low_edges == 1)
        line[0].klass = BYTE_UNSURE;
      entry.klass = (low_edges <= 2) ? BYTE_UNSURE : BYTE_SILENT;
    end else begin
      low_edges = 0;
      high_edges++;
      if (!armed)
        entry.klass = BYTE_UNSURE;
      else if (high_edges <= 2)
        entry.klass = BYTE_SILENT;
      else if (!node_ready) begin
        entry.klass = BYTE_SILENT;
        if (ring_in_valid !== 1'b1)
          node_ready = 1;
      end
    end

    // packet framing on the input side
    if (ring_in_valid === 1'b1) begin
      if (!previous_valid) begin
        packet = new;
        packet.id = next_packet++;
        packet.served = (entry.klass == BYTE_FORWARD) && ring_in_data == 8'h00;
        packet.whole = 1;
        packets[packet.id] = packet;
        current_packet = packet.id;
        last_started = packet.id;
      end
      packet = packets[current_packet];
      index = packet.sent.size();
      packet.sent.push_back(ring_in_data);
      packet.edge_time.push_back($realtime);
      if (entry.klass != BYTE_FORWARD)
        packet.whole = 0;
      entry.packet = current_packet;
      if (index == 0)
        entry.wanted = ring_in_data - 8'd1;
      else if (packet.served && is_slot(packet, index))
        entry.slot = 1;
    end else if (previous_valid && current_packet >= 0) begin
      packets[current_packet].ended = 1;
      packets[current_packet].edge_time.push_back($realtime);
    end
    previous_valid = (ring_in_valid === 1'b1);
    return entry;
  endfunction

  always @(posedge ring_clk) begin
    edge_count++;
    last_edge_time = $realtime;
    judge(line[0]);
    line[0] = line[1];
    line[1] = classify();
  end

  // Packets wait in a queue and leave one after another, one idle cycle apart at least
  ring_request requests[$];

  initial begin
    ring_request request;
    forever begin
      @(negedge ring_clk);
      if (requests.size() > 0 && edge_count >= requests[0].first_edge - 1) begin
        request = requests.pop_front();
        if (request.first_edge > 0 && edge_count > request.first_edge - 1)
          stimulus_fault($sformatf("packet for ring edge %0d starts at edge %0d", request.first_edge, edge_count + 1));
        if (request.bytes.size() == 0)
          build_packet(request.write, request.target, request.index, request.address, request.data, request.hop, request.bytes);
        foreach (request.bytes[n]) begin
          ring_in_valid = 1'b1;
          ring_in_data = request.bytes[n];
          @(negedge ring_clk);
          if (n == 0)
            request.id = last_started;
        end
        ring_in_valid = 1'b0;
        ring_in_data = '0;
        request.driven = 1;
      end
    end
  end

  // Build the bytes of one access packet
  function automatic void build_packet(input bit write, input logic [1:0] target, input logic [2:0] index,
                                       input logic [7:0] address, input logic [127:0] data, input logic [7:0] hop,
                                       output logic [7:0] bytes[$]);
    int size;
    size = (target == TARGET_WEIGHT) ? 16 : 4;
    bytes = {};
    bytes.push_back(hop);
    bytes.push_back({write, target, 2'b00, index});
    bytes.push_back(address);
    if (write)
      for (int n = 0; n < size; n++)
        bytes.push_back(data[8 * n +: 8]);
    for (int n = 0; n < 8; n++)
      bytes.push_back(8'($urandom));
    if (!write)
      for (int n = 0; n < size; n++)
        bytes.push_back(8'h00);
    bytes.push_back(8'h00);
  endfunction

  // Queue an access; byte 0 goes at ring edge first_edge, or as soon as possible for 0
  function automatic ring_request queue_access(bit write, logic [1:0] target, logic [2:0] index, logic [7:0] address,
                                               logic [127:0] data, logic [7:0] hop, int first_edge);
    ring_request request;
    request = new;
    request.write = write;
    request.target = target;
    request.index = index;
    request.address = address;
    request.data = data;
    request.hop = hop;
    request.first_edge = first_edge;
    request.driven = 0;
    requests.push_back(request);
    return request;
  endfunction

  task automatic wait_driven(input ring_request request, output int id);
    while (!request.driven)
      @(negedge ring_clk);
    id = request.id;
  endtask

  task automatic start_access(input bit write, input logic [1:0] target, input logic [2:0] index,
                              input logic [7:0] address, input logic [127:0] data, input logic [7:0] hop, output int id);
    wait_driven(queue_access(write, target, index, address, data, hop, 0), id);
  endtask

  task automatic access_at(input int first_edge, input bit write, input logic [1:0] target, input logic [2:0] index,
                           input logic [7:0] address, input logic [127:0] data, output int id);
    wait_driven(queue_access(write, target, index, address, data, 8'h00, first_edge), id);
  endtask

  // Drive prepared bytes, from ring edge first_edge or as soon as possible for 0
  task automatic drive_packet(input logic [7:0] bytes[$], input int first_edge, output int id);
    ring_request request;
    request = new;
    request.bytes = bytes;
    request.first_edge = first_edge;
    request.driven = 0;
    requests.push_back(request);
    wait_driven(request, id);
  endtask

  // Drive random bytes and valid for a number of ring cycles
  task automatic drive_random(int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      ring_in_valid = 1'($urandom);
      ring_in_data = 8'($urandom);
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  // Wait until ring edge number target has sampled, returning at a falling edge
  task automatic wait_edge(int target);
    if (edge_count >= target)
      stimulus_fault($sformatf("ring edge %0d is already past", target));
    while (edge_count < target)
      @(negedge ring_clk);
  endtask

  // Return at a given time after a ring edge
  task automatic after_edge(int edge_number, realtime delay);
    int whole;
    whole = int'($floor(delay / 10.0));
    wait_edge(edge_number + whole - 1);
    #(5.0 + delay - 10.0 * whole);
  endtask

  task automatic wait_packet(int id);
    int waited;
    waited = 0;
    while (!packets[id].done && waited < 400) begin
      @(posedge ring_clk);
      waited++;
    end
    if (!packets[id].done)
      ring_fail($sformatf("packet %0d never came back", id));
  endtask

  task automatic finish_access(input int id, output access_t result);
    wait_packet(id);
    result = packets[id].result;
    packets.delete(id);
  endtask

endmodule
