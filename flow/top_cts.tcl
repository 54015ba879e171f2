# Top clock trees, then setup repair at SS and FF against the built trees
# Hold is repaired only on extracted wires after routing, since the estimates here read the tile
# pins up to 10 ps away from the extracted wires (run R19).
source [file join [file dirname [info script]] settings.tcl]
set result $::env(FLOW_RESULT)
set report_dir $::env(FLOW_REPORTS)
file mkdir $report_dir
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
read_sdc $::env(FLOW_SDC)
source [file join $platform_dir setRC.tcl]
set_wire_rc -clock -layer $wire_rc_clock_layer
# The trunk's M6 and M7 wires are estimated as extracted at the tabulated width and wide spacing
foreach layer {M6 M7} {
  set_layer_rc -layer $layer -resistance [lindex $trunk_wire_rc 0] -capacitance [lindex $trunk_wire_rc 1]
}
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer(top) -clock $top_clock_layers
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_middle [expr {$die_width / 2}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set main_period [get_property [get_clocks clk] period]

proc center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Tiles and their clock pins, west to east
set clock_net [[$block findBTerm clk] getNet]
set tile_pins {}
set own_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend tile_pins [list [lindex [center $iterm] 0] $iterm]
  } else {
    lappend own_sinks $iterm
  }
}
set tile_pins [lmap item [lsort -real -index 0 $tile_pins] {lindex $item 1}]
set tile_count [llength $tile_pins]

# Main clock
# The tile pins fall into clock_groups groups of neighbours, each driven by a group driver at the
# group's middle. Group drivers pair up under hubs, hubs under hubs, up to one root, and a repeater
# at the port feeds the root. The wires are drawn at the width that the extraction rules tabulate,
# so no edge runs longer than clock_repeater_spacing without a repeater. Every edge of a level gets
# the same number of repeaters, so each tile pin is the same number of stages from the port. The
# top's own registers hang on an end tap at each end of the row, fed by the end group's driver.
set west_sinks {}
set east_sinks {}
foreach iterm $own_sinks {
  if {[lindex [center $iterm] 0] < $die_middle} {
    lappend west_sinks $iterm
  } else {
    lappend east_sinks $iterm
  }
}

# End taps, each in the middle of its registers and gates
foreach side {west east} sinks [list $west_sinks $east_sinks] {
  set x_sum 0.0
  set y_sum 0.0
  foreach iterm $sinks {
    lassign [center $iterm] x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  set location [list [expr {$x_sum / [llength $sinks]}] [expr {$y_sum / [llength $sinks]}]]
  set end_tap($side) [get_full_name [insert_buffer -buffer_cell $clock_tap_cell \
    -load_pins [lmap iterm $sinks {pin_name $iterm}] -location $location \
    -buffer_name clk_tap_$side -net_name clk_$side]]
}

# Subtrees of the end taps
# The builder balances the branches behind clock gates only in a tree that starts at a clock's
# source, and not on a list of nets (the corridor tree of R09 lost its skew there). So each end
# tap is the source of a clock of its own while its subtree is built, and the tile pins are off
# the clock net meanwhile.
foreach iterm $tile_pins {
  $iterm disconnect
}
delete_clock [get_clocks clk]
foreach side {west east} {
  create_clock -name clk_$side -period $main_period [get_pins $end_tap($side)/Y]
}
unset_dont_use [concat $clock_buffers $clock_tap_cell]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_tap_cell -max_slew $cts_max_slew -max_skew $top_cts_max_skew
delete_clock [get_clocks {clk_west clk_east}]
read_sdc $::env(FLOW_SDC)
foreach iterm $tile_pins {
  $iterm connect $clock_net
}

# Repeaters on the edge from a parent at x_parent to the cell whose input is pin, bottom up
# Returns the input pin that the parent drives.
proc repeat_edge {pin x_parent x_child count name} {
  global clock_repeater_cell y_trunk
  for {set index $count} {$index >= 1} {incr index -1} {
    set x [expr {$x_parent + ($x_child - $x_parent) * $index / ($count + 1.0)}]
    set cell [get_full_name [insert_buffer -buffer_cell $clock_repeater_cell -load_pins $pin \
      -location [list $x $y_trunk] -buffer_name ${name}_$index -net_name ${name}_$index]]
    lappend ::trunk_cells $cell
    set pin $cell/A
  }
  return $pin
}

proc repeat_count {length} {
  return [expr {max(0, int(ceil($length / $::clock_repeater_spacing)) - 1)}]
}

# Group drivers
set y_trunk [expr {$die_height - $corridor / 2.0 + 0.5}]
set group_size [expr {$tile_count / $clock_groups}]
set trunk_cells {}
set level {}
for {set group 0} {$group < $clock_groups} {incr group} {
  set members [lrange $tile_pins [expr {$group * $group_size}] [expr {($group + 1) * $group_size - 1}]]
  set loads [lmap iterm $members {pin_name $iterm}]
  set x_group [expr {([lindex [center [lindex $members 0]] 0] + [lindex [center [lindex $members end]] 0]) / 2.0}]
  if {$group == 0} {
    lappend loads $end_tap(west)/A
  }
  if {$group == $clock_groups - 1} {
    lappend loads $end_tap(east)/A
  }
  set cell [get_full_name [insert_buffer -buffer_cell $clock_group_cell -load_pins $loads \
    -location [list $x_group $y_trunk] -buffer_name clk_group_$group -net_name clk_group_$group]]
  lappend trunk_cells $cell
  lappend level [list $x_group $cell/A]
}

# Hubs, level by level, with the repeaters of the edges below them
set depth 0
while {[llength $level] > 1} {
  incr depth
  set pairs {}
  set longest 0.0
  foreach {left right} $level {
    set x_hub [expr {([lindex $left 0] + [lindex $right 0]) / 2.0}]
    lappend pairs [list $x_hub $left $right]
    set longest [expr {max($longest, abs($x_hub - [lindex $left 0]), abs([lindex $right 0] - $x_hub))}]
  }
  set count [repeat_count $longest]
  set next {}
  foreach pair $pairs {
    lassign $pair x_hub left right
    set hub_index [llength $next]
    set loads {}
    foreach child [list $left $right] side {west east} {
      lappend loads [repeat_edge [lindex $child 1] $x_hub [lindex $child 0] $count clk_edge_${depth}_${hub_index}_$side]
    }
    set cell [get_full_name [insert_buffer -buffer_cell $clock_hub_cell -load_pins $loads \
      -location [list $x_hub $y_trunk] -buffer_name clk_hub_${depth}_$hub_index -net_name clk_hub_${depth}_$hub_index]]
    lappend trunk_cells $cell
    lappend next [list $x_hub $cell/A]
  }
  set level $next
}

# Feed from the port to the root
lassign [lindex $level 0] x_root root_pin
set count [repeat_count [expr {$x_root - $clock_port_repeater_x}]]
set feed_pin [repeat_edge $root_pin $clock_port_repeater_x $x_root $count clk_feed]
lappend trunk_cells [get_full_name [insert_buffer -buffer_cell $clock_port_cell -load_pins $feed_pin \
  -location [list $clock_port_repeater_x $y_trunk] -buffer_name clk_port -net_name clk_port]]
set_dont_touch [get_cells [concat $trunk_cells $end_tap(west) $end_tap(east)]]
detailed_placement
puts "clock trunk: [llength $trunk_cells] cells, [expr {$depth + 2}] levels above the groups"

# Trunk wires at the tabulated width with a wide spacing, held to M6 and M7
create_ndr -name clock_trunk -spacing $clock_trunk_spacing
set trunk_nets [list [get_full_name [get_nets -of_objects [get_ports clk]]]]
foreach cell $trunk_cells {
  lappend trunk_nets [get_full_name [get_nets -of_objects [get_pins $cell/Y]]]
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
set_net_routing -layers $top_clock_layers [get_nets $trunk_nets]
set_dont_touch [get_nets $trunk_nets]

# Legalize the tree's cells
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# Port budgets against the built trees
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Tree figures before repair
report_clock_skew -setup -digits 1 > [file join $report_dir cts_skew.txt]
report_clock_skew -hold -digits 1 >> [file join $report_dir cts_skew.txt]
report_clock_skew -hold -include_internal_latency -digits 1 >> [file join $report_dir cts_skew.txt]

# Rising arrival at a pin, early and late
proc arrival {corner pin} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin]}
  regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  return [list $early $late]
}

# Worst slack through each set of pins in turn
proc worst_through {kind args} {
  set through {}
  foreach pins $args {
    lappend through -through $pins
  }
  set paths [find_timing_paths -path_delay $kind {*}$through -group_path_count 1]
  if {![llength $paths]} {
    return NaN
  }
  return [get_property [lindex $paths 0] slack]
}

# Tile clock pins, mean register arrivals, and the hops at their worst corner
proc tree_figures {label} {
  global tile_pins report_dir
  set file [open [file join $report_dir cts_$label.txt] w]
  foreach corner {ss ff} {
    set pin_arrivals {}
    foreach iterm $tile_pins {
      lassign [arrival $corner [pin_name $iterm]] early late
      lappend pin_arrivals $late
      puts $file [format "%s %-24s early %7.1f late %7.1f" $corner [[$iterm getInst] getName] $early $late]
    }
    set steps {}
    for {set index 1} {$index < [llength $pin_arrivals]} {incr index} {
      lappend steps [expr {abs([lindex $pin_arrivals $index] - [lindex $pin_arrivals [expr {$index - 1}]])}]
    }
    puts $file [format "%s tile_pin_arrival_ps %.1f to %.1f" $corner [tcl::mathfunc::min {*}$pin_arrivals] [tcl::mathfunc::max {*}$pin_arrivals]]
    puts $file [format "%s neighbour_step_ps %.1f" $corner [tcl::mathfunc::max {*}$steps]]
    puts $file [format "%s mean_register_arrival_ps %.1f" $corner [mean_clock_arrival clk $corner]]
    puts $file [format "%s mean_ring_arrival_ps %.1f" $corner [mean_clock_arrival ring_clk $corner]]
  }
  for {set index 0} {$index < [llength $tile_pins] - 1} {incr index} {
    set sender [[[lindex $tile_pins $index] getInst] getName]
    set receiver [[[lindex $tile_pins [expr {$index + 1}]] getInst] getName]
    set hold [worst_through min [get_pins $sender/feed_data_out*] [get_pins $receiver/feed_data_in*]]
    set setup [worst_through max [get_pins $sender/best_metric_out*] [get_pins $receiver/best_metric_in*]]
    puts $file [format "hop %2d feed_hold_ps %7.1f chain_setup_ps %7.1f" $index $hold $setup]
  }
  puts $file [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
  puts $file [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
  puts $file [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
  puts $file [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
  close $file
}
tree_figures tree

# Repair
unset_dont_use *_ASAP7_75t_SL
set_dont_use [lsearch -all -inline -not -exact $dont_use_cells *_ASAP7_75t_SL]
# The functional constraints hold scan_en at 0, and the timer gives a constant net no slew, so the
# enable's tree is freed for the design repair, which then sees its slews as the sign-off does.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
source [file join [file dirname [info script]] clock_gates.tcl]
clock_gates_slvt
detailed_placement
check_placement -verbose -report_file_name [file join $report_dir cts_placement_faults.txt]
estimate_parasitics -placement

# Record
tree_figures repaired
report_design_area
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > [file join $report_dir cts_setup.txt]
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > [file join $report_dir cts_hold.txt]

write_db $result.odb
write_def $result.def
