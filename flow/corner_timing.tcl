# Slack by corner, for the stages that load the slow and the fast libraries together
# Sourced by cts.tcl and route.tcl with the design timed.

proc corner_slack {corner side} {
  set worst 0.0
  set total 0.0
  set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  foreach path $paths {
    set slack [get_property $path slack]
    set total [expr {$total + $slack}]
    set worst [expr {min($worst, $slack)}]
  }
  if {![llength $paths]} {
    set worst [get_property [lindex [find_timing_paths -path_delay $side -corner $corner] 0] slack]
  }
  list $worst $total [llength $paths]
}

proc write_corner_timing {file_name corners} {
  set summary [open $file_name w]
  foreach corner $corners {
    puts $summary [format "insertion_%s_ps %.1f" $corner [mean_clock_arrival clk $corner]]
  }
  foreach corner $corners {
    foreach {side label} {max setup min hold} {
      lassign [corner_slack $corner $side] worst total count
      puts $summary [format "%s_wns_%s_ps %.1f" $label $corner $worst]
      puts $summary [format "%s_tns_%s_ps %.1f" $label $corner $total]
      puts $summary [format "%s_failing_%s %d" $label $corner $count]
    }
  }
  close $summary
}
