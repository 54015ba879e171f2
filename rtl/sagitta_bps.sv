// SAGITTA-BPS top: input stage, row of tiles, unwrapper, LLR unit and configuration ring
module sagitta_bps
  import bps_pkg::*;
(
  // Main clock and reset
  input  logic                        clk,
  input  logic                        rst_n,

  // Samples from the equalizer
  input  logic                        in_valid,
  input  logic [BLOCK_BITS-1:0]       in_data,

  // LLRs to the decoder
  output logic                        out_valid,
  output logic [LLR_BLOCK_BITS-1:0]   out_llr,

  // Configuration ring
  input  logic                        ring_clk,
  input  logic                        ring_rst_n,
  input  logic                        ring_in_valid,
  input  logic [RING_BITS-1:0]        ring_in_data,
  output logic                        ring_out_valid,
  output logic [RING_BITS-1:0]        ring_out_data,

  // Scan
  input  logic                        scan_en,
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  output logic [SCAN_CHAINS-1:0]      scan_out,
  input  logic                        scan_ring_in,
  output logic                        scan_ring_out
);

  // Sample feed, reset wave and chain along the row, index k entering tile k. The tile's own
  // valid comes with its select register, so best_valid[k] leaves tile k.
  logic                              feed_valid        [PHASES+1];
  logic [BLOCK_BITS-1:0]             feed_data         [PHASES+1];
  logic                              rst_wave          [PHASES+1];
  logic                              best_valid        [PHASES];
  logic [LANES*METRIC_BITS-1:0]      best_metric       [PHASES+1];
  logic [LANES*METRIC_BITS-1:0]      second_metric     [PHASES+1];
  logic [LANES*PHASE_BITS-1:0]       best_phase        [PHASES+1];
  logic [BLOCK_BITS-1:0]             best_symbol       [PHASES+1];
  logic [SCAN_CHAINS-1:0]            scan_chain        [PHASES+1];

  logic                              east_rst;

  logic                              unwrap_valid;
  logic [LANES*METRIC_BITS-1:0]      unwrap_best_metric;
  logic [LANES*METRIC_BITS-1:0]      unwrap_second_metric;
  logic [LANES*2-1:0]                unwrap_quadrant;
  logic [BLOCK_BITS-1:0]             unwrap_best_symbol;
  logic [STATUS_COUNT_BITS-1:0]      slip_count;
  logic [STATUS_COUNT_BITS-1:0]      saturation_count;

  logic [WEIGHTS*WEIGHT_BITS-1:0]    weights;
  logic [SHIFT_BITS-1:0]             gap_shift;
  logic                              unwrap_enable;

  logic                              ring_rst;
  logic                              ring_reset_cut;
  logic                              commit_request;
  logic                              commit_ack;
  logic [WEIGHTS*WEIGHT_BITS-1:0]    transfer_weights;
  logic [SHIFT_BITS-1:0]             transfer_gap_shift;
  logic                              transfer_unwrap_enable;
  logic                              snapshot_request;
  logic                              snapshot_ack;
  logic [STATUS_COUNT_BITS-1:0]      status_slip_count;
  logic [STATUS_COUNT_BITS-1:0]      status_saturation_count;
  logic                              status_main_cut;

  // West end
  bps_input_stage u_input (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .feed_valid (feed_valid[0]),
    .feed_data  (feed_data[0]),
    .rst_wave   (rst_wave[0])
  );

  // Tile 0 sees no upstream candidate, so its chain carries a metric that no window reaches
  assign best_metric[0] = {LANES{METRIC_NONE}};
  assign second_metric[0] = {LANES{METRIC_NONE}};
  assign best_phase[0] = '0;
  assign best_symbol[0] = '0;
  assign scan_chain[0] = scan_in;

  // Row of tiles
  for (genvar k = 0; k < PHASES; k++) begin : g_tile
    bps_tile u_tile (
      .clk               (clk),
      .scan_en           (scan_en),
      .phase_index       (PHASE_BITS'(k)),
      .feed_valid_in     (feed_valid[k]),
      .feed_data_in      (feed_data[k]),
      .rst_in            (rst_wave[k]),
      .best_metric_in    (best_metric[k]),
      .second_metric_in  (second_metric[k]),
      .best_phase_in     (best_phase[k]),
      .best_symbol_in    (best_symbol[k]),
      .scan_in           (scan_chain[k]),
      .feed_valid_out    (feed_valid[k+1]),
      .feed_data_out     (feed_data[k+1]),
      .rst_out           (rst_wave[k+1]),
      .best_valid_out    (best_valid[k]),
      .best_metric_out   (best_metric[k+1]),
      .second_metric_out (second_metric[k+1]),
      .best_phase_out    (best_phase[k+1]),
      .best_symbol_out   (best_symbol[k+1]),
      .scan_out          (scan_chain[k+1])
    );
  end

  assign scan_out = scan_chain[PHASES];

  // East end
  always_ff @(posedge clk) begin
    east_rst <= rst_wave[PHASES];
  end

  bps_unwrap u_unwrap (
    .clk               (clk),
    .rst               (east_rst),
    .scan_en           (scan_en),
    .enable            (unwrap_enable),
    .in_valid          (best_valid[PHASES-1]),
    .in_best_metric    (best_metric[PHASES]),
    .in_second_metric  (second_metric[PHASES]),
    .in_best_phase     (best_phase[PHASES]),
    .in_best_symbol    (best_symbol[PHASES]),
    .out_valid         (unwrap_valid),
    .out_best_metric   (unwrap_best_metric),
    .out_second_metric (unwrap_second_metric),
    .out_quadrant      (unwrap_quadrant),
    .out_best_symbol   (unwrap_best_symbol),
    .slip_count        (slip_count)
  );

  bps_llr u_llr (
    .clk              (clk),
    .rst              (east_rst),
    .scan_en          (scan_en),
    .weights          (weights),
    .gap_shift        (gap_shift),
    .in_valid         (unwrap_valid),
    .in_best_metric   (unwrap_best_metric),
    .in_second_metric (unwrap_second_metric),
    .in_quadrant      (unwrap_quadrant),
    .in_best_symbol   (unwrap_best_symbol),
    .out_valid        (out_valid),
    .out_llr          (out_llr),
    .saturation_count (saturation_count)
  );

  // Configuration, main side
  bps_config u_config (
    .clk                     (clk),
    .rst                     (east_rst),
    .scan_en                 (scan_en),
    .ring_in_reset           (ring_rst),
    .ring_reset_cut          (ring_reset_cut),
    .commit_request          (commit_request),
    .transfer_weights        (transfer_weights),
    .transfer_gap_shift      (transfer_gap_shift),
    .transfer_unwrap_enable  (transfer_unwrap_enable),
    .snapshot_request        (snapshot_request),
    .commit_ack              (commit_ack),
    .snapshot_ack            (snapshot_ack),
    .status_slip_count       (status_slip_count),
    .status_saturation_count (status_saturation_count),
    .status_main_cut         (status_main_cut),
    .slip_count              (slip_count),
    .saturation_count        (saturation_count),
    .weights                 (weights),
    .gap_shift               (gap_shift),
    .unwrap_enable           (unwrap_enable)
  );

  // Configuration ring node
  bps_ring u_ring (
    .ring_clk                (ring_clk),
    .ring_rst_n              (ring_rst_n),
    .ring_in_valid           (ring_in_valid),
    .ring_in_data            (ring_in_data),
    .ring_out_valid          (ring_out_valid),
    .ring_out_data           (ring_out_data),
    .ring_rst                (ring_rst),
    .main_rst_n              (rst_n),
    .main_in_reset           (east_rst),
    .ring_reset_cut          (ring_reset_cut),
    .commit_request          (commit_request),
    .commit_ack              (commit_ack),
    .transfer_weights        (transfer_weights),
    .transfer_gap_shift      (transfer_gap_shift),
    .transfer_unwrap_enable  (transfer_unwrap_enable),
    .snapshot_request        (snapshot_request),
    .snapshot_ack            (snapshot_ack),
    .status_slip_count       (status_slip_count),
    .status_saturation_count (status_saturation_count),
    .status_main_cut         (status_main_cut)
  );

  // The ring chain is inserted after synthesis
  assign scan_ring_out = 1'b0;

  // The last tile's feed goes nowhere, and scan_ring_in is only read once the ring chain is in
  logic unused_east_feed;
  assign unused_east_feed = ^{feed_valid[PHASES], feed_data[PHASES], scan_ring_in};

endmodule
