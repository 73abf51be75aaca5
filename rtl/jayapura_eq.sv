// Jayapura-EQ top level

module jayapura_eq (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_pilot,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic [1:0]  in_channel,
  input  logic [7:0]  in_minislot,
  input  logic [1:0]  in_wset,

  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic [11:0] out_scale,
  output logic [6:0]  out_tag,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  input  logic        scan_en,
  input  logic        test_mode,
  // Scan chains are stitched by the flow after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // Resets
  logic rst;
  logic ring_rst;

  jeq_reset_sync core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_out   (rst)
  );

  jeq_reset_sync ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out   (ring_rst)
  );

  // Clock gates
  logic capture_enable;
  logic capture_clk;
  logic datapath_busy;
  logic equalizer_busy;
  logic eq_clk;
  logic node_enable;
  logic node_clk;

  jeq_clock_gate capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .rst         (rst),
    .gated_clk   (capture_clk)
  );

  jeq_clock_gate equalizer_gate (
    .clk         (clk),
    .enable      (datapath_busy | equalizer_busy),
    .test_enable (scan_en),
    .rst         (rst),
    .gated_clk   (eq_clk)
  );

  jeq_clock_gate node_gate (
    .clk         (ring_clk),
    .enable      (node_enable),
    .test_enable (scan_en),
    .rst         (ring_rst),
    .gated_clk   (node_clk)
  );

  // Minislot hand-over
  logic         ms_ready;
  logic [1:0]   ms_bank;
  logic [7:0]   ms_length;
  logic         ms_enabled;
  logic [1:0]   ms_wset;
  logic [5:0]   ms_tag;
  logic [7:0]   ms_last_data;
  logic         ms_has_data;
  logic [15:0]  ms_sigma2;
  logic [15:0]  ms_inv_sigma2;
  logic [287:0] ms_pilots;
  logic         ms_take;
  logic         bank_release;
  logic [1:0]   bank_release_id;
  logic         stage_rd_en;
  logic [1:0]   stage_rd_bank;
  logic [7:0]   stage_rd_addr;
  logic [24:0]  stage_rd_data;
  logic [3:0]   set_in_use;

  // Status events
  logic        event_minislot;
  logic        event_framing;
  logic        event_overrun;
  logic        event_pilot_overflow;
  logic        event_disabled;
  logic        event_refused;
  logic [12:0] refused_info;

  // Noise table ports
  logic        nt_rd_en;
  logic [1:0]  nt_rd_channel;
  logic [7:0]  nt_rd_addr;
  logic [31:0] nt_rd_data;
  logic        nt_rd_pending;
  logic        nmem_req;
  logic        nmem_we;
  logic [1:0]  nmem_channel;
  logic [7:0]  nmem_addr;
  logic [31:0] nmem_wdata;
  logic        nmem_done;
  logic [31:0] nmem_rdata;

  // Weight memory ring port
  logic         wmem_req;
  logic         wmem_we;
  logic [2:0]   wmem_lane;
  logic [7:0]   wmem_addr;
  logic [127:0] wmem_wdata;
  logic         wmem_done;
  logic [127:0] wmem_rdata;

  // Core registers
  logic [3:0]  wset_enable;
  logic        reg_write;
  logic [7:0]  reg_address;
  logic [4:0]  reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_read_ok;
  logic        reg_write_ok;

  // Bridge between ring and core domains
  logic         bridge_req;
  logic         bridge_write;
  logic [1:0]   bridge_target;
  logic [2:0]   bridge_index;
  logic [7:0]   bridge_address;
  logic [127:0] bridge_wdata;
  logic         bridge_ack;
  logic [2:0]   bridge_status;
  logic [127:0] bridge_rdata;

  // Estimates to the equalizer
  logic        est_valid;
  logic [26:0] est_h_i;
  logic [26:0] est_h_q;
  logic [11:0] est_y_i;
  logic [11:0] est_y_q;
  logic [15:0] est_sigma2;
  logic [15:0] est_inv_sigma2;
  logic [6:0]  est_tag;

  // Equalizer results to the output stage
  logic        eq_valid;
  logic [15:0] eq_i;
  logic [15:0] eq_q;
  logic [11:0] eq_scale;
  logic [6:0]  eq_tag;

  jeq_input_stage input_stage (
    .clk                  (clk),
    .rst                  (rst),
    .capture_clk          (capture_clk),
    .capture_enable       (capture_enable),
    .in_valid             (in_valid),
    .in_first             (in_first),
    .in_last              (in_last),
    .in_pilot             (in_pilot),
    .in_i                 (in_i),
    .in_q                 (in_q),
    .in_channel           (in_channel),
    .in_minislot          (in_minislot),
    .in_wset              (in_wset),
    .wset_enable          (wset_enable),
    .nt_rd_en             (nt_rd_en),
    .nt_rd_channel        (nt_rd_channel),
    .nt_rd_addr           (nt_rd_addr),
    .nt_rd_data           (nt_rd_data),
    .nt_rd_pending        (nt_rd_pending),
    .ms_ready             (ms_ready),
    .ms_bank              (ms_bank),
    .ms_length            (ms_length),
    .ms_enabled           (ms_enabled),
    .ms_wset              (ms_wset),
    .ms_tag               (ms_tag),
    .ms_last_data         (ms_last_data),
    .ms_has_data          (ms_has_data),
    .ms_sigma2            (ms_sigma2),
    .ms_inv_sigma2        (ms_inv_sigma2),
    .ms_pilots            (ms_pilots),
    .ms_take              (ms_take),
    .bank_release         (bank_release),
    .bank_release_id      (bank_release_id),
    .stage_rd_en          (stage_rd_en),
    .stage_rd_bank        (stage_rd_bank),
    .stage_rd_addr        (stage_rd_addr),
    .stage_rd_data        (stage_rd_data),
    .set_in_use           (set_in_use),
    .event_minislot       (event_minislot),
    .event_framing        (event_framing),
    .event_overrun        (event_overrun),
    .event_pilot_overflow (event_pilot_overflow),
    .event_disabled       (event_disabled)
  );

  jeq_estimator estimator (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .eq_clk          (eq_clk),
    .ms_ready        (ms_ready),
    .ms_bank         (ms_bank),
    .ms_length       (ms_length),
    .ms_enabled      (ms_enabled),
    .ms_wset         (ms_wset),
    .ms_tag          (ms_tag),
    .ms_last_data    (ms_last_data),
    .ms_has_data     (ms_has_data),
    .ms_sigma2       (ms_sigma2),
    .ms_inv_sigma2   (ms_inv_sigma2),
    .ms_pilots       (ms_pilots),
    .ms_take         (ms_take),
    .bank_release    (bank_release),
    .bank_release_id (bank_release_id),
    .stage_rd_en     (stage_rd_en),
    .stage_rd_bank   (stage_rd_bank),
    .stage_rd_addr   (stage_rd_addr),
    .stage_rd_data   (stage_rd_data),
    .wmem_req        (wmem_req),
    .wmem_we         (wmem_we),
    .wmem_lane       (wmem_lane),
    .wmem_addr       (wmem_addr),
    .wmem_wdata      (wmem_wdata),
    .wmem_done       (wmem_done),
    .wmem_rdata      (wmem_rdata),
    .est_valid       (est_valid),
    .est_h_i         (est_h_i),
    .est_h_q         (est_h_q),
    .est_y_i         (est_y_i),
    .est_y_q         (est_y_q),
    .est_sigma2      (est_sigma2),
    .est_inv_sigma2  (est_inv_sigma2),
    .est_tag         (est_tag),
    .datapath_busy   (datapath_busy)
  );

  jeq_equalizer equalizer (
    .clk            (eq_clk),
    .rst            (rst),
    .est_valid      (est_valid),
    .est_h_i        (est_h_i),
    .est_h_q        (est_h_q),
    .est_y_i        (est_y_i),
    .est_y_q        (est_y_q),
    .est_sigma2     (est_sigma2),
    .est_inv_sigma2 (est_inv_sigma2),
    .est_tag        (est_tag),
    .eq_valid       (eq_valid),
    .eq_i           (eq_i),
    .eq_q           (eq_q),
    .eq_scale       (eq_scale),
    .eq_tag         (eq_tag),
    .eq_busy        (equalizer_busy)
  );

  jeq_output_stage output_stage (
    .clk       (clk),
    .rst       (rst),
    .eq_valid  (eq_valid),
    .eq_i      (eq_i),
    .eq_q      (eq_q),
    .eq_scale  (eq_scale),
    .eq_tag    (eq_tag),
    .out_valid (out_valid),
    .out_i     (out_i),
    .out_q     (out_q),
    .out_scale (out_scale),
    .out_tag   (out_tag)
  );

  jeq_noise_tables noise_tables (
    .clk           (clk),
    .rst           (rst),
    .nt_rd_en      (nt_rd_en),
    .nt_rd_channel (nt_rd_channel),
    .nt_rd_addr    (nt_rd_addr),
    .nt_rd_data    (nt_rd_data),
    .nt_rd_pending (nt_rd_pending),
    .nmem_req      (nmem_req),
    .nmem_we       (nmem_we),
    .nmem_channel  (nmem_channel),
    .nmem_addr     (nmem_addr),
    .nmem_wdata    (nmem_wdata),
    .nmem_done     (nmem_done),
    .nmem_rdata    (nmem_rdata)
  );

  // ID bits 15:8 from the revision cells
  logic [7:0] revision;

  jeq_revision revision_cells (
    .revision (revision)
  );

  jeq_core_regs core_regs (
    .clk                  (clk),
    .rst                  (rst),
    .reg_write            (reg_write),
    .reg_address          (reg_address),
    .reg_wdata            (reg_wdata),
    .reg_rdata            (reg_rdata),
    .reg_read_ok          (reg_read_ok),
    .reg_write_ok         (reg_write_ok),
    .event_minislot       (event_minislot),
    .event_framing        (event_framing),
    .event_overrun        (event_overrun),
    .event_pilot_overflow (event_pilot_overflow),
    .event_disabled       (event_disabled),
    .event_refused        (event_refused),
    .refused_info         (refused_info),
    .revision             (revision),
    .wset_enable          (wset_enable)
  );

  jeq_bridge_core bridge_core (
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

  jeq_ring_node ring_node (
    .ring_clk       (ring_clk),
    .node_clk       (node_clk),
    .rst            (ring_rst),
    .core_reset     (rst),
    .node_enable    (node_enable),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .bridge_req     (bridge_req),
    .bridge_write   (bridge_write),
    .bridge_target  (bridge_target),
    .bridge_index   (bridge_index),
    .bridge_address (bridge_address),
    .bridge_wdata   (bridge_wdata),
    .bridge_ack     (bridge_ack),
    .bridge_status  (bridge_status),
    .bridge_rdata   (bridge_rdata)
  );

  // Scan chains replace this tie
  assign scan_out = '0;

endmodule
