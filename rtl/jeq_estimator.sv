// Channel estimator

module jeq_estimator
  import jeq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  eq_clk,
  input  logic                  scan_en,

  // minislot hand-over
  input  logic                  ms_ready,
  input  logic [1:0]            ms_bank,
  input  logic [7:0]            ms_length,
  input  logic                  ms_enabled,
  input  logic [1:0]            ms_wset,
  input  logic [5:0]            ms_tag,
  input  logic [7:0]            ms_last_data,
  input  logic                  ms_has_data,
  input  logic [15:0]           ms_sigma2,
  input  logic [15:0]           ms_inv_sigma2,
  input  logic [24*PILOTS-1:0]  ms_pilots,
  output logic                  ms_take,
  output logic                  bank_release,
  output logic [1:0]            bank_release_id,

  // staging read
  output logic                  stage_rd_en,
  output logic [1:0]            stage_rd_bank,
  output logic [7:0]            stage_rd_addr,
  input  logic [24:0]           stage_rd_data,

  // ring access to the weight memories
  input  logic                  wmem_req,
  input  logic                  wmem_we,
  input  logic [2:0]            wmem_lane,
  input  logic [7:0]            wmem_addr,
  input  logic [127:0]          wmem_wdata,
  output logic                  wmem_done,
  output logic [127:0]          wmem_rdata,

  // estimate to the equalizer
  output logic                  est_valid,
  output logic [SUM_BITS-1:0]   est_h_i,
  output logic [SUM_BITS-1:0]   est_h_q,
  output logic [11:0]           est_y_i,
  output logic [11:0]           est_y_q,
  output logic [15:0]           est_sigma2,
  output logic [15:0]           est_inv_sigma2,
  output logic [6:0]            est_tag,
  output logic                  datapath_busy
);

  logic                     read_next;
  logic [7:0]               read_address_next;
  logic                     ring_next;
  logic                     tap_enabled;
  logic                     tap_first;
  logic                     tap_bypass;
  logic [1:0]               tap_set;
  logic [2:0]               tap_slot;
  logic                     lane_enable;
  logic [3:0]               pilot_phase;
  logic                     sum_close;
  logic                     sum_keep;
  logic [LANES-1:0]         sum_current;
  logic [LANES-1:0]         sum_following;
  logic                     side_last_data;
  logic [24:0]              side_element;
  logic [5:0]               side_tag;
  logic [15:0]              side_sigma2;
  logic [15:0]              side_inv_sigma2;
  logic [LANES-1:0][1:0][SUM_BITS-1:0] product_sum;
  logic [LANES-1:0][1:0][SUM_BITS-1:0] product_carry;
  logic [LANES-1:0][127:0]  ring_rdata;

  jeq_scheduler scheduler (
    .clk               (clk),
    .rst               (rst),
    .ms_ready          (ms_ready),
    .ms_bank           (ms_bank),
    .ms_length         (ms_length),
    .ms_enabled        (ms_enabled),
    .ms_wset           (ms_wset),
    .ms_tag            (ms_tag),
    .ms_last_data      (ms_last_data),
    .ms_sigma2         (ms_sigma2),
    .ms_inv_sigma2     (ms_inv_sigma2),
    .ms_take           (ms_take),
    .bank_release      (bank_release),
    .bank_release_id   (bank_release_id),
    .stage_rd_en       (stage_rd_en),
    .stage_rd_bank     (stage_rd_bank),
    .stage_rd_addr     (stage_rd_addr),
    .stage_rd_data     (stage_rd_data),
    .wmem_req          (wmem_req),
    .wmem_we           (wmem_we),
    .wmem_done         (wmem_done),
    .read_next         (read_next),
    .read_address_next (read_address_next),
    .ring_next         (ring_next),
    .tap_enabled       (tap_enabled),
    .tap_first         (tap_first),
    .tap_bypass        (tap_bypass),
    .tap_set           (tap_set),
    .tap_slot          (tap_slot),
    .lane_enable       (lane_enable),
    .pilot_phase       (pilot_phase),
    .sum_close         (sum_close),
    .sum_keep          (sum_keep),
    .sum_current       (sum_current),
    .sum_following     (sum_following),
    .side_last_data    (side_last_data),
    .side_element      (side_element),
    .side_tag          (side_tag),
    .side_sigma2       (side_sigma2),
    .side_inv_sigma2   (side_inv_sigma2),
    .datapath_busy     (datapath_busy)
  );

  for (genvar j = 0; j < LANES; j++) begin : lane
    logic [2*TAP_BITS-1:0] tap;

    jeq_weight_fetch #(
      .LANE (j)
    ) fetch (
      .clk               (clk),
      .rst               (rst),
      .scan_en           (scan_en),
      .read_next         (read_next),
      .read_address_next (read_address_next),
      .ring_next         (ring_next),
      .wmem_we           (wmem_we),
      .wmem_lane         (wmem_lane),
      .wmem_addr         (wmem_addr),
      .wmem_wdata        (wmem_wdata),
      .tap_enabled       (tap_enabled),
      .tap_first         (tap_first),
      .tap_bypass        (tap_bypass),
      .tap_set           (tap_set),
      .tap_slot          (tap_slot),
      .tap               (tap),
      .ring_rdata        (ring_rdata[j])
    );

    jeq_mac_lane #(
      .LANE (j)
    ) mac (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .enable      (lane_enable),
      .pilot_load  (ms_take),
      .pilots      (ms_pilots),
      .pilot_phase (pilot_phase),
      .tap         (tap),
      .product_sum   (product_sum[j]),
      .product_carry (product_carry[j])
    );
  end

  // only the lane that served the ring read drives its data
  always_comb begin
    wmem_rdata = '0;
    for (int j = 0; j < LANES; j++) begin
      wmem_rdata = wmem_rdata | ring_rdata[j];
    end
  end

  jeq_lane_sum lane_sum (
    .clk             (eq_clk),
    .rst             (rst),
    .product_sum     (product_sum),
    .product_carry   (product_carry),
    .sum_close       (sum_close),
    .sum_keep        (sum_keep),
    .sum_current     (sum_current),
    .sum_following   (sum_following),
    .side_last_data  (side_last_data),
    .side_element    (side_element),
    .side_tag        (side_tag),
    .side_sigma2     (side_sigma2),
    .side_inv_sigma2 (side_inv_sigma2),
    .est_valid       (est_valid),
    .est_h_i         (est_h_i),
    .est_h_q         (est_h_q),
    .est_y_i         (est_y_i),
    .est_y_q         (est_y_q),
    .est_sigma2      (est_sigma2),
    .est_inv_sigma2  (est_inv_sigma2),
    .est_tag         (est_tag)
  );

endmodule
