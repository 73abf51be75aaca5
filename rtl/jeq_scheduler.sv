// Estimate scheduler

module jeq_scheduler
  import jeq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // minislot hand-over
  input  logic                 ms_ready,
  input  logic [1:0]           ms_bank,
  input  logic [7:0]           ms_length,
  input  logic                 ms_enabled,
  input  logic [1:0]           ms_wset,
  input  logic [5:0]           ms_tag,
  input  logic [7:0]           ms_last_data,
  input  logic [15:0]          ms_sigma2,
  input  logic [15:0]          ms_inv_sigma2,
  output logic                 ms_take,
  output logic                 bank_release,
  output logic [1:0]           bank_release_id,

  // staging read
  output logic                 stage_rd_en,
  output logic [1:0]           stage_rd_bank,
  output logic [7:0]           stage_rd_addr,
  input  logic [24:0]          stage_rd_data,

  // ring access to the weight memories
  input  logic                 wmem_req,
  input  logic                 wmem_we,
  output logic                 wmem_done,

  // weight fetch, memory access of the next cycle
  output logic                 read_next,
  output logic [7:0]           read_address_next,
  output logic                 ring_next,

  // weight fetch, tap select of this cycle
  output logic                 tap_enabled,
  output logic                 tap_first,
  output logic                 tap_bypass,
  output logic [1:0]           tap_set,
  output logic [2:0]           tap_slot,

  // MAC lanes
  output logic                 lane_enable,
  output logic [3:0]           pilot_phase,

  // lane sum
  output logic                 sum_close,
  output logic                 sum_keep,
  output logic [LANES-1:0]     sum_current,
  output logic [LANES-1:0]     sum_following,
  output logic                 side_last_data,
  output logic [24:0]          side_element,
  output logic [5:0]           side_tag,
  output logic [15:0]          side_sigma2,
  output logic [15:0]          side_inv_sigma2,
  output logic                 datapath_busy
);

  function automatic int common_divisor(int a, int b);
    int x;
    int y;
    int r;
    x = a;
    y = b;
    while (y != 0) begin
      r = x % y;
      x = y;
      y = r;
    end
    return x;
  endfunction

  // lane pilot registers cycle through PILOT_PHASES entries
  localparam int PILOT_PHASES = PILOTS / common_divisor(PILOTS, LANES);

  // tap-cycle state
  logic        active;
  logic        free;
  logic [10:0] remaining;
  logic [3:0]  phase;
  logic [5:0]  word;
  logic [7:0]  position;
  logic [1:0]  bank;
  logic [7:0]  last_data;
  logic [5:0]  tag;
  logic [15:0] sigma2;
  logic [15:0] inv_sigma2;

  logic        close;
  logic        last_cycle;
  logic        advance;
  logic [LANES-1:0] mask;

  logic        next_active;
  logic [10:0] next_remaining;
  logic [3:0]  next_phase;
  logic [3:0]  next_pilot_phase;
  logic [2:0]  next_slot;
  logic [5:0]  next_word;
  logic [7:0]  next_position;
  logic        next_close;

  // decode this tap cycle
  assign close = active & (phase >= 4'(PILOTS - LANES));
  assign last_cycle = active & (remaining <= 11'(LANES));
  assign advance = active & ~last_cycle;

  // Start the next minislot on the edge that ends the last tap cycle, so
  // back-to-back minislots run without an idle cycle.
  assign ms_take = ms_ready & free;

  // split the lanes at the estimate boundary
  for (genvar j = 0; j < LANES; j++) begin : split
    assign mask[j] = ~close | (phase < 4'(PILOTS - j));
  end

  // step to the next tap cycle
  always_comb begin
    next_active = ms_take | advance;
    if (ms_take) begin
      next_remaining = 11'(ms_length) * 11'(PILOTS);
      next_phase = '0;
      next_pilot_phase = '0;
      next_slot = '0;
      next_word = '0;
      next_position = '0;
    end else begin
      next_remaining = remaining - 11'(LANES);
      next_phase = (phase >= 4'(PILOTS - LANES)) ? phase - 4'(PILOTS - LANES) : phase + 4'(LANES);
      next_pilot_phase = (pilot_phase == 4'(PILOT_PHASES - 1)) ? '0 : pilot_phase + 4'd1;
      next_slot = (tap_slot == 3'(TAPS_PER_WORD - 1)) ? '0 : tap_slot + 3'd1;
      next_word = (tap_slot == 3'(TAPS_PER_WORD - 1)) ? word + 6'd1 : word;
      next_position = position + 8'(close);
    end
    next_close = next_phase >= 4'(PILOTS - LANES);
  end

  // register whether this cycle can take a minislot
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      free <= 1'b1;
    end else begin
      active <= next_active;
      free <= ~next_active | (next_remaining <= 11'(LANES));
    end
  end

  always_ff @(posedge clk) begin
    if (next_active) begin
      remaining <= next_remaining;
      phase <= next_phase;
      pilot_phase <= next_pilot_phase;
      tap_slot <= next_slot;
      word <= next_word;
      position <= next_position;
    end
  end

  // take the minislot context
  always_ff @(posedge clk) begin
    if (ms_take) begin
      bank <= ms_bank;
      tap_set <= ms_wset;
      tap_enabled <= ms_enabled;
      last_data <= ms_last_data;
      tag <= ms_tag;
      sigma2 <= ms_sigma2;
      inv_sigma2 <= ms_inv_sigma2;
    end
  end

  // select the first taps from the set registers, the third from the read data
  always_ff @(posedge clk) begin
    tap_first <= ms_take | (advance & (word == '0) & (tap_slot == 3'd0));
    tap_bypass <= advance & (word == '0) & (tap_slot == 3'd1);
  end

  // Read word 0 in the first tap cycle. Word w follows in tap cycle 6w-3,
  // so that the tap register loads it at the end of tap cycle 6w-1.
  always_comb begin
    if (ms_take) begin
      read_next = ms_enabled & (11'(ms_length) * 11'(PILOTS) > 11'(2 * LANES));
      read_address_next = {ms_wset, 6'd0};
    end else begin
      read_next = advance & tap_enabled & (tap_slot == 3'd2) & (remaining > 11'(4 * LANES));
      read_address_next = {tap_set, word + 6'd1};
    end
  end

  // read each position in the cycle that closes its estimate
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_rd_en <= 1'b0;
    end else begin
      stage_rd_en <= next_active & next_close;
    end
  end

  always_ff @(posedge clk) begin
    stage_rd_addr <= next_position;
  end

  assign stage_rd_bank = bank;

  // release the bank after its last staging read
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_release <= 1'b0;
    end else begin
      bank_release <= last_cycle;
    end
  end

  always_ff @(posedge clk) begin
    bank_release_id <= bank;
  end

  // ring access in a cycle without a datapath read
  logic ring_active;
  logic ring_served;
  logic ring_access;
  logic ring_write;
  logic ring_read_wait;
  logic ring_read_done;

  assign ring_next = wmem_req & ~ring_active & ~ring_served & ~read_next;

  always_ff @(posedge clk) begin
    if (ring_next) begin
      ring_write <= wmem_we;
    end
  end

  // A write reports done in its own memory cycle, so a core reset that starts
  // in that cycle cannot separate the write from its acknowledge. Read data is
  // returned with wmem_done two cycles after the memory access.
  assign wmem_done = (ring_access & ring_write) | ring_read_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_active <= 1'b0;
      ring_served <= 1'b0;
      ring_access <= 1'b0;
      ring_read_wait <= 1'b0;
      ring_read_done <= 1'b0;
    end else begin
      ring_access <= ring_next;
      ring_read_wait <= ring_access & ~ring_write;
      ring_read_done <= ring_read_wait;
      if (ring_next) begin
        ring_active <= 1'b1;
      end else if (wmem_done) begin
        ring_active <= 1'b0;
      end
      if (wmem_done) begin
        ring_served <= 1'b1;
      end else if (~wmem_req) begin
        ring_served <= 1'b0;
      end
    end
  end

  // lane sum control, two cycles behind the tap cycle
  logic                  product_pending;
  logic [1:0]            close_delay;
  logic [1:0]            keep_delay;
  logic [2:0]            last_data_delay;
  logic [1:0][LANES-1:0] current_delay;
  logic [1:0][LANES-1:0] following_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_pending <= 1'b0;
      close_delay <= '0;
      keep_delay <= '0;
    end else begin
      product_pending <= active;
      close_delay <= {close_delay[0], close};
      keep_delay <= {keep_delay[0], active & ~close};
    end
  end

  always_ff @(posedge clk) begin
    last_data_delay <= {last_data_delay[1:0], position == last_data};
    current_delay <= {current_delay[0], mask};
    following_delay <= {following_delay[0], ~mask & {LANES{close & ~last_cycle}}};
  end

  assign sum_close = close_delay[1];
  assign sum_keep = keep_delay[1];
  assign sum_current = current_delay[1];
  assign sum_following = following_delay[1];
  assign side_last_data = last_data_delay[2];

  // minislot context, three cycles behind the tap cycle
  logic [2:0][37:0] context_delay;

  always_ff @(posedge clk) begin
    context_delay[0] <= {tag, sigma2, inv_sigma2};
    context_delay[1] <= context_delay[0];
    context_delay[2] <= context_delay[1];
  end

  assign side_tag = context_delay[2][37:32];
  assign side_sigma2 = context_delay[2][31:16];
  assign side_inv_sigma2 = context_delay[2][15:0];

  // hold the staging data one cycle
  always_ff @(posedge clk) begin
    side_element <= stage_rd_data;
  end

  // open the lane gates from the pilot copy to the product register
  assign lane_enable = ms_ready | active | product_pending;

  // Keep the lane sum and equalizer clocked for 15 cycles after a tap cycle,
  // which covers the lane sum and the equalizer's 11 cycles after est_valid.
  logic [3:0] busy_count;
  logic [3:0] next_busy_count;

  assign next_busy_count = active ? 4'd15 : busy_count - 4'(busy_count != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_count <= '0;
      datapath_busy <= 1'b0;
    end else begin
      busy_count <= next_busy_count;
      datapath_busy <= next_active | (next_busy_count != '0);
    end
  end

endmodule
