# Top routing on M2 to M7 around and over the tiles, then fill
source [file join [file dirname [info script]] settings.tcl]
set result $::env(FLOW_RESULT)
set report_dir $::env(FLOW_REPORTS)
file mkdir $report_dir
set hold_trace [file join $report_dir hold_repair.txt]
file delete $hold_trace
set_thread_count $threads

# Corners
define_corners ss ff
foreach {corner macro_libs} [list ss $::env(FLOW_MACRO_LIBS_SS) ff $::env(FLOW_MACRO_LIBS_FF)] {
  foreach vt [concat $design_vts $repair_vts] {
    foreach lib $libs([string toupper $corner],$vt) {
      read_liberty -corner $corner $lib
    }
  }
  foreach lib $macro_libs {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
source [file join [file dirname [info script]] hold_repair.tcl]
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source [file join $platform_dir setRC.tcl]
# The kit gives M8 and M9 no resistance, which stops a drop analysis of this database, so they get
# the extraction rules' values.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_dont_use [lsearch -all -inline -not -exact $dont_use_cells *_ASAP7_75t_SL]

# Global route
# M8 and M9 carry only the grid, so no signal or clock goes above M7.
set_routing_layers -signal $min_routing_layer-$max_routing_layer(top) -clock $top_clock_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer(top) $global_route_adjustment
global_route -congestion_report_file [file join $report_dir congestion.rpt] -verbose

# Setup repair on global routes
estimate_parasitics -global_routing
set global_file [open [file join $report_dir global_route_timing.txt] w]
puts $global_file [format "before_repair setup_wns_ps %.1f hold_wns_ps %.1f" [sta::worst_slack -max] [sta::worst_slack -min]]
global_route -start_incremental
# The functional constraints hold scan_en at 0, and the timer gives a constant net no slew, so the
# enable's tree is freed for the design repair, which then sees its slews as the sign-off does.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file [file join $report_dir congestion_repaired.rpt]
estimate_parasitics -global_routing
puts $global_file [format "after_repair setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $global_file
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > [file join $report_dir global_route_setup.txt]
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > [file join $report_dir global_route_hold.txt]

# Detailed route
set route_arguments [list -output_drc [file join $report_dir route_drc.rpt] -verbose 1]
detailed_route {*}$route_arguments

# Setup and hold repair on extracted wires
# Hold is first repaired here, since the estimates before routing read the clock tree's arrivals
# several ps away from the extracted wires.
# The kit's RVT delay cells give 13 to 35 ps each at FF (HB1xp67 to HB4xp67), against 11 ps for a
# BUFx2, so an input that misses hold takes about half as many cells. They are 4 to 7 sites wide
# with a pin at each end, as a BUFx2 has, so they do not crowd M1 as the thin xp gates do.
unset_dont_use HB*xp67_ASAP7_75t_R
source [file join [file dirname [info script]] extracted_repair.tcl]
repair_extracted_wires $result.spef $setup_margin $top_hold_margin $route_arguments

# Fill
filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name [file join $report_dir route_placement_faults.txt]

report_design_area
write_db $result.odb
write_def $result.def
write_verilog -remove_cells [list $tap_cell {*}$filler_cells] $result.v

# Parasitics for flat timing across both levels
# Extraction drops the router's patches, so it comes after the database and the DEF are written.
extract_parasitics -ext_model_file $rcx_rules
write_spef $result.spef
