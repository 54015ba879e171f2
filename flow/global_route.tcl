# Tile global route on M2 to M6, judged for overflow before the detailed route
source [file join [file dirname [info script]] settings.tcl]
set result $::env(FLOW_RESULT)
set report_dir $::env(FLOW_REPORTS)
set sdc_file $::env(FLOW_SDC)
file mkdir $report_dir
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
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source [file join $platform_dir setRC.tcl]

# Route
# Without -allow_congestion the router stops on overflow, so a congested tile ends the stage here.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
global_route -congestion_report_file [file join $report_dir congestion.rpt] -verbose

# Timing on the global routes
estimate_parasitics -global_routing
source [file join [file dirname [info script]] corner_timing.tcl]
write_corner_timing [file join $report_dir global_route_timing.txt] {ss ff}
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > [file join $report_dir global_route_setup.txt]
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > [file join $report_dir global_route_hold.txt]

write_db $result.odb
write_def $result.def
