// West input stage: reset synchronizer, sample register and first step of the reset wave
module bps_input_stage
  import bps_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   in_valid,
  input  logic [BLOCK_BITS-1:0]  in_data,

  output logic                   feed_valid,
  output logic [BLOCK_BITS-1:0]  feed_data,
  output logic                   rst_wave
);

  logic rst;
  logic data_clk;

  bps_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  // Reset wave towards tile 0
  always_ff @(posedge clk) begin
    rst_wave <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      feed_valid <= 1'b0;
    end else begin
      feed_valid <= in_valid;
    end
  end

  bps_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (rst) begin
      feed_data <= '0;
    end else begin
      feed_data <= in_data;
    end
  end

endmodule
