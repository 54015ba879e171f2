# sagitta_bps, scan shift mode (ps, fF)

# Both clocks at the shift rate
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Mode
# Scan enable is held high in shift mode, so every clock gate is open and every scan flop takes SI.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets, 40 % of the period on each side
source /opt/signoff/sdc.tcl
set main_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
set port_budget [expr {0.4 * $shift_period}]

# Main domain ports
set main_inputs [get_ports {in_valid in_data* scan_en scan_in*}]
set main_outputs [get_ports {out_valid out_llr* scan_out*}]
set_input_delay {*}$main_outside -max $port_budget $main_inputs
set_input_delay {*}$main_outside -min 0 $main_inputs
set_output_delay {*}$main_outside -max $port_budget $main_outputs
set_output_delay {*}$main_outside -min 0 $main_outputs

# Ring domain ports
set ring_inputs [get_ports {ring_in_valid ring_in_data* scan_ring_in}]
set ring_outputs [get_ports {ring_out_valid ring_out_data* scan_ring_out}]
set_input_delay {*}$ring_outside -max $port_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max $port_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Asynchronous resets
# rst_n and ring_rst_n reach only two-flop synchronizers, so each path is bounded to one main
# period as in functional mode and its hold is not checked.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
# Hold from rst_n is meaningless, since the synchronizer takes any edge.
set_false_path -hold -from [get_ports rst_n]
# Bounded like rst_n, for the ring domain's reset synchronizer.
set_max_delay 943 -ignore_clock_latency -from [get_ports ring_rst_n]
# Hold from ring_rst_n is meaningless, since the synchronizer takes any edge.
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between clk and ring_clk
# The clocks stay asynchronous while shifting, and each chain keeps to its own domain, so any path
# between them is bounded to one main period as in functional mode and hold is not checked.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Ring to main, bounded as above.
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
