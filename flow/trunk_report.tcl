# Arrivals along the top's clock trunk and at each tile pin, at one corner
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

# Cells of the top's clock trunk, west to east: arrival and slew at each input and output
set report [open $result w]
puts $report "corner $corner"
set trunk {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_(port|feed|edge|hub|group|tap)} [$inst getName]]} {
    lappend trunk [list [pin_x "[$inst getName]/A"] [$inst getName]]
  }
}
if {![llength $trunk]} {
  error "no cell of the clock trunk found"
}
foreach item [lsort -real -index 0 $trunk] {
  lassign $item x name
  foreach pin {A Y} {
    puts $report [format "trunk %-20s x_um %6.1f %s arrival_ps %6.1f slew_ps %6.1f" $name $x $pin \
      [late_arrival $name/$pin] [get_property [get_pins $name/$pin] slew_max_rise]]
  }
}

# Tile clock pins
set arrivals {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name "[$inst getName]/clk"
  lappend arrivals [late_arrival $name]
  puts $report [format "tile_pin %-20s x_um %6.1f arrival_ps %6.1f slew_ps %6.1f" [$inst getName] [pin_x $name] \
    [lindex $arrivals end] [get_property [get_pins $name] slew_max_rise]]
}
puts $report [format "tile_pin_arrival_ps mean %.1f from %.1f to %.1f" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
close $report
