// Select stage of the tile. Each lane compares its own window metric with the
// best metric arriving on the chain, and only a strictly smaller metric takes the
// lead with this tile's phase and rotated symbol, so the lower phase index wins a
// tie. The metric that loses this comparison competes with the incoming second
// best for second place.
module bps_select
  import bps_pkg::*;
(
  input  logic                         clk,
  input  logic                         scan_en,
  input  logic                         rst,

  input  logic                         metric_valid,
  input  logic [LANES*METRIC_BITS-1:0] metric,
  input  logic [BLOCK_BITS-1:0]        symbol,
  input  logic [PHASE_BITS-1:0]        phase,

  input  logic [LANES*METRIC_BITS-1:0] best_metric_in,
  input  logic [LANES*METRIC_BITS-1:0] second_metric_in,
  input  logic [LANES*PHASE_BITS-1:0]  best_phase_in,
  input  logic [BLOCK_BITS-1:0]        best_symbol_in,

  output logic                         best_valid,
  output logic [LANES*METRIC_BITS-1:0] best_metric,
  output logic [LANES*METRIC_BITS-1:0] second_metric,
  output logic [LANES*PHASE_BITS-1:0]  best_phase,
  output logic [BLOCK_BITS-1:0]        best_symbol
);

  // Valid, never gated
  always_ff @(posedge clk) begin
    if (rst) begin
      best_valid <= 1'b0;
    end else begin
      best_valid <= metric_valid;
    end
  end

  // Select clock gate
  logic select_enable;
  logic select_clk;

  assign select_enable = rst | metric_valid;

  bps_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_enable),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  // Compare and pick, per lane
  logic [LANES*METRIC_BITS-1:0] best_metric_next;
  logic [LANES*METRIC_BITS-1:0] second_metric_next;
  logic [LANES*PHASE_BITS-1:0]  best_phase_next;
  logic [BLOCK_BITS-1:0]        best_symbol_next;

  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      logic [METRIC_BITS-1:0] own;
      logic [METRIC_BITS-1:0] best_in;
      logic [METRIC_BITS-1:0] second_in;

      own = metric[s*METRIC_BITS +: METRIC_BITS];
      best_in = best_metric_in[s*METRIC_BITS +: METRIC_BITS];
      second_in = second_metric_in[s*METRIC_BITS +: METRIC_BITS];

      if (own < best_in) begin
        best_metric_next[s*METRIC_BITS +: METRIC_BITS] = own;
        best_phase_next[s*PHASE_BITS +: PHASE_BITS] = phase;
        best_symbol_next[s*SYMBOL_BITS +: SYMBOL_BITS] = symbol[s*SYMBOL_BITS +: SYMBOL_BITS];
        second_metric_next[s*METRIC_BITS +: METRIC_BITS] = best_in;
      end else begin
        best_metric_next[s*METRIC_BITS +: METRIC_BITS] = best_in;
        best_phase_next[s*PHASE_BITS +: PHASE_BITS] = best_phase_in[s*PHASE_BITS +: PHASE_BITS];
        best_symbol_next[s*SYMBOL_BITS +: SYMBOL_BITS] = best_symbol_in[s*SYMBOL_BITS +: SYMBOL_BITS];
        if (own < second_in) begin
          second_metric_next[s*METRIC_BITS +: METRIC_BITS] = own;
        end else begin
          second_metric_next[s*METRIC_BITS +: METRIC_BITS] = second_in;
        end
      end
    end
  end

  // Select register
  always_ff @(posedge select_clk) begin
    if (rst) begin
      best_metric <= '0;
      second_metric <= '0;
      best_phase <= '0;
      best_symbol <= '0;
    end else begin
      best_metric <= best_metric_next;
      second_metric <= second_metric_next;
      best_phase <= best_phase_next;
      best_symbol <= best_symbol_next;
    end
  end

endmodule
