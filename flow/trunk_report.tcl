# Delay per um of the top's clock feed, and the clock arrival at each tile pin, at one corner
source [file join [file dirname [info script]] settings.tcl]
set corner [string toupper $::env(FLOW_CORNER)]
set result $::env(FLOW_RESULT)
file mkdir [file dirname $result]
set_thread_count $threads

foreach vt [concat $design_vts $repair_vts] {
  foreach lib $libs($corner,$vt) {
    read_liberty $lib
  }
}
foreach lib $::env(FLOW_MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc late_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 [get_pins $pin]}
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no rising clk arrival at $pin"
  }
  return $late
}

proc pin_x {name} {
  set iterm [[ord::get_db_block] findITerm $name]
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
}

# Feed repeaters, west to east: each stage is a repeater and the wide wire that it drives
set feed {}
foreach inst [$block getInsts] {
  if {[string match clk_feed* [$inst getName]]} {
    lappend feed [list [pin_x "[$inst getName]/A"] [$inst getName]]
  }
}
set feed [lsort -real -index 0 $feed]
if {[llength $feed] < 2} {
  error "the clock feed has [llength $feed] repeaters, too few to measure"
}
set report [open $result w]
puts $report "corner $corner"
set rates {}
for {set index 1} {$index < [llength $feed]} {incr index} {
  lassign [lindex $feed [expr {$index - 1}]] x_from from
  lassign [lindex $feed $index] x_to to
  set delay [expr {[late_arrival $to/A] - [late_arrival $from/A]}]
  set length [expr {$x_to - $x_from}]
  lappend rates [expr {$delay / $length}]
  puts $report [format "feed_stage %s to %s length_um %.1f delay_ps %.1f ps_per_um %.3f" $from $to $length $delay [lindex $rates end]]
}
puts $report [format "feed_ps_per_um %.3f" [tcl::mathfunc::min {*}$rates]]

# Tile clock pins
set latest 0.0
set farthest 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name "[$inst getName]/clk"
  set arrival [late_arrival $name]
  set x [pin_x $name]
  puts $report [format "tile_pin %s x_um %.1f arrival_ps %.1f" [$inst getName] $x $arrival]
  set latest [expr {max($latest, $arrival)}]
  set farthest [expr {max($farthest, $x)}]
}
puts $report [format "farthest_tile_pin_um %.1f" $farthest]
puts $report [format "latest_tile_pin_arrival_ps %.1f" $latest]
close $report
