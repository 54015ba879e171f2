# bps_tile, 1.2 GHz grade, functional mode (ps, fF)

# Main clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Mode
# Scan enable is held low in functional mode, so the clock gates follow their enables and the scan muxes pass D.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# The clock pin takes the same driver as the data pins, which the block's port limits require
# of clocks too. The top's trunk delivers a slower edge than that driver alone gives (78 against
# 58 ps at the root's input at SS, run R19), so the clock port carries the load that slows the
# driver's edge to the trunk's at its slowest tile pin.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.8 [get_ports clk]
set_load 10 [all_outputs]

# Hop budget
# A hop runs from one tile's register to the next tile's register across an 8 um channel.
# The launching tile keeps 35 % of the period, the channel and the skew between neighbours 10 %,
# and the capturing tile 55 %, so inputs arrive at 45 % and outputs are due 65 % before the edge.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
# 45 and 65 % of 833 ps, rounded up to whole ps, so that neither is looser than its share
set input_budget 375
set output_budget 542

# Hop hold: every east output changes at least hop_guarantee plus the hold uncertainty after the
# reference register's early arrival, and the west inputs rely on it. The held time is that less
# the channel's lighter load, the receiver's port driver and the hop's clock offset (specification,
# hop hold budget).
set hop_guarantee 36
set hop_hold_budget 15

# West edge: sample feed, reset wave, chain
set west_inputs [get_ports {feed_valid_in feed_data_in* rst_in best_metric_in* second_metric_in* best_phase_in* best_symbol_in* scan_in*}]
set_input_delay {*}$outside -max $input_budget $west_inputs
set_input_delay {*}$outside -min $hop_hold_budget $west_inputs

# North edge: phase straps and scan enable
set north_inputs [get_ports {phase_index* scan_en}]
set_input_delay {*}$outside -max $input_budget $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs

# East edge
set_output_delay {*}$outside -max $output_budget [all_outputs]
set_output_delay {*}$outside -min [expr {-$hop_guarantee}] [all_outputs]
