// Look-ahead and window stages of the tile. The distances of each block enter a
// store of five blocks, which shifts while any block in it is valid, and an
// invalid block enters as zeros. When block b is in the middle of the store, the
// first window stage adds up the three inner blocks and, per lane, the tail of
// block b-2 and the head of block b+2, and the second stage adds the two parts.
module bps_window
  import bps_pkg::*;
(
  input  logic                           clk,
  input  logic                           scan_en,
  input  logic                           rst,

  input  logic                           distance_valid,
  input  logic [LANES*DISTANCE_BITS-1:0] distance,
  input  logic [BLOCK_BITS-1:0]          symbol_in,

  output logic                           metric_valid,
  output logic [LANES*METRIC_BITS-1:0]   metric,
  output logic [BLOCK_BITS-1:0]          symbol_out
);

  // Sum of eight distances
  localparam int OUTER_BITS = DISTANCE_BITS + 3;

  // Store slots behind the distance register
  localparam int SLOTS = 4;

  // Valid of each store slot, never gated
  logic [SLOTS-1:0] slot_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= {slot_valid[SLOTS-2:0], distance_valid};
    end
  end

  assign metric_valid = slot_valid[SLOTS-1];

  // Store and window clock gate
  logic store_enable;
  logic store_clk;

  assign store_enable = rst | distance_valid | (|slot_valid);

  bps_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (store_enable),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  // Distance store
  // The distance register holds its last block while invalid, so the newest
  // slot is masked here. It serves as block b+2 when block b is in slot 1.
  logic [LANES*DISTANCE_BITS-1:0] entry;
  logic [LANES*DISTANCE_BITS-1:0] store [SLOTS];

  assign entry = distance_valid ? distance : '0;

  always_ff @(posedge store_clk) begin
    if (rst) begin
      for (int j = 0; j < SLOTS; j++) begin
        store[j] <= '0;
      end
    end else begin
      store[0] <= entry;
      for (int j = 1; j < SLOTS; j++) begin
        store[j] <= store[j-1];
      end
    end
  end

  // Inner blocks b+1, b and b-1
  logic [METRIC_BITS-1:0] inner_next;

  always_comb begin
    inner_next = '0;
    for (int j = 0; j < 3; j++) begin
      for (int s = 0; s < LANES; s++) begin
        inner_next = inner_next + METRIC_BITS'(store[j][s*DISTANCE_BITS +: DISTANCE_BITS]);
      end
    end
  end

  // Tail of block b-2 and head of block b+2
  logic [OUTER_BITS-1:0] outer_next [LANES];

  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      outer_next[s] = '0;
      for (int j = 0; j < LANES; j++) begin
        if (j < s) begin
          outer_next[s] = outer_next[s] + OUTER_BITS'(entry[j*DISTANCE_BITS +: DISTANCE_BITS]);
        end else begin
          outer_next[s] = outer_next[s] + OUTER_BITS'(store[SLOTS-1][j*DISTANCE_BITS +: DISTANCE_BITS]);
        end
      end
    end
  end

  // Window stage 1
  logic [METRIC_BITS-1:0] inner_sum;
  logic [OUTER_BITS-1:0]  outer_sum [LANES];

  always_ff @(posedge store_clk) begin
    if (rst) begin
      inner_sum <= '0;
      for (int s = 0; s < LANES; s++) begin
        outer_sum[s] <= '0;
      end
    end else begin
      inner_sum <= inner_next;
      for (int s = 0; s < LANES; s++) begin
        outer_sum[s] <= outer_next[s];
      end
    end
  end

  // Window stage 2
  always_ff @(posedge store_clk) begin
    if (rst) begin
      metric <= '0;
    end else begin
      for (int s = 0; s < LANES; s++) begin
        metric[s*METRIC_BITS +: METRIC_BITS] <= inner_sum + METRIC_BITS'(outer_sum[s]);
      end
    end
  end

  // Rotated symbol beside the store and window stages
  logic [BLOCK_BITS-1:0] symbol_delay [SLOTS];

  always_ff @(posedge store_clk) begin
    if (rst) begin
      for (int j = 0; j < SLOTS; j++) begin
        symbol_delay[j] <= '0;
      end
    end else begin
      symbol_delay[0] <= symbol_in;
      for (int j = 1; j < SLOTS; j++) begin
        symbol_delay[j] <= symbol_delay[j-1];
      end
    end
  end

  assign symbol_out = symbol_delay[SLOTS-1];

endmodule
