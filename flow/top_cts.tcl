# Top clock trees, then setup and hold repair at SS and FF against the built trees
source [file join [file dirname [info script]] settings.tcl]
set result $::env(FLOW_RESULT)
set report_dir $::env(FLOW_REPORTS)
file mkdir $report_dir
set_thread_count $threads

# Topology, which a comparison run may set from outside
if {[info exists ::env(FLOW_CLOCK_TOPOLOGY)]} {
  set clock_topology $::env(FLOW_CLOCK_TOPOLOGY)
}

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
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer(top) -clock $top_clock_layers
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_middle [expr {$die_width / 2}]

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
set corridor_y [expr {[lindex [center [lindex $tile_pins 0]] 1] + $row_height}]

# Main clock
if {$clock_topology eq "corridor"} {
  # A balanced tree along the north corridor. Each level puts one buffer in the middle of a group
  # of nodes of the level below (clock_tree_groups, from the tile clk pins up to the root between the
  # two middle tiles), so every tile pin is the same number of buffers and nearly the same wire
  # length from the root. A feed of repeaters brings the port's edge to the root. The tree is built
  # from the leaves up, so each insertion only moves loads of the port's net.
  set trunk_cells {}
  set nodes {}
  foreach iterm $tile_pins {
    lappend nodes [list [lindex [center $iterm] 0] [list [pin_name $iterm]]]
  }
  set level 0
  foreach group_size $clock_tree_groups {
    incr level
    set y [expr {$corridor_y + 3 * $level * $row_height}]
    set parents {}
    for {set first 0} {$first < [llength $nodes]} {incr first $group_size} {
      set group [lrange $nodes $first [expr {$first + $group_size - 1}]]
      set x_mid [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2.0}]
      set inputs {}
      foreach node $group {
        lappend inputs {*}[lindex $node 1]
      }
      set cell [get_full_name [insert_buffer -buffer_cell $clock_trunk_cell -load_pins $inputs \
        -location [list $x_mid $y] -buffer_name clk_node_$level -net_name clk_node_$level]]
      lappend trunk_cells $cell
      lappend parents [list $x_mid [list "$cell/A"]]
    }
    set nodes $parents
  }
  if {[llength $nodes] != 1} {
    error "clock_tree_groups {$clock_tree_groups} do not join $tile_count tiles into one root"
  }
  lassign [lindex $nodes 0] x_root below

  # The top's own flops at each end hang on an end tap of their own. The west tap is fed from the
  # repeater at the port, and the east tap from a driver beside the root, so that each can be
  # delayed to the tiles' registers after its subtree is built.
  set west_sinks {}
  set east_sinks {}
  foreach iterm $own_sinks {
    if {[lindex [center $iterm] 0] < $die_middle} {
      lappend west_sinks [pin_name $iterm]
    } else {
      lappend east_sinks [pin_name $iterm]
    }
  }
  set end_tap(west) [get_full_name [insert_buffer -buffer_cell $clock_tap_cell -load_pins $west_sinks \
    -location [list [expr {$west_strip / 2}] $corridor_y] -buffer_name clk_tap_west -net_name clk_west]]
  set end_tap(east) [get_full_name [insert_buffer -buffer_cell $clock_tap_cell -load_pins $east_sinks \
    -location [list [expr {$die_width - $east_block / 2}] $corridor_y] -buffer_name clk_tap_east -net_name clk_east]]
  set y [expr {$corridor_y + 3 * $level * $row_height}]
  set east_driver [get_full_name [insert_buffer -buffer_cell $clock_trunk_cell -load_pins [list "$end_tap(east)/A"] \
    -location [list $x_root $y] -buffer_name clk_east_feed -net_name clk_east_feed]]
  lappend trunk_cells $east_driver
  lappend below "$east_driver/A"

  # Feed from the west port to the root, in equal segments no longer than the repeater spacing,
  # with the first repeater at the port
  set y [expr {$corridor_y + 3 * ($level + 1) * $row_height}]
  set segments [expr {int(ceil($x_root / $clock_repeater_spacing))}]
  for {set step [expr {$segments - 1}]} {$step >= 0} {incr step -1} {
    if {$step == 0} {
      set x $clock_port_repeater_x
      lappend below "$end_tap(west)/A"
    } else {
      set x [expr {$x_root * $step / double($segments)}]
    }
    set cell [get_full_name [insert_buffer -buffer_cell $clock_trunk_cell -load_pins $below \
      -location [list $x $y] -buffer_name clk_feed -net_name clk_feed]]
    lappend trunk_cells $cell
    set below [list "$cell/A"]
  }
  lappend trunk_cells $end_tap(west) $end_tap(east)
  set_dont_touch [get_cells $trunk_cells]
  detailed_placement

  # Wide, double-spaced wires for every net of the trunk but the taps' own
  create_ndr -name clock_trunk -width $clock_trunk_width -spacing $clock_trunk_spacing
  set trunk_nets [list [get_full_name [get_nets -of_objects [get_ports clk]]]]
  foreach cell $trunk_cells {
    if {$cell eq $end_tap(west) || $cell eq $end_tap(east)} continue
    lappend trunk_nets [get_full_name [get_nets -of_objects [get_pins $cell/Y]]]
  }
  foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net $net
  }
  # Repair prices these nets at the default width and would buffer them for slew
  set_dont_touch [get_nets $trunk_nets]

  # Subtrees of the two end taps, and the ring clock's own tree
  set subtree_nets {}
  foreach cell [list $end_tap(west) $end_tap(east)] {
    lappend subtree_nets [get_full_name [get_nets -of_objects [get_pins $cell/Y]]]
  }
  lappend subtree_nets [get_full_name [get_nets -of_objects [get_ports ring_clk]]]
  clock_tree_synthesis -clk_nets $subtree_nets \
    -buf_list $clock_buffers -root_buf $clock_tap_cell -max_slew $cts_max_slew -max_skew $top_cts_max_skew
} else {
  # Each tile's clk pin is a sink at the insertion delay that its timing view gives
  # (max_clock_tree_path), so the top's own flops at both ends come out balanced to the tiles'
  # registers. ring_clk gets its own tree among the ring's flops in the east block.
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_trunk_cell -max_slew $cts_max_slew -max_skew $top_cts_max_skew

  # The builder's upper nets carry its own double-spaced rule; they get the wide rule instead
  create_ndr -name clock_trunk -width $clock_trunk_width -spacing $clock_trunk_spacing
  set trunk_rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
  set trunk_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL" && [$net getNonDefaultRule] ne $trunk_rule} {
      lappend trunk_nets [$net getName]
    }
  }
  foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net $net
  }
  set_dont_touch [get_nets $trunk_nets]
  puts "wide rule on [llength $trunk_nets] nets of the tree"
}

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
# End taps of the corridor tree
# The builder's subtrees under the end taps are shallower than a tile's own tree, so each end tap
# gets delay buffers ahead of it until its flops' mean arrival at SS meets the mean over every
# register, tiles included.
if {$clock_topology eq "corridor"} {
  # The trunk's wide wires, as extracted on the routed corridor, stand in for the clock's wire
  # estimate while the end taps are balanced.
  set_wire_rc -clock -resistance $clock_trunk_resistance -capacitance $clock_trunk_capacitance
  estimate_parasitics -placement
  foreach side {west east} sinks [list $west_sinks $east_sinks] {
    for {set round 0} {$round < 24} {incr round} {
      set total 0.0
      foreach pin $sinks {
        set total [expr {$total + [lindex [arrival ss $pin] 1]}]
      }
      set own [expr {$total / [llength $sinks]}]
      set gap [expr {[mean_clock_arrival clk ss] - $own}]
      puts [format "end tap %s: flops %.1f ps, gap %.1f ps" $side $own $gap]
      if {$gap < $clock_balance_step} break
      lassign [center [[ord::get_db_block] findITerm "$end_tap($side)/A"]] x y
      set feed_net [get_nets -of_objects [get_pins $end_tap($side)/A]]
      unset_dont_touch [get_cells $end_tap($side)]
      unset_dont_touch $feed_net
      set cell [insert_buffer -buffer_cell $clock_delay_cell -load_pins [list "$end_tap($side)/A"] \
        -location [list $x $y] -buffer_name clk_delay_$side -net_name clk_delay_$side]
      set_dont_touch [list $cell [get_cells $end_tap($side)]]
      set_dont_touch $feed_net
      detailed_placement
      estimate_parasitics -placement
    }
  }
  set_wire_rc -clock -layer $wire_rc_clock_layer
  estimate_parasitics -placement
}

tree_figures tree

# Repair
unset_dont_use *_ASAP7_75t_SL
set_dont_use [lsearch -all -inline -not -exact $dont_use_cells *_ASAP7_75t_SL]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $top_hold_margin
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
