# Tile timing view at one corner: the routed tile, its clock tree and extracted wires, for the top
source [file join [file dirname [info script]] settings.tcl]
set corner [string toupper $::env(FLOW_CORNER)]
set result $::env(FLOW_RESULT)
file mkdir [file dirname $result]
set_thread_count $threads

# One corner a session, since with several loaded every view takes the slow clock-to-output
foreach vt [concat $design_vts $repair_vts] {
  foreach lib $libs($corner,$vt) {
    read_liberty $lib
  }
}
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source [file join $platform_dir setRC.tcl]
# Extraction reaches the timer only through a SPEF, which is kept for the view's comparison with OpenSTA
set spef [file rootname $result].spef
extract_parasitics -ext_model_file $rcx_rules
write_spef $spef
read_spef $spef

# Tile's own least period and setup slack, as the flow's timing reads them
report_clock_min_period > $result.clock.txt
set clock_report [open $result.clock.txt]
set clock_text [read $clock_report]
close $clock_report
file delete $result.clock.txt
if {![regexp {period_min = ([0-9.]+)} $clock_text -> timer_period]} {
  error "report_clock_min_period gave no period for clk"
}
set setup_slack [worst_slack -max]

# The view writer's own settings, where it has them, come from the flow's hook.
if {[info exists ::env(FLOW_HOOK)]} {
  source $::env(FLOW_HOOK)
}

set library bps_tile_[string tolower $corner]
write_timing_model -library_name $library $result.raw

# Header
set note "bps_tile at $corner: the routed tile, clock tree and extracted wires included"
set source [open $result.raw]
set text [read $source]
close $source
set view [open $result w]
puts $view "/* $note */"
puts -nonewline $view [string map [list {comment : "";} "comment : \"$note\";"] $text]
close $view
file delete $result.raw

# Least period of the view against the timer's
# The top holds every tile's clk pin to the view's minimum_period, so any excess over the tile's
# own paths is taken from the top's setup.
if {![regexp {timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\("([^"]+)"\)} $text -> view_period]} {
  error "$result declares no minimum_period on clk"
}
set summary [open [file rootname $result].period.txt w]
puts $summary "bps_tile at $corner, [file tail $::env(FLOW_INPUT)] (ps)"
puts $summary [format "%-40s %9.2f" "view minimum_period on clk" $view_period]
puts $summary [format "%-40s %9.2f" "report_clock_min_period" $timer_period]
puts $summary [format "%-40s %9.2f" "view over timer" [expr {$view_period - $timer_period}]]
puts $summary [format "%-40s %9.2f" "worst setup slack, port paths too" $setup_slack]
close $summary
