// Rotator of the tile, which turns the eight symbols of a block by minus the test
// phase. Stage 1 registers the exact sums I*C + Q*S and Q*C - I*S, less the low
// bits that the rounding never reads. Stage 2 rounds each sum half up once (add
// 64, then an arithmetic shift right by 7) and saturates it to a 7-bit sample.
module bps_rotator
  import bps_pkg::*;
#(
  localparam int COEFFICIENT_BITS = 9
) (
  input  logic                               clk,
  input  logic                               scan_en,
  input  logic                               rst,

  input  logic                               block_valid,
  input  logic [BLOCK_BITS-1:0]              block,
  input  logic [COEFFICIENT_BITS-2:0]        cosine,
  input  logic signed [COEFFICIENT_BITS-1:0] sine,

  output logic                               symbol_valid,
  output logic [BLOCK_BITS-1:0]              symbol
);

  // Both coefficients are at most 128 in magnitude, so a sum of two products
  // stays within 2^14 and fits the width of one product.
  localparam int SUM_BITS = SAMPLE_BITS + COEFFICIENT_BITS;

  localparam int FRACTION_BITS = 7;

  // The rounding reads a sum from its 2^6 bit up, so the bits below it are not
  // registered. floor((x + 64) / 128) equals floor((floor(x / 64) + 1) / 2)
  // for every integer x.
  localparam int KEPT_BITS = SUM_BITS - FRACTION_BITS + 1;

  localparam logic signed [SAMPLE_BITS-1:0] SAMPLE_MAX = {1'b0, {(SAMPLE_BITS-1){1'b1}}};
  localparam logic signed [SAMPLE_BITS-1:0] SAMPLE_MIN = {1'b1, {(SAMPLE_BITS-1){1'b0}}};

  // Round half up once, then saturate
  function automatic logic signed [SAMPLE_BITS-1:0] round_saturate(logic signed [KEPT_BITS-1:0] kept);
    logic signed [KEPT_BITS:0]   biased;
    logic signed [KEPT_BITS-1:0] rounded;

    biased = (KEPT_BITS+1)'(kept) + (KEPT_BITS+1)'(1);
    rounded = KEPT_BITS'(biased >>> 1);
    if (rounded > KEPT_BITS'(SAMPLE_MAX)) begin
      return SAMPLE_MAX;
    end else if (rounded < KEPT_BITS'(SAMPLE_MIN)) begin
      return SAMPLE_MIN;
    end else begin
      return rounded[SAMPLE_BITS-1:0];
    end
  endfunction

  // Valid pipeline, never gated
  logic sum_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      symbol_valid <= 1'b0;
    end else begin
      sum_valid <= block_valid;
      symbol_valid <= sum_valid;
    end
  end

  // Stage clock gates
  logic sum_enable;
  logic sum_clk;
  logic symbol_enable;
  logic symbol_clk;

  assign sum_enable = rst | block_valid;
  assign symbol_enable = rst | sum_valid;

  bps_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_enable),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  bps_clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      (symbol_enable),
    .test_enable (scan_en),
    .gated_clk   (symbol_clk)
  );

  // Stage 1: exact sums of products
  logic signed [COEFFICIENT_BITS-1:0] cosine_signed;

  assign cosine_signed = {1'b0, cosine};

  logic signed [SUM_BITS-1:0] i_sum_next [LANES];
  logic signed [SUM_BITS-1:0] q_sum_next [LANES];
  logic signed [KEPT_BITS-1:0] i_sum [LANES];
  logic signed [KEPT_BITS-1:0] q_sum [LANES];

  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      logic signed [SAMPLE_BITS-1:0] i;
      logic signed [SAMPLE_BITS-1:0] q;

      i = block[s*SYMBOL_BITS +: SAMPLE_BITS];
      q = block[s*SYMBOL_BITS+SAMPLE_BITS +: SAMPLE_BITS];
      i_sum_next[s] = SUM_BITS'(i * cosine_signed) + SUM_BITS'(q * sine);
      q_sum_next[s] = SUM_BITS'(q * cosine_signed) - SUM_BITS'(i * sine);
    end
  end

  always_ff @(posedge sum_clk) begin
    if (rst) begin
      for (int s = 0; s < LANES; s++) begin
        i_sum[s] <= '0;
        q_sum[s] <= '0;
      end
    end else begin
      for (int s = 0; s < LANES; s++) begin
        i_sum[s] <= i_sum_next[s][SUM_BITS-1 -: KEPT_BITS];
        q_sum[s] <= q_sum_next[s][SUM_BITS-1 -: KEPT_BITS];
      end
    end
  end

  // Stage 2: round and saturate
  always_ff @(posedge symbol_clk) begin
    if (rst) begin
      symbol <= '0;
    end else begin
      for (int s = 0; s < LANES; s++) begin
        symbol[s*SYMBOL_BITS +: SAMPLE_BITS] <= round_saturate(i_sum[s]);
        symbol[s*SYMBOL_BITS+SAMPLE_BITS +: SAMPLE_BITS] <= round_saturate(q_sum[s]);
      end
    end
  end

endmodule
