# Timing of the recovered level in one mode at one corner, on extracted wires, in a session of its own
source [file join [file dirname [info script]] settings.tcl]
set mode $::env(FLOW_MODE)
set corner [string toupper $::env(FLOW_CORNER)]
set report_dir $::env(FLOW_REPORTS)
file mkdir $report_dir
set_thread_count $threads

foreach vt [concat $design_vts $repair_vts] {
  foreach lib $libs($corner,$vt) {
    read_liberty $lib
  }
}
if {[info exists ::env(FLOW_MACRO_LIBS)]} {
  foreach lib $::env(FLOW_MACRO_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source [file join $platform_dir setRC.tcl]

# Extracted wires, read back as SPEF since timing reads the extraction only that way
set name ${mode}_[string tolower $corner]
set spef [file join $report_dir $name.spef]
extract_parasitics -ext_model_file $rcx_rules
write_spef $spef
read_spef $spef
file delete $spef

proc failing {side} {
  llength [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
}

set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > [file join $report_dir ${name}_setup.txt]
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > [file join $report_dir ${name}_hold.txt]

set summary [open [file join $report_dir timing_$name.txt] w]
puts $summary [format "%-9s setup_wns %8.1f setup_tns %8.1f setup_failing %4d hold_wns %8.1f hold_tns %8.1f hold_failing %4d limits %d %d %d insertion %s" \
  $name $setup_wns [sta::total_negative_slack -max] [failing max] $hold_wns [sta::total_negative_slack -min] [failing min] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count] \
  [join [lmap clock [all_clocks] {format "%s %.1f" [get_name $clock] [mean_clock_arrival [get_name $clock]]}] " "]]
set failed [expr {$setup_wns < 0 || $hold_wns < 0}]
puts $summary [format "%-9s %s" $name [expr {$failed ? "FAIL" : "PASS"}]]
close $summary
if {$failed} {
  puts "FAIL $name: setup $setup_wns ps, hold $hold_wns ps"
  exit 1
}
