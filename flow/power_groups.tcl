# Workload power of one level by group, at the typical corner on its final database and extracted wires
source [file join [file dirname [info script]] settings.tcl]
set design $::env(FLOW_DESIGN)
set result $::env(FLOW_RESULT)
file mkdir [file dirname $result]
file delete $result
set_thread_count $threads
set blocks [expr {[info exists ::env(FLOW_BLOCKS)] ? $::env(FLOW_BLOCKS) : ""}]
set failures {}

# Inputs
# The activity comes from the sign-off's workload run on the final netlist. Without it every pin
# would fall back to a default toggle rate and the figures would look plausible, so a missing file
# stops the run here.
set activity_file $::env(FLOW_ACTIVITY)
set inputs [list $::env(FLOW_INPUT) $::env(FLOW_SPEF) $::env(FLOW_SDC) $activity_file]
if {[info exists ::env(FLOW_MACRO_LIBS)]} {
  lappend inputs {*}$::env(FLOW_MACRO_LIBS)
}
foreach file $inputs {
  if {![file exists $file]} {
    error "missing input $file"
  }
}

foreach vt [concat $design_vts $repair_vts] {
  foreach lib $libs(TT,$vt) {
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
read_spef $::env(FLOW_SPEF)

# Workload activity
# Each line of the file sets one pin or port, named with dots for the hierarchy and without
# escapes, to its transitions per second and its duty.
set channel [open $activity_file]
set rates {}
while {[gets $channel line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    dict set rates [subst -nocommands -novariables $name] [list $density $duty]
  }
}
close $channel
if {![dict size $rates]} {
  error "no activity in $activity_file"
}
proc activity_name {object} {
  string map {\\ {} / .} [get_full_name $object]
}

set_cmd_units -time ns
foreach port [all_inputs] {
  set name [activity_name $port]
  if {[dict exists $rates $name]} {
    lassign [dict get $rates $name] density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
  }
}

# Groups
# Order decides: the tiles, cells without Liberty (taps, fillers, end caps), hold buffers by the
# repair's names, spares with their ties and flops, the clock network (a pin on a clock's path
# other than a register's clock pin: tree buffers, trunk repeaters, clock gates), registers (a
# register clock pin), and the rest of the logic. A register's clock pin power stays with the
# register, and the clock nets' switching power with their drivers in the clock network.
set group_names {clock registers combinational hold_buffers spares physical}
set physical_only {^(TAPCELL|FILLER|DECAP)}
set hold_pattern {^hold[0-9]+$}
set annotated 0
set signal_pins 0
set unmatched {}
foreach group [concat $group_names tiles] {
  set members($group) {}
}
set missing {}
set hold_masters {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {$master in $blocks} {
    lappend members(tiles) $cell
    continue
  }
  if {![llength [get_lib_cells -quiet */$master]]} {
    if {[regexp $physical_only $master]} {
      lappend members(physical) $cell
    } else {
      lappend missing $master
    }
    continue
  }

  set clock_pin 0
  set register_pin 0
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] in {power ground}} continue
    if {![llength [get_nets -quiet -of_objects $pin]]} continue
    incr signal_pins
    set pin_name [activity_name $pin]
    if {[dict exists $rates $pin_name]} {
      lassign [dict get $rates $pin_name] density duty
      set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
      incr annotated
    } elseif {[llength $unmatched] < 5} {
      lappend unmatched $pin_name
    }
    if {[get_property $pin is_register_clock]} {
      set register_pin 1
    } elseif {[sta::is_clock $pin]} {
      set clock_pin 1
    }
  }

  if {[regexp $hold_pattern $name]} {
    lappend members(hold_buffers) $cell
    dict incr hold_masters $master
  } elseif {[string match $spare_prefix* $name]} {
    lappend members(spares) $cell
  } elseif {$clock_pin} {
    lappend members(clock) $cell
  } elseif {$register_pin} {
    lappend members(registers) $cell
  } else {
    lappend members(combinational) $cell
  }
}
if {[llength $missing]} {
  error "no typical Liberty for [llength [lsort -unique $missing]] masters: [lrange [lsort -unique $missing] 0 4]"
}

# The sign-off asks for the activity of 95 % of the pins; below that the file is of another netlist.
set activity_min_pct 95.0
set annotated_pct [expr {$signal_pins ? 100.0 * $annotated / $signal_pins : 0.0}]
if {$annotated_pct < $activity_min_pct} {
  error [format "activity for %d of %d pins (%.1f %%, at least %.0f %%) from %s, such as %s" \
    $annotated $signal_pins $annotated_pct $activity_min_pct $activity_file [lrange $unmatched 0 2]]
}

# Hold buffers against the repair's own trace, which counts the cells that each repair added
set hold_traced 0
foreach trace $::env(FLOW_HOLD_TRACES) {
  if {![file exists $trace]} {
    error "missing hold repair trace $trace"
  }
  set channel [open $trace]
  foreach {-> count} [regexp -all -inline -line {: (\d+) cells added} [read $channel]] {
    incr hold_traced $count
  }
  close $channel
}
if {$hold_traced != [llength $members(hold_buffers)]} {
  lappend failures "hold buffers: [llength $members(hold_buffers)] named by $hold_pattern, $hold_traced added by the repair"
}

# Power of each group
set scene [sta::cmd_scene]
foreach group [concat $group_names tiles] {
  set power($group) {0.0 0.0 0.0 0.0}
  foreach cell $members($group) {
    set power($group) [lmap sum $power($group) part [sta::instance_power $cell $scene] {expr {$sum + $part}}]
  }
}

report_power -digits 6 -format json > $result.json
set channel [open $result.json]
set power_text [read $channel]
close $channel
file delete $result.json
if {![regexp {"Total": \{[^\}]*"total": ([-+.e0-9]+)} $power_text -> reported_total]} {
  error "no total in the power report"
}

# Report
set report [open $result w]
puts $report "level $design"
puts $report "database $::env(FLOW_INPUT)"
puts $report "parasitics $::env(FLOW_SPEF)"
puts $report "activity $activity_file"
puts $report "corner TT 0.7 V 25 C, mode func"
puts $report [format "activity_pins %d of %d (%.1f %%)" $annotated $signal_pins $annotated_pct]
puts $report "hold_buffers_added $hold_traced"
puts $report "hold_buffer_masters [lsort -stride 2 -index 0 $hold_masters]"
puts $report ""
set header [format "%-15s %6s %12s %12s %12s %12s" group cells internal_mw switching_mw leakage_mw total_mw]
proc row {name cells parts} {
  format "%-15s %6d %12.5f %12.5f %12.5f %12.5f" $name $cells {*}[lmap part $parts {expr {$part * 1e3}}]
}
puts $report $header
set sum {0.0 0.0 0.0 0.0}
set cells 0
foreach group $group_names {
  puts $report [row $group [llength $members($group)] $power($group)]
  set sum [lmap total $sum part $power($group) {expr {$total + $part}}]
  incr cells [llength $members($group)]
}
puts $report [row sum $cells $sum]
puts $report [format "%-15s %6s %12s %12s %12s %12.5f" report_power "" "" "" "" [expr {$reported_total * 1e3}]]

# Groups against the timer's own total; the tiles' Liberty views carry no power
set tile_total [lindex $power(tiles) 3]
set difference [expr {abs([lindex $sum 3] + $tile_total - $reported_total)}]
if {$difference > 1e-9 + 1e-6 * $reported_total} {
  lappend failures [format "groups sum to %.6f mW, the timer's total is %.6f mW" [expr {[lindex $sum 3] * 1e3}] [expr {$reported_total * 1e3}]]
}
if {[lindex $sum 3] <= 0} {
  lappend failures "no power counted"
}
set level_total [lindex $sum 3]

# The whole block: each tile counts with its own run's figures, as the sign-off counts it
if {[llength $blocks]} {
  set tile_report $::env(FLOW_TILE_POWER)
  if {![file exists $tile_report]} {
    error "missing tile report $tile_report"
  }
  set channel [open $tile_report]
  set tile_text [read $channel]
  close $channel
  if {![regexp -line {^result PASS$} $tile_text]} {
    error "the tile report $tile_report did not pass"
  }
  set tile_count [llength $members(tiles)]
  if {$tile_count != $phases} {
    lappend failures "tiles: $tile_count found, PHASES = $phases"
  }
  foreach group [concat $group_names sum] {
    if {![regexp -line "^$group +(\\d+) +(\\S+) +(\\S+) +(\\S+) +(\\S+)\$" $tile_text -> count internal switching leakage total]} {
      error "no $group row in $tile_report"
    }
    set tile($group) [list $count [lmap part [list $internal $switching $leakage $total] {expr {$part * 1e-3}}]]
  }
  puts $report ""
  puts $report "block: the top's own cells and $tile_count x $blocks, from $tile_report"
  puts $report $header
  set block_sum {0.0 0.0 0.0 0.0}
  set block_cells 0
  foreach group $group_names {
    lassign $tile($group) count parts
    set parts [lmap own $power($group) part $parts {expr {$own + $tile_count * $part}}]
    puts $report [row $group [expr {[llength $members($group)] + $tile_count * $count}] $parts]
    set block_sum [lmap total $block_sum part $parts {expr {$total + $part}}]
    incr block_cells [expr {[llength $members($group)] + $tile_count * $count}]
  }
  puts $report [row sum $block_cells $block_sum]
  lassign $tile(sum) count parts
  puts $report [row "top_own" $cells $sum]
  puts $report [row "tiles" [expr {$tile_count * $count}] [lmap part $parts {expr {$tile_count * $part}}]]
  set level_total [lindex $block_sum 3]
}

# Against the sign-off's figure
if {[info exists ::env(FLOW_SIGNOFF_REPORT)]} {
  set channel [open $::env(FLOW_SIGNOFF_REPORT)]
  set signoff_text [read $channel]
  close $channel
  if {![regexp {"power_mw": ([-+.e0-9]+)} $signoff_text -> signoff_mw]} {
    error "no power_mw in $::env(FLOW_SIGNOFF_REPORT)"
  }
  puts $report ""
  puts $report [format "total_mw %.4f signoff_mw %.4f difference_pct %+.2f" [expr {$level_total * 1e3}] $signoff_mw \
    [expr {100.0 * ($level_total * 1e3 - $signoff_mw) / $signoff_mw}]]
}

foreach failure $failures {
  puts $report "FAIL $failure"
  puts "FAIL $failure"
}
puts $report [expr {[llength $failures] ? "result FAIL" : "result PASS"}]
close $report
if {[llength $failures]} {
  exit 1
}
