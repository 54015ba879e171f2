// Active-low asynchronous reset in, active-high synchronous reset out
module bps_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  // No asynchronous flop is used, so the clock must run while rst_n is low
  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    second_stage <= first_stage;
  end

  assign rst = ~second_stage;

endmodule
