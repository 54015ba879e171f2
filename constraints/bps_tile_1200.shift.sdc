# bps_tile, 1.2 GHz grade, scan shift mode (ps, fF)

# Main clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Mode
# Scan enable is held high in shift mode, so every clock gate is open and every scan flop takes SI.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
# The clock pin takes the same driver as the data pins, which the block's port limits require
# of clocks too. The top's trunk delivers a slower edge than that driver alone gives (78 against
# 58 ps at the root's input at SS, run R19), so the clock port carries the load that slows the
# driver's edge to the trunk's at its slowest tile pin.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.8 [get_ports clk]
set_load 10 [all_outputs]

# Port budgets, 40 % of the period on each side
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_budget 4000
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $port_budget $data_inputs
set_output_delay {*}$outside -max $port_budget [all_outputs]

# Hop hold, as in the functional mode: the chains cross the same channels on the same clock tree
set hop_guarantee 36
set hop_hold_budget 15
set west_inputs [get_ports {feed_valid_in feed_data_in* rst_in best_metric_in* second_metric_in* best_phase_in* best_symbol_in* scan_in*}]
set north_inputs [get_ports {phase_index* scan_en}]
set_input_delay {*}$outside -min $hop_hold_budget $west_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -min [expr {-$hop_guarantee}] [all_outputs]
