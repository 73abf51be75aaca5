// Register ring node

module jeq_ring_node
  import jeq_pkg::*;
(
  input  logic         ring_clk,
  input  logic         node_clk,
  input  logic         rst,
  input  logic         core_reset,
  output logic         node_enable,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,

  output logic         bridge_req,
  output logic         bridge_write,
  output logic [1:0]   bridge_target,
  output logic [2:0]   bridge_index,
  output logic [7:0]   bridge_address,
  output logic [127:0] bridge_wdata,
  input  logic         bridge_ack,
  input  logic [2:0]   bridge_status,
  input  logic [127:0] bridge_rdata
);

  localparam logic [1:0] TARGET_REGISTER = 2'd0;
  localparam logic [1:0] TARGET_WEIGHT = 2'd1;
  localparam logic [1:0] TARGET_NOISE = 2'd2;
  localparam logic [2:0] STATUS_BUSY = 3'd3;
  localparam logic [2:0] STATUS_BAD = 3'd4;

  // Packet byte offsets
  localparam logic [4:0] BYTE_HOP = 5'd0;
  localparam logic [4:0] BYTE_COMMAND = 5'd1;
  localparam logic [4:0] BYTE_ADDRESS = 5'd2;
  localparam logic [4:0] BYTE_DATA = 5'd3;
  localparam logic [4:0] BYTE_SLOT = 5'd11;

  // Synchronize the acknowledge and the core reset state
  // Both run on the free clock and are not cleared by the ring reset, so that the node
  // always sees the true state of the core side, also just after its own reset.
  logic ack_seen;
  logic core_in_reset;

  jeq_sync ack_sync (
    .clk      (ring_clk),
    .rst      (1'b0),
    .data_in  (bridge_ack),
    .data_out (ack_seen)
  );

  jeq_sync core_reset_sync (
    .clk      (ring_clk),
    .rst      (1'b0),
    .data_in  (core_reset),
    .data_out (core_in_reset)
  );

  // Input register
  logic       waiting;
  logic       byte_valid;
  logic [7:0] byte_data;
  logic [4:0] byte_offset;

  always_ff @(posedge node_clk) begin
    if (rst) begin
      waiting <= 1'b1;
      byte_valid <= 1'b0;
    end else begin
      waiting <= waiting & ring_in_valid;
      byte_valid <= ring_in_valid & !waiting;
    end
  end

  // Count bytes within a packet, saturating beyond the longest packet
  always_ff @(posedge node_clk) begin
    byte_data <= ring_in_data;
    if (!byte_valid) begin
      byte_offset <= '0;
    end else if (!(&byte_offset)) begin
      byte_offset <= byte_offset + 5'd1;
    end
  end

  // Packet state
  logic       serve;
  logic       writing;
  logic       wide;
  logic       accepted;
  logic       started;
  logic [2:0] code;
  logic       response_ready;
  logic [2:0] response_status;
  logic [127:0] response_data;

  // Decode the byte in the input register
  logic       at_hop;
  logic       at_command;
  logic       at_address;
  logic [4:0] last_data_offset;
  logic [4:0] status_offset;
  logic       at_data;
  logic       at_read_slot;
  logic       at_status;
  logic       command_bad;
  logic       command_wide;
  logic       raise;
  logic       slot_uses_response;

  assign at_hop = byte_valid & (byte_offset == BYTE_HOP);
  assign at_command = byte_valid & serve & (byte_offset == BYTE_COMMAND);
  assign at_address = byte_valid & serve & (byte_offset == BYTE_ADDRESS);
  assign last_data_offset = wide ? BYTE_DATA + 5'd15 : BYTE_DATA + 5'd3;
  assign status_offset = wide ? BYTE_SLOT + 5'd16 : BYTE_SLOT + 5'd4;
  assign at_data = byte_valid & accepted & writing & (byte_offset >= BYTE_DATA) & (byte_offset <= last_data_offset);
  assign at_read_slot = byte_valid & serve & !writing & (byte_offset >= BYTE_SLOT) & (byte_offset < status_offset);
  assign at_status = byte_valid & serve & (byte_offset == status_offset);

  // Check the command byte
  always_comb begin
    command_wide = byte_data[6:5] == TARGET_WEIGHT;
    command_bad = 1'b0;
    if (byte_data[4:3] != 2'd0) begin
      command_bad = 1'b1;
    end
    case (byte_data[6:5])
      TARGET_REGISTER: command_bad |= byte_data[2:0] != 3'd0;
      TARGET_WEIGHT: command_bad |= 32'(byte_data[2:0]) >= LANES;
      TARGET_NOISE: command_bad |= byte_data[2];
      default: command_bad = 1'b1;
    endcase
  end

  // Start the access once its last needed byte is in
  assign raise = accepted & !started & ((at_address & !writing) | (at_data & byte_offset == last_data_offset));

  always_ff @(posedge node_clk) begin
    if (rst) begin
      serve <= 1'b0;
      accepted <= 1'b0;
      started <= 1'b0;
      code <= '0;
    end else if (at_hop) begin
      serve <= byte_data == 8'd0;
      accepted <= 1'b0;
      started <= 1'b0;
      code <= '0;
    end else if (at_command) begin
      if (command_bad) begin
        code <= STATUS_BAD;
      end else if (bridge_req | ack_seen) begin
        code <= STATUS_BUSY;
      end else begin
        accepted <= 1'b1;
      end
    end else if (raise) begin
      if (core_in_reset) begin
        code <= STATUS_BUSY;
      end else begin
        started <= 1'b1;
      end
    end
  end

  always_ff @(posedge node_clk) begin
    if (at_command) begin
      writing <= byte_data[7];
      wide <= command_wide;
    end
  end

  // Load the request payload only while the bridge is idle
  always_ff @(posedge node_clk) begin
    if (at_command && !command_bad && !bridge_req && !ack_seen) begin
      bridge_write <= byte_data[7];
      bridge_target <= byte_data[6:5];
      bridge_index <= byte_data[2:0];
    end

    if (at_address && accepted) begin
      bridge_address <= byte_data;
    end

    for (int n = 0; n < 16; n++) begin
      if (at_data && byte_offset == BYTE_DATA + 5'(n)) begin
        bridge_wdata[8*n +: 8] <= byte_data;
      end
    end
  end

  // Run the request and take the response
  always_ff @(posedge node_clk) begin
    if (rst) begin
      bridge_req <= 1'b0;
      response_ready <= 1'b0;
    end else if (bridge_req && ack_seen) begin
      bridge_req <= 1'b0;
      response_ready <= 1'b1;
    end else if (raise && !core_in_reset) begin
      bridge_req <= 1'b1;
      response_ready <= 1'b0;
    end
  end

  // Shift read data out one slot at a time
  always_ff @(posedge node_clk) begin
    if (bridge_req && ack_seen) begin
      response_status <= bridge_status;
      response_data <= bridge_rdata;
    end else if (at_read_slot && slot_uses_response) begin
      response_data <= {8'd0, response_data[127:8]};
    end
  end

  // Fill slots from the response only once it is in
  // A response that arrives after the first read slot can only be the refusal that follows a
  // core reset, with zero data, so the remaining slots need no separate record of lateness.
  assign slot_uses_response = started & response_ready;

  logic [2:0] status_code;

  always_comb begin
    if (!started) begin
      status_code = code;
    end else if (response_ready) begin
      status_code = response_status;
    end else begin
      status_code = STATUS_BUSY;
    end
  end

  // Forward with hop decrement and slot overwrite
  always_ff @(posedge node_clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= byte_valid;
      if (!byte_valid) begin
        ring_out_data <= '0;
      end else if (byte_offset == BYTE_HOP) begin
        ring_out_data <= byte_data - 8'd1;
      end else if (at_read_slot) begin
        ring_out_data <= slot_uses_response ? response_data[7:0] : 8'd0;
      end else if (at_status) begin
        ring_out_data <= {5'd0, status_code};
      end else begin
        ring_out_data <= byte_data;
      end
    end
  end

  // Keep the gate open while anything in the node can change
  assign node_enable = ring_in_valid | byte_valid | ring_out_valid | waiting | bridge_req;

endmodule
