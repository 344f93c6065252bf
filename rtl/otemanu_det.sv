// ============================================================================
// otemanu_det.sv  Otemanu-DET detector top level
// ============================================================================

module otemanu_det (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        eq_valid,
  input  logic        eq_cfg,
  input  logic        eq_sof,
  input  logic        eq_eof,
  input  logic [27:0] eq_data,
  output logic        dec_valid,
  output logic [1:0]  dec_main,
  output logic [1:0]  dec_adj,
  output logic        dec_sof,
  output logic        dec_eof,
  output logic        cfg_busy,
  output logic        err_protocol,
  input  logic        scan_en,
  input  logic [17:0] scan_in,
  output logic [17:0] scan_out
);

  // Reset copies: north tiles, south tiles, port, ACS cluster, traceback
  logic [4:0]   reset_n;
  logic [1:0]   tile_reset_n;
  logic         port_ready;

  logic         sample_valid;
  logic         sample_sof;
  logic         sample_eof;
  logic         configuration_valid;
  logic [27:0]  word_data;

  logic         north_sample_valid        [7];
  logic         north_sample_sof          [7];
  logic [27:0]  north_sample_data         [7];
  logic         north_configuration_valid [7];
  logic [27:0]  north_configuration_data  [7];
  logic [7:0]   north_scan                [7];
  logic         north_return_valid;
  logic         south_sample_valid        [7];
  logic         south_sample_sof          [7];
  logic [27:0]  south_sample_data         [7];
  logic         south_configuration_valid [7];
  logic [27:0]  south_configuration_data  [7];
  logic [7:0]   south_scan                [7];
  logic         south_return_valid;
  logic [639:0] tile_metric;
  logic [31:0]  tile_adjacent;

  logic         metric_valid;
  logic         acs_valid;
  logic         acs_sof;
  logic         step_valid;
  logic         step_sof;
  logic         step_eof;
  logic [191:0] path_metric;
  logic [63:0]  decision_word;

  logic         search_request;
  logic         search_record;
  logic [1:0]   search_bank;
  logic         search_slot;
  logic [3:0]   best_state;
  logic         record_write;
  logic [1:0]   record_bank;
  logic         record_slot;

  logic [5:0]   reversal_address;
  logic         emit_valid;
  logic [1:0]   emit_main;
  logic [1:0]   emit_adjacent;
  logic         emit_sof;
  logic         emit_eof;

  // Chains are stitched after placement
  assign scan_out = 18'd0;

  // ==========================================================================
  // Reset tree
  // ==========================================================================

  reset_tree #(
    .COPIES (5)
  ) u_reset_tree (
    .clk        (clk),
    .rst_n      (rst_n),
    .reset_n    (reset_n),
    .port_ready (port_ready)
  );

  assign tile_reset_n = reset_n[1:0];

  // ==========================================================================
  // Sample port
  // ==========================================================================

  sample_port u_sample_port (
    .clk                 (clk),
    .reset_n             (reset_n[2]),
    .port_ready          (port_ready),
    .scan_en             (scan_en),
    .eq_valid            (eq_valid),
    .eq_cfg              (eq_cfg),
    .eq_sof              (eq_sof),
    .eq_eof              (eq_eof),
    .eq_data             (eq_data),
    .sample_valid        (sample_valid),
    .sample_sof          (sample_sof),
    .sample_eof          (sample_eof),
    .configuration_valid (configuration_valid),
    .word_data           (word_data),
    .err_protocol        (err_protocol)
  );

  // ==========================================================================
  // North row, tiles 0 to 7
  // ==========================================================================

  det_tile u_tile_0 (
    .clk           (clk),
    .rst_n         (tile_reset_n[0]),
    .scan_en       (scan_en),
    .tile_index    (4'd0),
    .smp_in_valid  (sample_valid),
    .smp_in_sof    (sample_sof),
    .smp_in_data   (word_data),
    .cfg_in_valid  (configuration_valid),
    .cfg_in_data   (word_data),
    .scan_in       (scan_in[7:0]),
    .smp_out_valid (north_sample_valid[0]),
    .smp_out_sof   (north_sample_sof[0]),
    .smp_out_data  (north_sample_data[0]),
    .cfg_out_valid (north_configuration_valid[0]),
    .cfg_out_data  (north_configuration_data[0]),
    .scan_out      (north_scan[0]),
    .bm_metric     (tile_metric[0 +: 40]),
    .bm_adj        (tile_adjacent[0 +: 2])
  );

  det_tile u_tile_1 (
    .clk           (clk),
    .rst_n         (tile_reset_n[0]),
    .scan_en       (scan_en),
    .tile_index    (4'd1),
    .smp_in_valid  (north_sample_valid[0]),
    .smp_in_sof    (north_sample_sof[0]),
    .smp_in_data   (north_sample_data[0]),
    .cfg_in_valid  (north_configuration_valid[0]),
    .cfg_in_data   (north_configuration_data[0]),
    .scan_in       (north_scan[0]),
    .smp_out_valid (north_sample_valid[1]),
    .smp_out_sof   (north_sample_sof[1]),
    .smp_out_data  (north_sample_data[1]),
    .cfg_out_valid (north_configuration_valid[1]),
    .cfg_out_data  (north_configuration_data[1]),
    .scan_out      (north_scan[1]),
    .bm_metric     (tile_metric[40 +: 40]),
    .bm_adj        (tile_adjacent[2 +: 2])
  );

  det_tile u_tile_2 (
    .clk           (clk),
    .rst_n         (tile_reset_n[0]),
    .scan_en       (scan_en),
    .tile_index    (4'd2),
    .smp_in_valid  (north_sample_valid[1]),
    .smp_in_sof    (north_sample_sof[1]),
    .smp_in_data   (north_sample_data[1]),
    .cfg_in_valid  (north_configuration_valid[1]),
    .cfg_in_data   (north_configuration_data[1]),
    .scan_in       (north_scan[1]),
    .smp_out_valid (north_sample_valid[2]),
    .smp_out_sof   (north_sample_sof[2]),
    .smp_out_data  (north_sample_data[2]),
    .cfg_out_valid (north_configuration_valid[2]),
    .cfg_out_data  (north_configuration_data[2]),
    .scan_out      (north_scan[2]),
    .bm_metric     (tile_metric[80 +: 40]),
    .bm_adj        (tile_adjacent[4 +: 2])
  );

  det_tile u_tile_3 (
    .clk           (clk),
    .rst_n         (tile_reset_n[0]),
    .scan_en       (scan_en),
    .tile_index    (4'd3),
    .smp_in_valid  (north_sample_valid[2]),
    .smp_in_sof    (north_sample_sof[2]),
    .smp_in_data   (north_sample_data[2]),
    .cfg_in_valid  (north_configuration_valid[2]),
    .cfg_in_data   (north_configuration_data[2]),
    .scan_in       (north_scan[2]),
    .smp_out_valid (north_sample_valid[3]),
    .smp_out_sof   (north_sample_sof[3]),
    .smp_out_data  (north_sample_data[3]),
    .cfg_out_valid (north_configuration_valid[3]),
    .cfg_out_data  (north_configuration_data[3]),
    .scan_out      (north_scan[3]),
    .bm_metric     (tile_metric[120 +: 40]),
    .bm_adj        (tile_adjacent[6 +: 2])
  );

  det_tile u_tile_4 (
    .clk           (clk),
    .rst_n         (tile_reset_n[0]),
    .scan_en       (scan_en),
    .tile_index    (4'd4),
    .smp_in_valid  (north_sample_valid[3]),
    .smp_in_sof    (north_sample_sof[3]),
    .smp_in_data   (north_sample_data[3]),
    .cfg_in_valid  (north_configuration_valid[3]),
    .cfg_in_data   (north_configuration_data[3]),
    .scan_in       (north_scan[3]),
    .smp_out_valid (north_sample_valid[4]),
    .smp_out_sof   (north_sample_sof[4]),
    .smp_out_data  (north_sample_data[4]),
    .cfg_out_valid (north_configuration_valid[4]),
    .cfg_out_data  (north_configuration_data[4]),
    .scan_out      (north_scan[4]),
    .bm_metric     (tile_metric[160 +: 40]),
    .bm_adj        (tile_adjacent[8 +: 2])
  );

  det_tile u_tile_5 (
    .clk           (clk),
    .rst_n         (tile_reset_n[0]),
    .scan_en       (scan_en),
    .tile_index    (4'd5),
    .smp_in_valid  (north_sample_valid[4]),
    .smp_in_sof    (north_sample_sof[4]),
    .smp_in_data   (north_sample_data[4]),
    .cfg_in_valid  (north_configuration_valid[4]),
    .cfg_in_data   (north_configuration_data[4]),
    .scan_in       (north_scan[4]),
    .smp_out_valid (north_sample_valid[5]),
    .smp_out_sof   (north_sample_sof[5]),
    .smp_out_data  (north_sample_data[5]),
    .cfg_out_valid (north_configuration_valid[5]),
    .cfg_out_data  (north_configuration_data[5]),
    .scan_out      (north_scan[5]),
    .bm_metric     (tile_metric[200 +: 40]),
    .bm_adj        (tile_adjacent[10 +: 2])
  );

  det_tile u_tile_6 (
    .clk           (clk),
    .rst_n         (tile_reset_n[0]),
    .scan_en       (scan_en),
    .tile_index    (4'd6),
    .smp_in_valid  (north_sample_valid[5]),
    .smp_in_sof    (north_sample_sof[5]),
    .smp_in_data   (north_sample_data[5]),
    .cfg_in_valid  (north_configuration_valid[5]),
    .cfg_in_data   (north_configuration_data[5]),
    .scan_in       (north_scan[5]),
    .smp_out_valid (north_sample_valid[6]),
    .smp_out_sof   (north_sample_sof[6]),
    .smp_out_data  (north_sample_data[6]),
    .cfg_out_valid (north_configuration_valid[6]),
    .cfg_out_data  (north_configuration_data[6]),
    .scan_out      (north_scan[6]),
    .bm_metric     (tile_metric[240 +: 40]),
    .bm_adj        (tile_adjacent[12 +: 2])
  );

  det_tile u_tile_7 (
    .clk           (clk),
    .rst_n         (tile_reset_n[0]),
    .scan_en       (scan_en),
    .tile_index    (4'd7),
    .smp_in_valid  (north_sample_valid[6]),
    .smp_in_sof    (north_sample_sof[6]),
    .smp_in_data   (north_sample_data[6]),
    .cfg_in_valid  (north_configuration_valid[6]),
    .cfg_in_data   (north_configuration_data[6]),
    .scan_in       (north_scan[6]),
    .smp_out_valid (),
    .smp_out_sof   (),
    .smp_out_data  (),
    .cfg_out_valid (north_return_valid),
    .cfg_out_data  (),
    .scan_out      (),
    .bm_metric     (tile_metric[280 +: 40]),
    .bm_adj        (tile_adjacent[14 +: 2])
  );

  // ==========================================================================
  // South row, tiles 8 to 15
  // ==========================================================================

  det_tile u_tile_8 (
    .clk           (clk),
    .rst_n         (tile_reset_n[1]),
    .scan_en       (scan_en),
    .tile_index    (4'd8),
    .smp_in_valid  (sample_valid),
    .smp_in_sof    (sample_sof),
    .smp_in_data   (word_data),
    .cfg_in_valid  (configuration_valid),
    .cfg_in_data   (word_data),
    .scan_in       (scan_in[15:8]),
    .smp_out_valid (south_sample_valid[0]),
    .smp_out_sof   (south_sample_sof[0]),
    .smp_out_data  (south_sample_data[0]),
    .cfg_out_valid (south_configuration_valid[0]),
    .cfg_out_data  (south_configuration_data[0]),
    .scan_out      (south_scan[0]),
    .bm_metric     (tile_metric[320 +: 40]),
    .bm_adj        (tile_adjacent[16 +: 2])
  );

  det_tile u_tile_9 (
    .clk           (clk),
    .rst_n         (tile_reset_n[1]),
    .scan_en       (scan_en),
    .tile_index    (4'd9),
    .smp_in_valid  (south_sample_valid[0]),
    .smp_in_sof    (south_sample_sof[0]),
    .smp_in_data   (south_sample_data[0]),
    .cfg_in_valid  (south_configuration_valid[0]),
    .cfg_in_data   (south_configuration_data[0]),
    .scan_in       (south_scan[0]),
    .smp_out_valid (south_sample_valid[1]),
    .smp_out_sof   (south_sample_sof[1]),
    .smp_out_data  (south_sample_data[1]),
    .cfg_out_valid (south_configuration_valid[1]),
    .cfg_out_data  (south_configuration_data[1]),
    .scan_out      (south_scan[1]),
    .bm_metric     (tile_metric[360 +: 40]),
    .bm_adj        (tile_adjacent[18 +: 2])
  );

  det_tile u_tile_10 (
    .clk           (clk),
    .rst_n         (tile_reset_n[1]),
    .scan_en       (scan_en),
    .tile_index    (4'd10),
    .smp_in_valid  (south_sample_valid[1]),
    .smp_in_sof    (south_sample_sof[1]),
    .smp_in_data   (south_sample_data[1]),
    .cfg_in_valid  (south_configuration_valid[1]),
    .cfg_in_data   (south_configuration_data[1]),
    .scan_in       (south_scan[1]),
    .smp_out_valid (south_sample_valid[2]),
    .smp_out_sof   (south_sample_sof[2]),
    .smp_out_data  (south_sample_data[2]),
    .cfg_out_valid (south_configuration_valid[2]),
    .cfg_out_data  (south_configuration_data[2]),
    .scan_out      (south_scan[2]),
    .bm_metric     (tile_metric[400 +: 40]),
    .bm_adj        (tile_adjacent[20 +: 2])
  );

  det_tile u_tile_11 (
    .clk           (clk),
    .rst_n         (tile_reset_n[1]),
    .scan_en       (scan_en),
    .tile_index    (4'd11),
    .smp_in_valid  (south_sample_valid[2]),
    .smp_in_sof    (south_sample_sof[2]),
    .smp_in_data   (south_sample_data[2]),
    .cfg_in_valid  (south_configuration_valid[2]),
    .cfg_in_data   (south_configuration_data[2]),
    .scan_in       (south_scan[2]),
    .smp_out_valid (south_sample_valid[3]),
    .smp_out_sof   (south_sample_sof[3]),
    .smp_out_data  (south_sample_data[3]),
    .cfg_out_valid (south_configuration_valid[3]),
    .cfg_out_data  (south_configuration_data[3]),
    .scan_out      (south_scan[3]),
    .bm_metric     (tile_metric[440 +: 40]),
    .bm_adj        (tile_adjacent[22 +: 2])
  );

  det_tile u_tile_12 (
    .clk           (clk),
    .rst_n         (tile_reset_n[1]),
    .scan_en       (scan_en),
    .tile_index    (4'd12),
    .smp_in_valid  (south_sample_valid[3]),
    .smp_in_sof    (south_sample_sof[3]),
    .smp_in_data   (south_sample_data[3]),
    .cfg_in_valid  (south_configuration_valid[3]),
    .cfg_in_data   (south_configuration_data[3]),
    .scan_in       (south_scan[3]),
    .smp_out_valid (south_sample_valid[4]),
    .smp_out_sof   (south_sample_sof[4]),
    .smp_out_data  (south_sample_data[4]),
    .cfg_out_valid (south_configuration_valid[4]),
    .cfg_out_data  (south_configuration_data[4]),
    .scan_out      (south_scan[4]),
    .bm_metric     (tile_metric[480 +: 40]),
    .bm_adj        (tile_adjacent[24 +: 2])
  );

  det_tile u_tile_13 (
    .clk           (clk),
    .rst_n         (tile_reset_n[1]),
    .scan_en       (scan_en),
    .tile_index    (4'd13),
    .smp_in_valid  (south_sample_valid[4]),
    .smp_in_sof    (south_sample_sof[4]),
    .smp_in_data   (south_sample_data[4]),
    .cfg_in_valid  (south_configuration_valid[4]),
    .cfg_in_data   (south_configuration_data[4]),
    .scan_in       (south_scan[4]),
    .smp_out_valid (south_sample_valid[5]),
    .smp_out_sof   (south_sample_sof[5]),
    .smp_out_data  (south_sample_data[5]),
    .cfg_out_valid (south_configuration_valid[5]),
    .cfg_out_data  (south_configuration_data[5]),
    .scan_out      (south_scan[5]),
    .bm_metric     (tile_metric[520 +: 40]),
    .bm_adj        (tile_adjacent[26 +: 2])
  );

  det_tile u_tile_14 (
    .clk           (clk),
    .rst_n         (tile_reset_n[1]),
    .scan_en       (scan_en),
    .tile_index    (4'd14),
    .smp_in_valid  (south_sample_valid[5]),
    .smp_in_sof    (south_sample_sof[5]),
    .smp_in_data   (south_sample_data[5]),
    .cfg_in_valid  (south_configuration_valid[5]),
    .cfg_in_data   (south_configuration_data[5]),
    .scan_in       (south_scan[5]),
    .smp_out_valid (south_sample_valid[6]),
    .smp_out_sof   (south_sample_sof[6]),
    .smp_out_data  (south_sample_data[6]),
    .cfg_out_valid (south_configuration_valid[6]),
    .cfg_out_data  (south_configuration_data[6]),
    .scan_out      (south_scan[6]),
    .bm_metric     (tile_metric[560 +: 40]),
    .bm_adj        (tile_adjacent[28 +: 2])
  );

  det_tile u_tile_15 (
    .clk           (clk),
    .rst_n         (tile_reset_n[1]),
    .scan_en       (scan_en),
    .tile_index    (4'd15),
    .smp_in_valid  (south_sample_valid[6]),
    .smp_in_sof    (south_sample_sof[6]),
    .smp_in_data   (south_sample_data[6]),
    .cfg_in_valid  (south_configuration_valid[6]),
    .cfg_in_data   (south_configuration_data[6]),
    .scan_in       (south_scan[6]),
    .smp_out_valid (),
    .smp_out_sof   (),
    .smp_out_data  (),
    .cfg_out_valid (south_return_valid),
    .cfg_out_data  (),
    .scan_out      (),
    .bm_metric     (tile_metric[600 +: 40]),
    .bm_adj        (tile_adjacent[30 +: 2])
  );

  // ==========================================================================
  // Configuration ring return
  // ==========================================================================

  config_ring u_config_ring (
    .clk                 (clk),
    .reset_n             (reset_n[2]),
    .configuration_valid (configuration_valid),
    .return_north        (north_return_valid),
    .return_south        (south_return_valid),
    .cfg_busy            (cfg_busy)
  );

  // ==========================================================================
  // Sample markers
  // ==========================================================================

  marker_pipeline u_marker_pipeline (
    .clk          (clk),
    .reset_n      (reset_n[3]),
    .sample_valid (sample_valid),
    .sample_sof   (sample_sof),
    .sample_eof   (sample_eof),
    .metric_valid (metric_valid),
    .acs_valid    (acs_valid),
    .acs_sof      (acs_sof),
    .step_valid   (step_valid),
    .step_sof     (step_sof),
    .step_eof     (step_eof)
  );

  // ==========================================================================
  // Add-compare-select
  // ==========================================================================

  acs_array u_acs_array (
    .clk           (clk),
    .reset_n       (reset_n[3]),
    .scan_en       (scan_en),
    .metric_valid  (metric_valid),
    .acs_valid     (acs_valid),
    .acs_sof       (acs_sof),
    .tile_metric   (tile_metric),
    .tile_adjacent (tile_adjacent),
    .path_metric   (path_metric),
    .decision_word (decision_word)
  );

  best_state_search u_best_state_search (
    .clk            (clk),
    .reset_n        (reset_n[3]),
    .scan_en        (scan_en),
    .path_metric    (path_metric),
    .request        (search_request),
    .request_record (search_record),
    .request_bank   (search_bank),
    .request_slot   (search_slot),
    .best_state     (best_state),
    .record_write   (record_write),
    .record_bank    (record_bank),
    .record_slot    (record_slot)
  );

  // ==========================================================================
  // Traceback and output
  // ==========================================================================

  traceback u_traceback (
    .clk              (clk),
    .reset_n          (reset_n[4]),
    .scan_en          (scan_en),
    .step_valid       (step_valid),
    .step_sof         (step_sof),
    .step_eof         (step_eof),
    .decision_word    (decision_word),
    .search_request   (search_request),
    .search_record    (search_record),
    .search_bank      (search_bank),
    .search_slot      (search_slot),
    .best_state       (best_state),
    .record_write     (record_write),
    .record_bank      (record_bank),
    .record_slot      (record_slot),
    .reversal_address (reversal_address),
    .emit_valid       (emit_valid),
    .emit_main        (emit_main),
    .emit_adjacent    (emit_adjacent),
    .emit_sof         (emit_sof),
    .emit_eof         (emit_eof)
  );

  reversal_buffer u_reversal_buffer (
    .clk            (clk),
    .reset_n        (reset_n[4]),
    .scan_en        (scan_en),
    .address        (reversal_address),
    .entry_valid    (emit_valid),
    .entry_main     (emit_main),
    .entry_adjacent (emit_adjacent),
    .entry_sof      (emit_sof),
    .entry_eof      (emit_eof),
    .dec_valid      (dec_valid),
    .dec_main       (dec_main),
    .dec_adj        (dec_adj),
    .dec_sof        (dec_sof),
    .dec_eof        (dec_eof)
  );

endmodule
