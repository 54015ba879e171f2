# Timing of a placed stage at the slow corner, with the derates and uncertainty of the constraints
source [file join [file dirname [info script]] settings.tcl]
set report_dir $::env(FLOW_REPORTS)
file mkdir $report_dir
set_thread_count $threads

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(FLOW_INPUT)
read_sdc $::env(FLOW_SDC)
source [file join $platform_dir setRC.tcl]

# Clock wires
# The kit's estimate takes 51 ohm/um for clock wires. The tree will be routed on M5 at about 19, so
# its wires are priced as M5 wires.
set_wire_rc -clock -layer $wire_rc_clock_layer
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > [file join $report_dir setup.txt]
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > [file join $report_dir hold.txt]
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area

set summary [open [file join $report_dir timing.txt] w]
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $summary [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
close $summary
