// Distance stage: slice each rotated axis to the nearest level and register the squared distance
module bps_distance
  import bps_pkg::*;
(
  input  logic                           clk,
  input  logic                           scan_en,
  input  logic                           rst,

  input  logic                           symbol_valid,
  input  logic [BLOCK_BITS-1:0]          symbol_in,

  output logic                           distance_valid,
  output logic [LANES*DISTANCE_BITS-1:0] distance,
  output logic [BLOCK_BITS-1:0]          symbol_out
);

  // Slicer error, -16 to 15
  localparam int ERROR_BITS = 5;

  // Square of one error
  localparam int SQUARE_BITS = DISTANCE_BITS - 1;

  // Error to the nearest of -48, -16, 16 and 48, ties upward
  function automatic logic signed [ERROR_BITS-1:0] slice_error(logic signed [SAMPLE_BITS-1:0] x);
    logic signed [SAMPLE_BITS-1:0] level;

    if (x >= 32) begin
      level = 48;
    end else if (x >= 0) begin
      level = 16;
    end else if (x >= -32) begin
      level = -16;
    end else begin
      level = -48;
    end
    return ERROR_BITS'(x - level);
  endfunction

  // Valid, never gated
  always_ff @(posedge clk) begin
    if (rst) begin
      distance_valid <= 1'b0;
    end else begin
      distance_valid <= symbol_valid;
    end
  end

  // Distance clock gate
  logic distance_enable;
  logic distance_clk;

  assign distance_enable = rst | symbol_valid;

  bps_clock_gate u_distance_gate (
    .clk         (clk),
    .enable      (distance_enable),
    .test_enable (scan_en),
    .gated_clk   (distance_clk)
  );

  // Squared distance per lane
  logic [LANES*DISTANCE_BITS-1:0] distance_next;

  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      logic signed [ERROR_BITS-1:0] i_error;
      logic signed [ERROR_BITS-1:0] q_error;
      logic [SQUARE_BITS-1:0]       i_square;
      logic [SQUARE_BITS-1:0]       q_square;

      i_error = slice_error(symbol_in[s*SYMBOL_BITS +: SAMPLE_BITS]);
      q_error = slice_error(symbol_in[s*SYMBOL_BITS+SAMPLE_BITS +: SAMPLE_BITS]);
      i_square = SQUARE_BITS'(i_error * i_error);
      q_square = SQUARE_BITS'(q_error * q_error);
      distance_next[s*DISTANCE_BITS +: DISTANCE_BITS] = DISTANCE_BITS'(i_square) + DISTANCE_BITS'(q_square);
    end
  end

  // Distance register, with the symbol beside it
  always_ff @(posedge distance_clk) begin
    if (rst) begin
      distance <= '0;
      symbol_out <= '0;
    end else begin
      distance <= distance_next;
      symbol_out <= symbol_in;
    end
  end

endmodule
