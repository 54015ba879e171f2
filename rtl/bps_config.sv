// Main-domain side of the configuration ring: active configuration and status hold
//
// Commit and snapshot requests from the ring domain are synchronized and acted on once, at the
// rising edge of each synchronized request, which is then acknowledged until the request falls.
// A commit loads the active configuration from the ring's transfer register, and a snapshot
// loads the status hold register that the ring then reads. Neither held register changes while
// the other domain samples it, so neither has a reset of its own.
module bps_config
  import bps_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  // From the ring domain
  input  logic                              ring_in_reset,
  input  logic                              ring_reset_cut,
  input  logic                              commit_request,
  input  logic [WEIGHTS*WEIGHT_BITS-1:0]    transfer_weights,
  input  logic [SHIFT_BITS-1:0]             transfer_gap_shift,
  input  logic                              transfer_unwrap_enable,
  input  logic                              snapshot_request,

  // To the ring domain
  output logic                              commit_ack,
  output logic                              snapshot_ack,
  output logic [STATUS_COUNT_BITS-1:0]      status_slip_count,
  output logic [STATUS_COUNT_BITS-1:0]      status_saturation_count,
  output logic                              status_main_cut,

  // Status of the east units
  input  logic [STATUS_COUNT_BITS-1:0]      slip_count,
  input  logic [STATUS_COUNT_BITS-1:0]      saturation_count,

  // Active configuration
  output logic [WEIGHTS*WEIGHT_BITS-1:0]    weights,
  output logic [SHIFT_BITS-1:0]             gap_shift,
  output logic                              unwrap_enable
);

  logic ring_in_reset_sync;
  logic ring_reset_cut_sync;
  logic commit_request_sync;
  logic commit_request_previous;
  logic commit_load;
  logic snapshot_request_sync;
  logic snapshot_request_previous;
  logic snapshot_capture;
  logic main_cut;
  logic config_clk;
  logic status_clk;

  // Synchronizers
  bps_sync u_ring_reset_sync (
    .clk      (clk),
    .async_in (ring_in_reset),
    .sync_out (ring_in_reset_sync)
  );

  bps_sync u_ring_reset_cut_sync (
    .clk      (clk),
    .async_in (ring_reset_cut),
    .sync_out (ring_reset_cut_sync)
  );

  bps_sync u_commit_request_sync (
    .clk      (clk),
    .async_in (commit_request),
    .sync_out (commit_request_sync)
  );

  bps_sync u_snapshot_request_sync (
    .clk      (clk),
    .async_in (snapshot_request),
    .sync_out (snapshot_request_sync)
  );

  // Rising edges of the requests. The previous values reset to 1, so a request still high
  // when the main reset ends is not taken as a new one.
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_request_previous <= 1'b1;
      snapshot_request_previous <= 1'b1;
    end else begin
      commit_request_previous <= commit_request_sync;
      snapshot_request_previous <= snapshot_request_sync;
    end
  end

  assign commit_load = commit_request_sync & ~commit_request_previous & ~rst;
  assign snapshot_capture = snapshot_request_sync & ~snapshot_request_previous & ~rst;

  // Acknowledges
  always_ff @(posedge clk) begin
    if (rst || !commit_request_sync) begin
      commit_ack <= 1'b0;
    end else if (commit_load) begin
      commit_ack <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !snapshot_request_sync) begin
      snapshot_ack <= 1'b0;
    end else if (snapshot_capture) begin
      snapshot_ack <= 1'b1;
    end
  end

  // Active configuration
  bps_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (commit_load | rst),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      weights <= DEFAULT_WEIGHTS;
      gap_shift <= DEFAULT_GAP_SHIFT;
      unwrap_enable <= 1'b1;
    end else begin
      weights <= transfer_weights;
      gap_shift <= transfer_gap_shift;
      unwrap_enable <= transfer_unwrap_enable;
    end
  end

  // A ring reset that takes effect while either handshake is busy on the ring side cuts it, and so
  // does one that this side sees while either of its own handshake signals is high. A new cut wins
  // over the clear by a snapshot in the same cycle, which has already captured the old value.
  always_ff @(posedge clk) begin
    if (rst) begin
      main_cut <= 1'b0;
    end else if (ring_reset_cut_sync ||
                 (ring_in_reset_sync && (commit_request_sync || commit_ack || snapshot_request_sync || snapshot_ack))) begin
      main_cut <= 1'b1;
    end else if (snapshot_capture) begin
      main_cut <= 1'b0;
    end
  end

  // Status hold register
  bps_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (snapshot_capture),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_slip_count <= slip_count;
    status_saturation_count <= saturation_count;
    status_main_cut <= main_cut;
  end

endmodule
