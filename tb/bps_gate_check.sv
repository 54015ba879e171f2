// Clock gate check, bound into every instance of the kit's clock gate cell. The rule and the
// tracking of valid blocks are in the reference package.
module bps_gate_check (
  input wire CLK,
  input wire SE,
  input wire GCLK
);
  import bps_ref_pkg::*;

  int id;
  bit opened = 1'b0;

  initial id = add_gate($sformatf("%m"));

  always @(posedge GCLK) begin
    if (SE === 1'b0) opened = 1'b1;
  end

  always @(negedge CLK) begin
    check_edge(id, opened);
    opened = 1'b0;
  end
endmodule

// Bound into the RTL's clock gate wrapper, which must hold a checked cell
module bps_gate_wrapper_mark;
  import bps_ref_pkg::*;

  initial add_wrapper($sformatf("%m"));
endmodule

bind ICGx1_ASAP7_75t_R bps_gate_check u_gate_check (.CLK(CLK), .SE(SE), .GCLK(GCLK));
bind bps_clock_gate bps_gate_wrapper_mark u_mark ();
