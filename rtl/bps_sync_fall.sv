// Two-flop synchronizer whose first stage samples on the falling edge, for one level signal
//
// The second stage still changes on the rising edge, one and a half periods after the input at
// most, and the first stage has half a period to resolve.
module bps_sync_fall (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic fall_stage;
  logic rise_stage;

  always_ff @(negedge clk) begin
    fall_stage <= async_in;
  end

  always_ff @(posedge clk) begin
    rise_stage <= fall_stage;
  end

  assign sync_out = rise_stage;

endmodule
