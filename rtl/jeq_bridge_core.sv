// Ring bridge, core side

module jeq_bridge_core (
  input  logic         clk,
  input  logic         rst,

  input  logic         bridge_req,
  input  logic         bridge_write,
  input  logic [1:0]   bridge_target,
  input  logic [2:0]   bridge_index,
  input  logic [7:0]   bridge_address,
  input  logic [127:0] bridge_wdata,
  output logic         bridge_ack,
  output logic [2:0]   bridge_status,
  output logic [127:0] bridge_rdata,

  output logic         reg_write,
  output logic [7:0]   reg_address,
  output logic [4:0]   reg_wdata,
  input  logic [31:0]  reg_rdata,
  input  logic         reg_read_ok,
  input  logic         reg_write_ok,
  input  logic [3:0]   wset_enable,
  input  logic [3:0]   set_in_use,
  output logic         event_refused,
  output logic [12:0]  refused_info,

  output logic         wmem_req,
  output logic         wmem_we,
  output logic [2:0]   wmem_lane,
  output logic [7:0]   wmem_addr,
  output logic [127:0] wmem_wdata,
  input  logic         wmem_done,
  input  logic [127:0] wmem_rdata,

  output logic         nmem_req,
  output logic         nmem_we,
  output logic [1:0]   nmem_channel,
  output logic [7:0]   nmem_addr,
  output logic [31:0]  nmem_wdata,
  input  logic         nmem_done,
  input  logic [31:0]  nmem_rdata
);

  localparam logic [1:0] TARGET_REGISTER = 2'd0;
  localparam logic [1:0] TARGET_WEIGHT = 2'd1;
  localparam logic [2:0] STATUS_DONE = 3'd1;
  localparam logic [2:0] STATUS_SET_BUSY = 3'd2;
  localparam logic [2:0] STATUS_BUSY = 3'd3;
  localparam logic [2:0] STATUS_BAD = 3'd4;


  // Synchronize the request
  // Not cleared by the core reset, because a request seen during the reset must still be answered.
  logic request;

  jeq_sync request_sync (
    .clk      (clk),
    .rst      (1'b0),
    .data_in  (bridge_req),
    .data_out (request)
  );

  // Access state
  logic         busy;
  logic         decode;
  logic         stale;
  logic         refuse_stale;
  logic         weight_pending;
  logic         noise_pending;
  logic         write;
  logic [1:0]   target;
  logic [2:0]   index;
  logic [7:0]   address;
  logic [127:0] wdata;
  logic         capture;
  logic         memory_finish;
  logic         withdrawn;

  assign capture = request & !bridge_ack & !busy & !memory_finish & !rst;

  // Capture the held command
  always_ff @(posedge clk) begin
    if (capture) begin
      write <= bridge_write;
      target <= bridge_target;
      index <= bridge_index;
      address <= bridge_address;
      wdata <= bridge_wdata;
    end
  end

  // Refuse a request that was already high during a core reset
  always_ff @(posedge clk) begin
    if (rst) begin
      stale <= 1'b1;
    end else if (!request) begin
      stale <= 1'b0;
    end
  end

  // Carry out the access
  logic         set_locked;
  logic         finish;
  logic [2:0]   finish_status;
  logic [127:0] finish_data;
  logic         memory_done;
  logic [127:0] memory_word;

  assign set_locked = wset_enable[address[7:6]] | set_in_use[address[7:6]];
  assign memory_done = (weight_pending & wmem_done) | (noise_pending & nmem_done);

  // Register a memory's completion and read word before they answer
  // The completion comes from the memory arbiters late in the cycle, and it enabled all 131 response
  // flip-flops in the same cycle. The ring samples the response many core cycles later, so the answer
  // can wait one cycle. Neither register is reset, so a completion in the first cycle of a core reset
  // is still reported.
  always_ff @(posedge clk) begin
    memory_finish <= memory_done;
    if (weight_pending | noise_pending) begin
      memory_word <= weight_pending ? wmem_rdata : {96'd0, nmem_rdata};
    end
  end

  always_comb begin
    finish = 1'b0;
    finish_status = STATUS_DONE;
    finish_data = '0;
    reg_write = 1'b0;
    if (decode) begin
      if (refuse_stale) begin
        finish = 1'b1;
        finish_status = STATUS_BUSY;
      end else if (target == TARGET_REGISTER) begin
        finish = 1'b1;
        if (write ? !reg_write_ok : !reg_read_ok) begin
          finish_status = STATUS_BAD;
        end else begin
          reg_write = write;
          finish_data[31:0] = reg_rdata;
        end
      end else if (target == TARGET_WEIGHT && write && set_locked) begin
        finish = 1'b1;
        finish_status = STATUS_SET_BUSY;
      end
    end else if (memory_finish) begin
      finish = 1'b1;
      finish_data = memory_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      decode <= 1'b0;
      weight_pending <= 1'b0;
      noise_pending <= 1'b0;
    end else if (capture) begin
      busy <= 1'b1;
      decode <= 1'b1;
    end else begin
      decode <= 1'b0;
      if (decode && !finish) begin
        // The ring node passes only register, weight and noise targets.
        weight_pending <= target == TARGET_WEIGHT;
        noise_pending <= target != TARGET_WEIGHT;
      end
      if (memory_done) begin
        weight_pending <= 1'b0;
        noise_pending <= 1'b0;
      end
      if (finish) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      refuse_stale <= stale;
    end
  end

  // Note a request that fell before its access finished
  // A ring reset withdraws a request, and the next access can raise it again before the old
  // access finishes, so the request alone cannot tell whose result is ready. The flag is not
  // reset, so a weight write that completes in the first cycle of a core reset is still
  // acknowledged.
  always_ff @(posedge clk) begin
    if (capture) begin
      withdrawn <= 1'b0;
    end else if (!request) begin
      withdrawn <= 1'b1;
    end
  end

  // Answer once, and hold the response while the acknowledge is high
  // A withdrawn access is still carried out, but not acknowledged.
  always_ff @(posedge clk) begin
    if (!request) begin
      bridge_ack <= 1'b0;
    end else if (finish & !withdrawn) begin
      bridge_ack <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      bridge_status <= finish_status;
      bridge_rdata <= finish_data;
    end
  end

  // Report refused writes
  assign event_refused = finish & write & (finish_status == STATUS_SET_BUSY || finish_status == STATUS_BUSY);
  assign refused_info = {target, index, address};

  // Register port
  assign reg_address = address;
  assign reg_wdata = wdata[4:0];

  // Memory ports
  // Requests are held low during a core reset so that no write starts in a reset cycle.
  assign wmem_req = weight_pending & !rst;
  assign wmem_we = write;
  assign wmem_lane = index;
  assign wmem_addr = address;
  assign wmem_wdata = wdata;

  assign nmem_req = noise_pending & !rst;
  assign nmem_we = write;
  assign nmem_channel = index[1:0];
  assign nmem_addr = address;
  assign nmem_wdata = wdata[31:0];

endmodule
