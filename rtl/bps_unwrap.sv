// Phase unwrapper: quadrant count per lane from the winning phase indices
//
// Each lane compares its winning phase index with that of the lane before it, and lane 0
// with the last lane of the previous valid block, so every step is formed in parallel. A step
// of more than PHASES/2 is a quarter turn down and one of less than -PHASES/2 a quarter turn
// up. A prefix network sums the steps mod 4 onto the carry from the previous valid block, so
// the only loop is the 2-bit carry through one small adder.
module bps_unwrap
  import bps_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          enable,

  input  logic                          in_valid,
  input  logic [LANES*METRIC_BITS-1:0]  in_best_metric,
  input  logic [LANES*METRIC_BITS-1:0]  in_second_metric,
  input  logic [LANES*PHASE_BITS-1:0]   in_best_phase,
  input  logic [BLOCK_BITS-1:0]         in_best_symbol,

  output logic                          out_valid,
  output logic [LANES*METRIC_BITS-1:0]  out_best_metric,
  output logic [LANES*METRIC_BITS-1:0]  out_second_metric,
  output logic [LANES*2-1:0]            out_quadrant,
  output logic [BLOCK_BITS-1:0]         out_best_symbol,
  output logic [STATUS_COUNT_BITS-1:0]  slip_count
);

  localparam int DELTA_BITS = PHASE_BITS + 1;
  localparam int LEVELS = $clog2(LANES);
  localparam logic signed [DELTA_BITS-1:0] HALF_SPAN = DELTA_BITS'(PHASES / 2);

  logic                          stage_clk;
  logic [PHASE_BITS-1:0]         reference_index;
  logic                          reference_valid;
  logic [1:0]                    carry;

  logic [PHASE_BITS-1:0]         index    [LANES];
  logic [PHASE_BITS-1:0]         previous [LANES];
  logic signed [DELTA_BITS-1:0]  delta    [LANES];
  logic [1:0]                    step     [LANES];
  logic [LANES-1:0]              slipped;
  logic [1:0]                    prefix   [LEVELS+1][LANES];
  logic [1:0]                    quadrant [LANES];

  // Steps, all lanes at once
  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      index[s] = in_best_phase[PHASE_BITS*s +: PHASE_BITS];
    end

    previous[0] = reference_valid ? reference_index : index[0];
    for (int s = 1; s < LANES; s++) begin
      previous[s] = index[s-1];
    end

    for (int s = 0; s < LANES; s++) begin
      delta[s] = $signed({1'b0, index[s]}) - $signed({1'b0, previous[s]});
      if (delta[s] > HALF_SPAN) begin
        step[s] = 2'd3;
      end else if (delta[s] < -HALF_SPAN) begin
        step[s] = 2'd1;
      end else begin
        step[s] = 2'd0;
      end
      slipped[s] = step[s] != 2'd0;
    end
  end

  // Prefix sums mod 4, log2(LANES) levels
  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      prefix[0][s] = step[s];
    end

    for (int level = 0; level < LEVELS; level++) begin
      for (int s = 0; s < LANES; s++) begin
        if (s >= (1 << level)) begin
          prefix[level+1][s] = prefix[level][s] + prefix[level][s - (1 << level)];
        end else begin
          prefix[level+1][s] = prefix[level][s];
        end
      end
    end

    for (int s = 0; s < LANES; s++) begin
      quadrant[s] = enable ? carry + prefix[LEVELS][s] : 2'd0;
    end
  end

  // Valid is never gated
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // The carry, reference and slip count hold across invalid blocks, so they share the gate
  // of the data register, whose enable includes the reset.
  bps_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (in_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      reference_index <= '0;
      reference_valid <= 1'b0;
      carry <= 2'd0;
      slip_count <= '0;
      out_best_metric <= '0;
      out_second_metric <= '0;
      out_quadrant <= '0;
      out_best_symbol <= '0;
    end else begin
      reference_index <= index[LANES-1];
      reference_valid <= 1'b1;
      carry <= quadrant[LANES-1];
      if ((|slipped) && (slip_count != '1)) begin
        slip_count <= slip_count + 1'b1;
      end
      out_best_metric <= in_best_metric;
      out_second_metric <= in_second_metric;
      for (int s = 0; s < LANES; s++) begin
        out_quadrant[2*s +: 2] <= quadrant[s];
      end
      out_best_symbol <= in_best_symbol;
    end
  end

endmodule
