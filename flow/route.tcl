# Tile detailed route, fillers and the final database, then its timing on extracted wires
source [file join [file dirname [info script]] settings.tcl]
set result $::env(FLOW_RESULT)
set report_dir $::env(FLOW_REPORTS)
set sdc_file $::env(FLOW_SDC)
file mkdir $report_dir
set hold_trace [file join $report_dir hold_repair.txt]
file delete $hold_trace
set_thread_count $threads

define_corners ss ff
foreach corner {SS FF} {
  foreach vt [concat $design_vts $repair_vts] {
    foreach lib $libs($corner,$vt) {
      read_liberty -corner [string tolower $corner] $lib
    }
  }
}
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
source [file join [file dirname [info script]] hold_repair.tcl]
read_constraints $sdc_file
set_propagated_clock [all_clocks]
source [file join $platform_dir setRC.tcl]
set_dont_use [lsearch -all -inline -not -exact $dont_use_cells *_ASAP7_75t_SL]

# Route
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc [file join $report_dir route_drc.rpt] \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer(tile)

# Repair on extracted wires
# The estimates before routing price the wires differently from extraction, so a few port registers
# end up late or early against the mean arrival, and setup loses most of its margin.
source [file join [file dirname [info script]] extracted_repair.tcl]
repair_extracted_wires $result.spef $setup_margin $hold_margin [list -output_drc [file join $report_dir route_drc.rpt] \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer(tile)]

# Fill and supplies
filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name [file join $report_dir final_placement_faults.txt]

# The database and DEF go out before extraction, which drops the router's patches
write_db $result.odb
write_def $result.def
write_verilog -remove_cells [list $tap_cell {*}$filler_cells] $result.v

# Timing on extracted wires
extract_wires $result.spef
source [file join [file dirname [info script]] corner_timing.tcl]
write_corner_timing [file join $report_dir final_timing.txt] {ss ff}
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > [file join $report_dir final_setup.txt]
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > [file join $report_dir final_hold.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > [file join $report_dir final_limits.txt]
foreach corner {ss ff} {
  report_clock_latency -clock clk -corner $corner -digits 1
}
report_cell_usage -verbose > [file join $report_dir final_cells.txt]
report_design_area
