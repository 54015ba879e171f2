// One test phase: rotate, slice, window and select for eight lanes. The input
// register drives both this tile's rotator and the next tile, and the reset
// wave is registered once beside it. The rotated symbols ride along with their
// distances, so each lane's symbol meets its window metric at the select stage.
module bps_tile
  import bps_pkg::*;
(
  // North edge
  input  logic                               clk,
  input  logic                               scan_en,
  input  logic [PHASE_BITS-1:0]              phase_index,

  // West edge: sample feed, reset wave, chain and scan in
  input  logic                               feed_valid_in,
  input  logic [BLOCK_BITS-1:0]              feed_data_in,
  input  logic                               rst_in,
  input  logic [LANES*METRIC_BITS-1:0]       best_metric_in,
  input  logic [LANES*METRIC_BITS-1:0]       second_metric_in,
  input  logic [LANES*PHASE_BITS-1:0]        best_phase_in,
  input  logic [BLOCK_BITS-1:0]              best_symbol_in,
  input  logic [SCAN_CHAINS-1:0]             scan_in,

  // East edge: the same, registered
  output logic                               feed_valid_out,
  output logic [BLOCK_BITS-1:0]              feed_data_out,
  output logic                               rst_out,
  output logic                               best_valid_out,
  output logic [LANES*METRIC_BITS-1:0]       best_metric_out,
  output logic [LANES*METRIC_BITS-1:0]       second_metric_out,
  output logic [LANES*PHASE_BITS-1:0]        best_phase_out,
  output logic [BLOCK_BITS-1:0]              best_symbol_out,
  output logic [SCAN_CHAINS-1:0]             scan_out
);

  localparam int COEFFICIENT_BITS = 9;

  // Reset wave, one register per tile
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_in;
  end

  assign rst_out = rst_q;

  // Input register, which also feeds the next tile
  logic feed_enable;
  logic feed_clk;

  assign feed_enable = rst_q | feed_valid_in;

  bps_clock_gate u_feed_gate (
    .clk         (clk),
    .enable      (feed_enable),
    .test_enable (scan_en),
    .gated_clk   (feed_clk)
  );

  always_ff @(posedge clk) begin
    if (rst_q) begin
      feed_valid_out <= 1'b0;
    end else begin
      feed_valid_out <= feed_valid_in;
    end
  end

  always_ff @(posedge feed_clk) begin
    if (rst_q) begin
      feed_data_out <= '0;
    end else begin
      feed_data_out <= feed_data_in;
    end
  end

  // Test phase
  logic [PHASE_BITS-1:0]              phase;
  logic [COEFFICIENT_BITS-2:0]        cosine;
  logic signed [COEFFICIENT_BITS-1:0] sine;

  bps_phase_table u_phase_table (
    .clk         (clk),
    .phase_index (phase_index),
    .phase       (phase),
    .cosine      (cosine),
    .sine        (sine)
  );

  // Rotate
  logic                  rotated_valid;
  logic [BLOCK_BITS-1:0] rotated_symbol;

  bps_rotator u_rotator (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst          (rst_q),
    .block_valid  (feed_valid_out),
    .block        (feed_data_out),
    .cosine       (cosine),
    .sine         (sine),
    .symbol_valid (rotated_valid),
    .symbol       (rotated_symbol)
  );

  // Slice and square
  logic                           distance_valid;
  logic [LANES*DISTANCE_BITS-1:0] distance;
  logic [BLOCK_BITS-1:0]          distance_symbol;

  bps_distance u_distance (
    .clk            (clk),
    .scan_en        (scan_en),
    .rst            (rst_q),
    .symbol_valid   (rotated_valid),
    .symbol_in      (rotated_symbol),
    .distance_valid (distance_valid),
    .distance       (distance),
    .symbol_out     (distance_symbol)
  );

  // Look ahead and sum the window
  logic                         metric_valid;
  logic [LANES*METRIC_BITS-1:0] metric;
  logic [BLOCK_BITS-1:0]        metric_symbol;

  bps_window u_window (
    .clk            (clk),
    .scan_en        (scan_en),
    .rst            (rst_q),
    .distance_valid (distance_valid),
    .distance       (distance),
    .symbol_in      (distance_symbol),
    .metric_valid   (metric_valid),
    .metric         (metric),
    .symbol_out     (metric_symbol)
  );

  // Select against the chain
  bps_select u_select (
    .clk              (clk),
    .scan_en          (scan_en),
    .rst              (rst_q),
    .metric_valid     (metric_valid),
    .metric           (metric),
    .symbol           (metric_symbol),
    .phase            (phase),
    .best_metric_in   (best_metric_in),
    .second_metric_in (second_metric_in),
    .best_phase_in    (best_phase_in),
    .best_symbol_in   (best_symbol_in),
    .best_valid       (best_valid_out),
    .best_metric      (best_metric_out),
    .second_metric    (second_metric_out),
    .best_phase       (best_phase_out),
    .best_symbol      (best_symbol_out)
  );

  // Scan chains are stitched after synthesis
  logic [SCAN_CHAINS-1:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = '0;

endmodule
