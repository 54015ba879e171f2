// Max-log LLR unit: quadrant derotation, raw LLRs, gap weighting and 6-bit saturation
//
// The first stage turns each winning symbol back by its quadrant count, forms the four raw
// max-log LLRs of the Gray-mapped axis pair and looks up a weight from the gap between the
// second-best and best metrics. The second stage scales each raw LLR by its weight, rounds half
// up and clamps the sign LLRs to [-31, 31] into the output register, and counts the blocks that
// saturated. The decoder reads sign and magnitude, so the range has no -32 (ECO 1).
module bps_llr
  import bps_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  // Active configuration
  input  logic [WEIGHTS*WEIGHT_BITS-1:0]    weights,
  input  logic [SHIFT_BITS-1:0]             gap_shift,

  input  logic                              in_valid,
  input  logic [LANES*METRIC_BITS-1:0]      in_best_metric,
  input  logic [LANES*METRIC_BITS-1:0]      in_second_metric,
  input  logic [LANES*2-1:0]                in_quadrant,
  input  logic [BLOCK_BITS-1:0]             in_best_symbol,

  output logic                              out_valid,
  output logic [LLR_BLOCK_BITS-1:0]         out_llr,
  output logic [STATUS_COUNT_BITS-1:0]      saturation_count
);

  localparam int SIGN_BITS = SAMPLE_BITS + 1;
  localparam int BUCKET_BITS = $clog2(WEIGHTS);
  localparam int PRODUCT_BITS = SIGN_BITS + WEIGHT_BITS + 1;
  localparam int SCALED_BITS = PRODUCT_BITS - 4;
  localparam logic signed [SCALED_BITS-1:0] LLR_MAX = SCALED_BITS'(31);
  localparam logic signed [SCALED_BITS-1:0] LLR_MIN = SCALED_BITS'(-31);

  typedef logic signed [SAMPLE_BITS-1:0] sample_t;
  typedef logic signed [SIGN_BITS-1:0] sign_t;

  // Negation saturates, so -(-64) gives 63
  function automatic sample_t negate(sample_t value);
    if (value == sample_t'(-64)) begin
      return sample_t'(63);
    end
    return -value;
  endfunction

  // Sign bit of the axis: x inside [-32, 32], slope 2 beyond
  function automatic sign_t sign_llr(sample_t value);
    sign_t wide;
    wide = sign_t'(value);
    if (value > sample_t'(32)) begin
      return (wide <<< 1) - sign_t'(32);
    end
    if (value < sample_t'(-32)) begin
      return (wide <<< 1) + sign_t'(32);
    end
    return wide;
  endfunction

  // Magnitude bit of the axis: 32 - |x|, which fits the sample width
  function automatic sample_t magnitude_llr(sample_t value);
    if (value < 0) begin
      return sample_t'(32) + value;
    end
    return sample_t'(32) - value;
  endfunction

  logic                           stage1_clk;
  logic                           stage2_clk;

  sample_t                        in_phase          [LANES];
  sample_t                        quadrature        [LANES];
  sample_t                        turned_in_phase   [LANES];
  sample_t                        turned_quadrature [LANES];
  logic [METRIC_BITS-1:0]         gap               [LANES];
  logic [METRIC_BITS-1:0]         scaled_gap        [LANES];
  logic [BUCKET_BITS-1:0]         bucket            [LANES];

  logic                           stage1_valid;
  sign_t                          raw_sign          [LANES][2];
  sample_t                        raw_magnitude     [LANES][2];
  logic [WEIGHT_BITS-1:0]         weight            [LANES];

  logic signed [PRODUCT_BITS-1:0] sign_product      [LANES][2];
  logic signed [SCALED_BITS-1:0]  sign_scaled       [LANES][2];
  logic signed [PRODUCT_BITS-1:0] magnitude_product [LANES][2];
  logic [LLR_BITS-1:0]            llr               [LANES][LLRS_PER_SYMBOL];
  logic [2*LANES-1:0]             clamped;

  // Stage 1: derotation by the quadrant count
  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      in_phase[s] = in_best_symbol[SYMBOL_BITS*s +: SAMPLE_BITS];
      quadrature[s] = in_best_symbol[SYMBOL_BITS*s + SAMPLE_BITS +: SAMPLE_BITS];
      case (in_quadrant[2*s +: 2])
        2'd0: begin
          turned_in_phase[s] = in_phase[s];
          turned_quadrature[s] = quadrature[s];
        end
        2'd1: begin
          turned_in_phase[s] = quadrature[s];
          turned_quadrature[s] = negate(in_phase[s]);
        end
        2'd2: begin
          turned_in_phase[s] = negate(in_phase[s]);
          turned_quadrature[s] = negate(quadrature[s]);
        end
        default: begin
          turned_in_phase[s] = negate(quadrature[s]);
          turned_quadrature[s] = in_phase[s];
        end
      endcase
    end
  end

  // Stage 1: gap bucket
  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      gap[s] = in_second_metric[METRIC_BITS*s +: METRIC_BITS] - in_best_metric[METRIC_BITS*s +: METRIC_BITS];
      scaled_gap[s] = gap[s] >> gap_shift;
      if (|scaled_gap[s][METRIC_BITS-1:BUCKET_BITS]) begin
        bucket[s] = '1;
      end else begin
        bucket[s] = scaled_gap[s][BUCKET_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      out_valid <= stage1_valid;
    end
  end

  bps_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (in_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    for (int s = 0; s < LANES; s++) begin
      if (rst) begin
        raw_sign[s][0] <= '0;
        raw_magnitude[s][0] <= '0;
        raw_sign[s][1] <= '0;
        raw_magnitude[s][1] <= '0;
        weight[s] <= '0;
      end else begin
        raw_sign[s][0] <= sign_llr(turned_in_phase[s]);
        raw_magnitude[s][0] <= magnitude_llr(turned_in_phase[s]);
        raw_sign[s][1] <= sign_llr(turned_quadrature[s]);
        raw_magnitude[s][1] <= magnitude_llr(turned_quadrature[s]);
        weight[s] <= weights[WEIGHT_BITS*bucket[s] +: WEIGHT_BITS];
      end
    end
  end

  // Stage 2: scale, round half up, clamp. The magnitude LLRs lie in [-32, 32], so with a
  // weight of at most 15 they stay inside [-30, 30] and need no clamp.
  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      for (int axis = 0; axis < 2; axis++) begin
        sign_product[s][axis] = PRODUCT_BITS'(raw_sign[s][axis]) * $signed({1'b0, weight[s]});
        sign_scaled[s][axis] = SCALED_BITS'((sign_product[s][axis] + PRODUCT_BITS'(8)) >>> 4);
        if (sign_scaled[s][axis] > LLR_MAX) begin
          llr[s][2*axis] = LLR_BITS'(LLR_MAX);
          clamped[2*s + axis] = 1'b1;
        end else if (sign_scaled[s][axis] < LLR_MIN) begin
          llr[s][2*axis] = LLR_BITS'(LLR_MIN);
          clamped[2*s + axis] = 1'b1;
        end else begin
          llr[s][2*axis] = LLR_BITS'(sign_scaled[s][axis]);
          clamped[2*s + axis] = 1'b0;
        end

        magnitude_product[s][axis] = PRODUCT_BITS'(raw_magnitude[s][axis]) * $signed({1'b0, weight[s]});
        llr[s][2*axis + 1] = LLR_BITS'((magnitude_product[s][axis] + PRODUCT_BITS'(8)) >>> 4);
      end
    end
  end

  // The output register holds the last valid block while out_valid is low
  bps_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    if (rst) begin
      out_llr <= '0;
      saturation_count <= '0;
    end else begin
      for (int s = 0; s < LANES; s++) begin
        for (int b = 0; b < LLRS_PER_SYMBOL; b++) begin
          out_llr[LLR_BITS*(LLRS_PER_SYMBOL*s + b) +: LLR_BITS] <= llr[s][b];
        end
      end
      if ((|clamped) && (saturation_count != '1)) begin
        saturation_count <= saturation_count + 1'b1;
      end
    end
  end

endmodule
