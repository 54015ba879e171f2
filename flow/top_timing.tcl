# Timing of the placed top at the slow corner, with the tiles' views, the hops and the unwrapper's loop
source [file join [file dirname [info script]] settings.tcl]
set report_dir $::env(FLOW_REPORTS)
file mkdir $report_dir
set_thread_count $threads

foreach lib [concat $slow_libs $::env(FLOW_MACRO_LIBS)] {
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

# Worst slack through each set of pins in turn, or empty where no path is constrained
proc worst_through {kind args} {
  set through {}
  foreach pins $args {
    if {![llength $pins]} {
      return ""
    }
    lappend through -through $pins
  }
  set paths [find_timing_paths -path_delay $kind {*}$through -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc slack_text {slack} {
  return [expr {$slack eq "" ? "-" : [format %.1f $slack]}]
}

# Hops
# Each hop leaves tile k on its east edge and enters tile k + 1 on its west edge. The chain carries
# the candidates, the feed the samples with the reset wave, and scan the chains between tiles.
set hop_kinds {
  chain {best_metric second_metric best_phase best_symbol}
  feed {feed_valid feed_data rst}
  scan {scan}
}
set tiles {}
foreach cell [get_cells -filter "ref_name == bps_tile"] {
  regexp {(\d+)} [get_full_name $cell] -> index
  lappend tiles [list $index [get_full_name $cell]]
}
set tiles [lmap item [lsort -integer -index 0 $tiles] {lindex $item 1}]
set hop_file [open [file join $report_dir hops.txt] w]
puts $hop_file [format "%-4s %-6s %10s %10s" hop kind setup_ps hold_ps]
array set worst {}
for {set index 0} {$index < [llength $tiles] - 1} {incr index} {
  set sender [lindex $tiles $index]
  set receiver [lindex $tiles [expr {$index + 1}]]
  foreach {kind buses} $hop_kinds {
    set outputs {}
    set inputs {}
    foreach bus $buses {
      lappend outputs {*}[get_pins -quiet "$sender/${bus}_out*"]
      lappend inputs {*}[get_pins -quiet "$receiver/${bus}_in*"]
    }
    set setup [worst_through max $outputs $inputs]
    set hold [worst_through min $outputs $inputs]
    puts $hop_file [format "%-4s %-6s %10s %10s" $index $kind [slack_text $setup] [slack_text $hold]]
    foreach {check slack} [list setup $setup hold $hold] {
      if {$slack ne "" && (![info exists worst($kind,$check)] || $slack < $worst($kind,$check))} {
        set worst($kind,$check) $slack
      }
    }
  }
}

# Ends of the row: the input stage into tile 0, and tile 15 into the east block
foreach {end tile direction} [list west [lindex $tiles 0] in east [lindex $tiles end] out] {
  foreach {kind buses} $hop_kinds {
    set pins {}
    foreach bus $buses {
      lappend pins {*}[get_pins -quiet "$tile/${bus}_${direction}*"]
    }
    puts $hop_file [format "%-4s %-6s %10s %10s" $end $kind [slack_text [worst_through max $pins]] [slack_text [worst_through min $pins]]]
  }
}
close $hop_file

# The middle hop gets the longest uncommon clock path from a trunk fed at the middle of the row
set middle [expr {[llength $tiles] / 2}]
set sender [lindex $tiles [expr {$middle - 1}]]
set receiver [lindex $tiles $middle]
report_checks -path_delay max -through [get_pins "$sender/best_metric_out*"] -through [get_pins "$receiver/best_metric_in*"] \
  -fields {slew capacitance fanout} -digits 1 > [file join $report_dir hop_chain_middle.txt]
report_checks -path_delay min -through [get_pins "$sender/feed_data_out*"] -through [get_pins "$receiver/feed_data_in*"] \
  -fields {slew capacitance fanout} -digits 1 > [file join $report_dir hop_feed_middle_hold.txt]

# Unwrapper loop
# The quadrant count and reference index come back to the unwrapper's own registers every cycle.
set unwrap_registers [get_cells -quiet -filter "is_sequential == true" u_unwrap.*]
report_checks -path_delay max -from $unwrap_registers -to $unwrap_registers -group_path_count 5 \
  -fields {slew capacitance fanout} -digits 1 > [file join $report_dir unwrap_loop.txt]
set unwrap_paths [find_timing_paths -path_delay max -from $unwrap_registers -to $unwrap_registers -group_path_count 1]
set unwrap_slack [get_property [lindex $unwrap_paths 0] slack]

set summary [open [file join $report_dir timing.txt] w]
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $summary [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
foreach kind {chain feed scan} {
  foreach check {setup hold} {
    puts $summary [format "hop_%s_%s_ps %.1f" $kind $check $worst($kind,$check)]
  }
}
puts $summary [format "unwrap_loop_setup_ps %.1f" $unwrap_slack]
close $summary
