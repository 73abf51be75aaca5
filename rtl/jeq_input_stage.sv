// Element input stage

module jeq_input_stage (
  input  logic         clk,
  input  logic         rst,
  input  logic         capture_clk,
  output logic         capture_enable,

  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic         in_pilot,
  input  logic [11:0]  in_i,
  input  logic [11:0]  in_q,
  input  logic [1:0]   in_channel,
  input  logic [7:0]   in_minislot,
  input  logic [1:0]   in_wset,

  input  logic [3:0]   wset_enable,

  output logic         nt_rd_en,
  output logic [1:0]   nt_rd_channel,
  output logic [7:0]   nt_rd_addr,
  input  logic [31:0]  nt_rd_data,
  input  logic         nt_rd_pending,

  output logic         ms_ready,
  output logic [1:0]   ms_bank,
  output logic [7:0]   ms_length,
  output logic         ms_enabled,
  output logic [1:0]   ms_wset,
  output logic [5:0]   ms_tag,
  output logic [7:0]   ms_last_data,
  output logic         ms_has_data,
  output logic [15:0]  ms_sigma2,
  output logic [15:0]  ms_inv_sigma2,
  output logic [287:0] ms_pilots,
  input  logic         ms_take,
  input  logic         bank_release,
  input  logic [1:0]   bank_release_id,

  input  logic         stage_rd_en,
  input  logic [1:0]   stage_rd_bank,
  input  logic [7:0]   stage_rd_addr,
  output logic [24:0]  stage_rd_data,

  output logic [3:0]   set_in_use,

  output logic         event_minislot,
  output logic         event_framing,
  output logic         event_overrun,
  output logic         event_pilot_overflow,
  output logic         event_disabled
);

  localparam int MAX_POSITIONS = 144;
  localparam int MAX_PILOTS = 12;

  // Port registers
  logic        element_valid;
  logic        element_first;
  logic        element_last;
  logic        element_pilot;
  logic [11:0] element_i;
  logic [11:0] element_q;
  logic [1:0]  element_channel;
  logic [7:0]  element_minislot;
  logic [1:0]  element_wset;

  always_ff @(posedge clk) begin
    if (rst) begin
      element_valid <= 1'b0;
    end else begin
      element_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    element_first <= in_first;
    element_last <= in_last;
    element_pilot <= in_pilot;
    element_i <= in_i;
    element_q <= in_q;
    element_channel <= in_channel;
    element_minislot <= in_minislot;
    element_wset <= in_wset;
  end

  // Framing state
  logic       open;
  logic       skip;
  logic       complete;
  logic [7:0] position;
  logic [3:0] pilot_count;
  logic       overflow_seen;
  logic [1:0] bank;

  // Bank contexts
  logic [3:0] bank_busy;
  logic [3:0] bank_enabled;
  logic [3:0][1:0] bank_wset;

  // Classify the registered element
  logic       first_element;
  logic       later_element;
  logic [1:0] free_bank;
  logic       overrun;
  logic       start;
  logic       restart;
  logic       too_long;
  logic       stray;
  logic       accept;
  logic       write;
  logic [7:0] write_address;
  logic       capture;
  logic [3:0] capture_index;
  logic       pilot_overflow;
  logic       set_enabled;

  assign first_element = element_valid & element_first;
  assign later_element = element_valid & !element_first;

  // Pick the lowest free bank
  // At most three banks are busy: one being estimated, one complete or arriving, and one
  // whose last staging read is still in flight, so a free bank always exists.
  always_comb begin
    free_bank = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      if (!bank_busy[b]) begin
        free_bank = 2'(b);
      end
    end
  end

  assign overrun = first_element & complete;
  assign start = first_element & !overrun;
  assign restart = first_element & open;
  assign too_long = later_element & open & (position == 8'(MAX_POSITIONS));
  assign stray = later_element & !open & !skip;
  assign accept = later_element & open & !too_long;
  assign write = start | accept;
  assign write_address = start ? 8'd0 : position;
  assign set_enabled = wset_enable[element_wset];

  assign capture = element_pilot & (start | (accept & (pilot_count != 4'(MAX_PILOTS))));
  assign capture_index = start ? 4'd0 : pilot_count;
  assign pilot_overflow = accept & element_pilot & (pilot_count == 4'(MAX_PILOTS)) & !overflow_seen;

  // Follow the open minislot
  always_ff @(posedge clk) begin
    if (rst) begin
      open <= 1'b0;
      skip <= 1'b0;
      complete <= 1'b0;
    end else begin
      if (first_element) begin
        open <= start & !element_last;
        skip <= overrun & !element_last;
      end else if (later_element) begin
        if (element_last | too_long) begin
          open <= 1'b0;
        end
        if (too_long & !element_last) begin
          skip <= 1'b1;
        end else if (element_last) begin
          skip <= 1'b0;
        end
      end

      if (write & element_last) begin
        complete <= 1'b1;
      end else if (ms_take) begin
        complete <= 1'b0;
      end
    end
  end

  // Count positions and pilots
  always_ff @(posedge clk) begin
    if (write) begin
      position <= write_address + 8'd1;
    end

    if (start) begin
      pilot_count <= {3'd0, element_pilot};
    end else if (capture) begin
      pilot_count <= pilot_count + 4'd1;
    end

    if (start) begin
      overflow_seen <= 1'b0;
    end else if (pilot_overflow) begin
      overflow_seen <= 1'b1;
    end
  end

  // Latch minislot context at the first element
  logic       enabled;
  logic [1:0] wset;
  logic [5:0] tag;
  logic [7:0] last_data;
  logic       has_data;

  always_ff @(posedge clk) begin
    if (start) begin
      bank <= free_bank;
      enabled <= set_enabled;
      wset <= element_wset;
      tag <= {element_minislot[3:0], element_channel};
    end

    if (write & !element_pilot) begin
      last_data <= write_address;
    end

    if (start) begin
      has_data <= !element_pilot;
    end else if (accept & !element_pilot) begin
      has_data <= 1'b1;
    end
  end

  // Allocate and free banks
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_busy <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (start && free_bank == 2'(b)) begin
          bank_busy[b] <= 1'b1;
        end else if ((restart || too_long) && bank == 2'(b)) begin
          bank_busy[b] <= 1'b0;
        end else if (bank_release && bank_release_id == 2'(b)) begin
          bank_busy[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (start && free_bank == 2'(b)) begin
        bank_enabled[b] <= set_enabled;
        bank_wset[b] <= element_wset;
      end
    end
  end

  // Mark weight sets in use
  always_comb begin
    set_in_use = '0;
    for (int b = 0; b < 4; b++) begin
      if (bank_busy[b] && bank_enabled[b]) begin
        set_in_use[bank_wset[b]] = 1'b1;
      end
    end
  end

  // Read the noise entry of a new minislot
  always_ff @(posedge clk) begin
    if (rst) begin
      nt_rd_en <= 1'b0;
    end else begin
      nt_rd_en <= start;
    end
  end

  always_ff @(posedge clk) begin
    nt_rd_channel <= element_channel;
    nt_rd_addr <= element_minislot;
  end

  // Capture pilots behind their own clock gate
  logic [MAX_PILOTS-1:0][23:0] pilot;

  assign capture_enable = element_valid & (element_first | element_pilot);

  always_ff @(posedge capture_clk) begin
    for (int k = 0; k < MAX_PILOTS; k++) begin
      if (capture && capture_index == 4'(k)) begin
        pilot[k] <= {element_i, element_q};
      end else if (start) begin
        pilot[k] <= '0;
      end
    end
  end

  // Write elements to staging
  logic [3:0]  stage_write;
  logic [7:0]  stage_address;
  logic [24:0] stage_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_write <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        stage_write[b] <= write && (start ? free_bank : bank) == 2'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_address <= write_address;
    stage_data <= {element_pilot, element_i, element_q};
  end

  jeq_staging staging (
    .clk           (clk),
    .rst           (rst),
    .write_enable  (stage_write),
    .write_address (stage_address),
    .write_data    (stage_data),
    .read_enable   (stage_rd_en),
    .read_bank     (stage_rd_bank),
    .read_address  (stage_rd_addr),
    .read_data     (stage_rd_data)
  );

  // Count status events
  always_ff @(posedge clk) begin
    if (rst) begin
      event_minislot <= 1'b0;
      event_framing <= 1'b0;
      event_overrun <= 1'b0;
      event_pilot_overflow <= 1'b0;
      event_disabled <= 1'b0;
    end else begin
      event_minislot <= start;
      event_framing <= stray | restart | too_long;
      event_overrun <= overrun;
      event_pilot_overflow <= pilot_overflow;
      event_disabled <= start & !set_enabled;
    end
  end

  // Hand over a complete minislot once its noise entry is in
  assign ms_ready = complete & !nt_rd_en & !nt_rd_pending;
  assign ms_bank = bank;
  assign ms_length = position;
  assign ms_enabled = enabled;
  assign ms_wset = wset;
  assign ms_tag = tag;
  assign ms_last_data = last_data;
  assign ms_has_data = has_data;
  assign ms_sigma2 = nt_rd_data[15:0];
  assign ms_inv_sigma2 = nt_rd_data[31:16];

  always_comb begin
    for (int k = 0; k < MAX_PILOTS; k++) begin
      ms_pilots[24*k +: 24] = pilot[k];
    end
  end

endmodule
