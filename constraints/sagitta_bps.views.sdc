# sagitta_bps, functional mode for the timing views (ps, fF)
# The functional constraints without set_driving_cell, which the view writer would count into every arc.

# Main clock
set main_period 943
create_clock -name clk -period $main_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
set ring_period 8000
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Mode
# Scan enable is held low in functional mode, so the clock gates follow their enables and the scan muxes pass D.
set_case_analysis 0 [get_ports scan_en]

# Loads
set_load 10 [all_outputs]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set main_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
set main_test_budget [expr {0.4 * $main_period}]
set ring_test_budget [expr {0.4 * $ring_period}]

# Samples from the equalizer
set sample_inputs [get_ports {in_valid in_data*}]
set_input_delay {*}$main_outside -max 425 $sample_inputs
set_input_delay {*}$main_outside -min 0 $sample_inputs

# LLRs to the decoder
set llr_outputs [get_ports {out_valid out_llr*}]
set_output_delay {*}$main_outside -max 470 $llr_outputs
set_output_delay {*}$main_outside -min 0 $llr_outputs

# Main scan ports
set main_scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$main_outside -max $main_test_budget $main_scan_inputs
set_input_delay {*}$main_outside -min 0 $main_scan_inputs
set_output_delay {*}$main_outside -max $main_test_budget [get_ports scan_out*]
set_output_delay {*}$main_outside -min 0 [get_ports scan_out*]

# Configuration ring
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_outside -max 3200 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 3200 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Ring scan ports
set_input_delay {*}$ring_outside -max $ring_test_budget [get_ports scan_ring_in]
set_input_delay {*}$ring_outside -min 0 [get_ports scan_ring_in]
set_output_delay {*}$ring_outside -max $ring_test_budget [get_ports scan_ring_out]
set_output_delay {*}$ring_outside -min 0 [get_ports scan_ring_out]

# Asynchronous resets
# rst_n and ring_rst_n are asserted and released at any time and reach only two-flop synchronizers (rst_n
# also the ring node's, whose refusal margin counts this bound), so each path is bounded to one main
# period and its hold is not checked.
set_max_delay $main_period -ignore_clock_latency -from [get_ports rst_n]
# Hold from rst_n is meaningless, since the synchronizer takes any edge.
set_false_path -hold -from [get_ports rst_n]
# Bounded like rst_n, for the ring domain's reset synchronizer.
set_max_delay $main_period -ignore_clock_latency -from [get_ports ring_rst_n]
# Hold from ring_rst_n is meaningless, since the synchronizer takes any edge.
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between clk and ring_clk
# The two clocks are asynchronous. Every crossing ends at a bps_sync first stage or is held data behind a
# synchronized handshake, so it is bounded to one main period and hold is not checked.
set_max_delay $main_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Ring to main crossings: commit request, transfer register, ring reset state, snapshot request.
set_max_delay $main_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
