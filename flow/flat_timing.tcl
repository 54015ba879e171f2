# Flat timing of the top with all sixteen tiles linked from their own netlist, at one corner in one mode
source [file join [file dirname [info script]] settings.tcl]
set corner [string toupper $::env(FLOW_CORNER)]
set report_dir $::env(FLOW_REPORTS)
file mkdir $report_dir
# The functional mode (func) judges the timing and the clock tree's rules, the scan shift mode
# (shift) the timing only, with every scan link between blocks as a hop of its own.
set mode $::env(FLOW_MODE)
if {$mode ni {func shift}} {
  error "FLOW_MODE '$mode' is neither func nor shift"
}
set functional [expr {$mode eq "func"}]
# The flat view is timed in OpenSTA: the layout tool's timer read paths inside the tiles up to
# 56 ps worse here than OpenSTA and than the tile alone, with path delays that match none of the
# cells' arcs (run R14).

set skew_limit 100.0
# Clock tree rules of the specification: neighbouring tiles' mean arrivals, and the registers on
# the sample and LLR ports against the mean arrival that the port budgets count from
set neighbour_limit 16.0
# Hop hold budget of the specification: late arrival of the receiver's tile clock against the
# sender's early one, past their shared trunk
set hop_offset_limit 16.0
set port_register_limit 30.0

# Insertion-delay budget of the specification, the mean arrival from the clk port at the registers.
# A register's arrival is taken midway between its early and late arrival, as for the port
# budgets' reference and the sign-off's latency. The late mean, with the late derates on the
# whole clock path, is reported beside it.
array set insertion_budget {SS 350.0 TT 350.0 FF 200.0}
set failures {}

# In the shift mode scan_en holds every clock gate open, and the kit's gates then pass no rising
# edge: the condition of their falling-only CLK to GCLK arc, (ENA) + (!ENA * SE), is constant 1, which
# disables the arc without a condition, the only one that carries the rise. Every register behind a
# gate would lose its clock and its paths. The shift mode reads copies of the kit's files with that
# condition removed, and the functional mode reads them as they are.
set mended_arcs 0
foreach vt [concat $design_vts $repair_vts] {
  foreach lib $libs($corner,$vt) {
    if {!$functional && [file extension $lib] eq ".lib"} {
      set file [open $lib]
      set text [read $file]
      close $file
      set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
      if {$count} {
        set copy [file join $report_dir [file tail $lib]]
        set file [open $copy w]
        puts -nonewline $file $text
        close $file
        read_liberty $copy
        file delete $copy
        incr mended_arcs $count
        continue
      }
    }
    read_liberty $lib
  }
}
read_verilog $::env(FLOW_TILE_NETLIST)
read_verilog $::env(FLOW_TOP_NETLIST)
# A cell missing from the Liberty would link as an empty box and cut its paths, so it stops the run.
if {![link_design -no_black_boxes sagitta_bps]} {
  error "the netlists name cells that no $corner Liberty file has"
}

# Parasitics
# The tile's file describes one tile and is read once for each instance.
set tiles {}
foreach cell [get_cells -filter "ref_name == bps_tile"] {
  regexp {(\d+)} [get_full_name $cell] -> index
  lappend tiles [list $index $cell]
}
set tiles [lmap item [lsort -integer -index 0 $tiles] {lindex $item 1}]
if {[llength $tiles] != $phases} {
  lappend failures "tiles: [llength $tiles] linked, PHASES = $phases"
}
read_spef $::env(FLOW_TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(FLOW_TILE_SPEF)
}

# A few drivers (full-adder carry outputs among them) stay without parasitics. A level or tile whose
# file did not match would leave thousands, so more than a thousand fails the run. The spares'
# outputs are open and have no parasitics, so they are counted apart.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated} $annotation -> unannotated] || ![regexp {Found (\d+) partially} $annotation -> partial]} {
  error "report_parasitic_annotation gave no count: $annotation"
}
set spare_outputs 0
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+)$} $line -> pin] && [regexp "(^|/)${spare_prefix}\[^/\]*/\[^/\]+\$" $pin]} {
    incr spare_outputs
  }
}
set unannotated [expr {$unannotated - $spare_outputs}]
if {$unannotated + $partial > 1000} {
  lappend failures "parasitics: $unannotated drivers without and $partial in part"
}

# Constraints
# Port budgets count from the mean register arrival only once the tree is built, so the flag is set
# before the constraints are read.
set propagated [expr {$::env(FLOW_CLOCKS) eq "propagated"}]
set ::clock_tree_built $propagated
read_sdc $::env(FLOW_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}

report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > [file join $report_dir setup.txt]
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > [file join $report_dir hold.txt]
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]

# Registers without a rising clock edge
# In the shift mode every register of either clock must see its clock's rising edge, which a clock
# gate's arcs can withhold (see the Liberty above). Such a register reads an arrival of -INF late and
# INF early; it is counted here and left out of the arrivals below.
proc clocked {pin} {
  foreach property {arrival_max_rise arrival_min_rise} {
    set value [get_property $pin $property]
    if {!($value > -1e30 && $value < 1e30)} {
      return 0
    }
  }
  return 1
}
set unclocked 0
if {!$functional && $propagated} {
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![clocked $pin]} {
      if {!$unclocked} {
        set first_unclocked [get_full_name $pin]
      }
      incr unclocked
    }
  }
  if {$unclocked} {
    lappend failures "clock: $unclocked registers get no rising clock edge, $first_unclocked among them"
  }
}

# Clock arrival at every register of the main clock
# The arrival property gives the propagated latency even where the clock is ideal, so skew is
# measured only with propagated clocks, and a run with ideal clocks can't pass.
set arrivals {}
if {$propagated} {
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {!$functional && ![clocked $pin]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    lappend arrivals [list $late $early [get_full_name $pin] [expr {($late + $early) / 2.0}]]
  }
} else {
  lappend failures "skew: not measured with ideal clocks"
}
set registers [llength $arrivals]
set skew 0.0
if {$propagated && $registers == 0} {
  lappend failures "skew: no register of clk found"
} elseif {$registers} {
  set by_late [lsort -real -index 0 $arrivals]
  set earliest [lindex $by_late 0]
  set latest [lindex $by_late end]
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  set early_late [expr {[lindex $latest 0] - [tcl::mathfunc::min {*}[lmap item $arrivals {lindex $item 1}]]}]
}

# Mean arrival of each tile
set tile_means {}
foreach tile $tiles {
  set prefix "[get_full_name $tile]/"
  set sum 0.0
  set count 0
  foreach item $arrivals {
    if {[string first $prefix [lindex $item 2]] == 0} {
      set sum [expr {$sum + [lindex $item 3]}]
      incr count
    }
  }
  lappend tile_means [expr {$count ? [format %.1f [expr {$sum / $count}]] : "-"}]
  if {$propagated && !$count} {
    lappend failures "skew: no register of clk found in [get_full_name $tile]"
  }
}

# Largest step between neighbouring tiles' mean arrivals
set neighbour_step 0.0
set neighbour_hop -
for {set index 1} {$index < [llength $tile_means]} {incr index} {
  set step [expr {abs([lindex $tile_means $index] - [lindex $tile_means [expr {$index - 1}]])}]
  if {$step > $neighbour_step} {
    set neighbour_step $step
    set neighbour_hop [expr {$index - 1}]
  }
}
if {$functional && $neighbour_step > $neighbour_limit} {
  lappend failures [format "neighbours: tiles %s and %d differ by %.1f ps, limit %.0f" $neighbour_hop [expr {$neighbour_hop + 1}] $neighbour_step $neighbour_limit]
}

# Clock offset of each hop
# The hop hold budget lets the receiver's tile clock arrive late by at most hop_offset_limit against
# the sender's: the receiver's late arrival at its tile's first clock cell, less the sender's early
# one, less the credit for the trunk that both share (late less early at their last common driver).
proc leaf_pins {net direction} {
  lmap pin [get_pins -quiet -of_objects $net -filter "direction == $direction"] {
    if {[get_property $pin is_hierarchical]} continue
    set pin
  }
}
proc clock_chain {net} {
  set chain {}
  while {1} {
    set driver [leaf_pins $net output]
    if {[llength $driver] != 1} break
    lappend chain [get_full_name $driver]
    set inputs [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    if {[llength $inputs] != 1} break
    set net [get_nets -of_objects $inputs]
  }
  return $chain
}
proc tile_clock_root {tile} {
  set root [leaf_pins [get_nets [get_full_name $tile]/clk] input]
  if {[llength $root] != 1} {
    return ""
  }
  return $root
}
proc tile_clock_net {tile} {
  foreach net [get_nets -of_objects [get_pins [get_full_name $tile]/clk]] {
    if {[string first "[get_full_name $tile]/" [get_full_name $net]] != 0} {
      return $net
    }
  }
  return ""
}
set hop_offset 0.0
set hop_offset_hop -
set hop_offsets {}
if {$propagated} {
  set roots [lmap tile $tiles {tile_clock_root $tile}]
  for {set index 1} {$index < [llength $roots]} {incr index} {
    set sender [lindex $roots [expr {$index - 1}]]
    set receiver [lindex $roots $index]
    if {$sender eq "" || $receiver eq ""} {
      lappend failures "hop clocks: no single clock cell behind the clk pin of tile [expr {$index - 1}] or $index"
      break
    }
    set common ""
    set sender_chain [clock_chain [tile_clock_net [lindex $tiles [expr {$index - 1}]]]]
    foreach name [clock_chain [tile_clock_net [lindex $tiles $index]]] {
      if {$name in $sender_chain} {
        set common [get_pins $name]
        break
      }
    }
    if {$common eq ""} {
      lappend failures "hop clocks: tiles [expr {$index - 1}] and $index share no clock driver"
      break
    }
    set credit [expr {[get_property $common arrival_max_rise] - [get_property $common arrival_min_rise]}]
    set offset [expr {[get_property $receiver arrival_max_rise] - [get_property $sender arrival_min_rise] - $credit}]
    lappend hop_offsets [format %.1f $offset]
    if {$offset > $hop_offset} {
      set hop_offset $offset
      set hop_offset_hop [expr {$index - 1}]
    }
  }
  if {$hop_offset > $hop_offset_limit} {
    lappend failures [format "hop clocks: the receiver of hop %s is clocked %.1f ps after its sender, limit %.0f" $hop_offset_hop $hop_offset $hop_offset_limit]
  }
}

# Registers on the sample and LLR ports, whose budgets are the functional mode's
if {$functional} {
  set port_registers {}
  foreach path [find_timing_paths -from [get_ports {in_valid in_data*}] -group_path_count 100000 -endpoint_path_count 1] {
    lappend port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
  }
  foreach path [find_timing_paths -to [get_ports {out_valid out_llr*}] -group_path_count 100000 -endpoint_path_count 1] {
    lappend port_registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
  }
  set port_registers [lsort -unique $port_registers]
  set port_offset 0.0
  set port_worst -
  set port_count 0
  if {$registers} {
    set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 3}]] / $registers}]
    foreach item $arrivals {
      if {[lsearch -exact $port_registers [file dirname [lindex $item 2]]] < 0} continue
      incr port_count
      set offset [expr {abs([lindex $item 3] - $mean)}]
      if {$offset > $port_offset} {
        set port_offset $offset
        set port_worst [lindex $item 2]
      }
    }
  }
  if {$propagated && $port_count == 0} {
    lappend failures "port registers: none found on the sample and LLR ports"
  } elseif {$port_offset > $port_register_limit} {
    lappend failures [format "port registers: %s is %.1f ps from the mean arrival, limit %.0f" $port_worst $port_offset $port_register_limit]
  }
}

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

proc tile_pins {tile pattern} {
  set found {}
  foreach pin [get_pins -of_objects $tile] {
    if {[regexp $pattern [get_name $pin]]} {
      lappend found $pin
    }
  }
  return $found
}

# Worst slack of the paths to a set of pins, or empty where no path is constrained
proc worst_to {kind pins} {
  if {![llength $pins]} {
    return ""
  }
  set paths [find_timing_paths -path_delay $kind -to $pins -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# Scan links between blocks, for the shift mode
# A link runs from a register's output or an input port, through buffers and inverters only, to a
# register's scan input (SI of the kit's scan flops) in another block: a tile, or the top's own
# logic. Every such link crosses a tile's pins, so it is found from the nets on those pins. Nets of a
# clock or at a constant in this mode carry no link and are skipped, which also keeps the scan
# enable's tree out of the search. Links are keyed by their scan input, since the nets between two
# tiles are seen from both.
set block_prefixes {}
for {set index 0} {$index < [llength $tiles]} {incr index} {
  lappend block_prefixes "[get_full_name [lindex $tiles $index]]/" $index
}
proc pin_block {pin} {
  global block_prefixes
  set name [get_full_name $pin]
  foreach {prefix index} $block_prefixes {
    if {[string first $prefix $name] == 0} {
      return $index
    }
  }
  return top
}
proc is_repeater {cell} {
  global repeater_refs
  set ref [get_property $cell ref_name]
  if {![info exists repeater_refs($ref)]} {
    set lib_cell [get_property $cell liberty_cell]
    set repeater_refs($ref) [expr {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])}]
  }
  return $repeater_refs($ref)
}
proc lib_pin {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  return ""
}
# Leaf pins and ports that a net reaches past buffers and inverters
proc sinks_past_repeaters {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [sta::net_load_pins $net] {
      set cell [expr {[get_property $load is_port] ? "" : [get_cells -of_objects $load]}]
      if {$cell ne "" && [is_repeater $cell]} {
        lappend nets {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend found $load
      }
    }
  }
  return $found
}
# The leaf pin or port that drives a net past buffers and inverters, or empty where it has not one driver
proc source_past_repeaters {net} {
  while {1} {
    set drivers [sta::net_driver_pins $net]
    if {[llength $drivers] != 1} {
      return ""
    }
    set driver [lindex $drivers 0]
    if {[get_property $driver is_port]} {
      return $driver
    }
    set cell [get_cells -of_objects $driver]
    if {![is_repeater $cell]} {
      return $driver
    }
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    if {$net eq ""} {
      return ""
    }
  }
}

set scan_links [dict create]
if {!$functional} {
  foreach tile $tiles {
    foreach pin [get_pins -of_objects $tile] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set drivers [sta::net_driver_pins $net]
      if {[llength $drivers] == 1 && ([sta::is_clock [lindex $drivers 0]] || [sta::pin_sim_logic_value [lindex $drivers 0]] in {0 1})} continue
      foreach sink [sinks_past_repeaters $net] {
        if {[get_property $sink is_port] || [get_property $sink lib_pin_name] ne "SI"} continue
        set name [get_full_name $sink]
        if {[dict exists $scan_links $name]} continue
        set source [source_past_repeaters $net]
        set from [expr {$source eq "" ? "none" : [pin_block $source]}]
        set to [pin_block $sink]
        if {$from ne $to} {
          dict set scan_links $name [list $from $to $sink]
        }
      }
    }
  }
}

# Scan links by hop: tile k to tile k + 1, the top's chains into tile 0 (west) and tile 15 into the
# top's chains (east). Each hop carries every chain once. A link anywhere else is a fault of the
# stitching, and so is a flop at a link's end that the mode does not hold in shift.
set last [expr {[llength $tiles] - 1}]
array set link_sinks {}
set unshifted 0
dict for {name link} $scan_links {
  lassign $link from to sink
  if {$from eq "top" && $to == 0} {
    set hop west
  } elseif {$from eq $last && $to eq "top"} {
    set hop east
  } elseif {[string is integer -strict $from] && [string is integer -strict $to] && $to == $from + 1} {
    set hop $from
  } else {
    lappend failures "scan: a link from block $from into block $to, not between neighbours, ends at $name"
    continue
  }
  lappend link_sinks($hop) $sink
  set enable [lib_pin [get_cells -of_objects $sink] SE]
  if {$enable eq "" || [sta::pin_sim_logic_value $enable] ne "1"} {
    incr unshifted
  }
}
if {$unshifted} {
  lappend failures "scan: $unshifted flops at the links' ends are not held in shift (SE not at 1)"
}

# Hops
# A hop leaves tile k on its east edge and enters tile k + 1 on its west edge: the chain carries
# the candidates, the feed the samples with the reset wave, and scan the chains. The shift mode
# times the chain and the feed by their pins as here, and its scan hops by their links.
set hop_kinds {
  chain {^(best_metric|second_metric|best_phase|best_symbol)_}
  feed {^(feed_valid|feed_data|rst)_}
  scan {^scan_}
}
if {!$functional} {
  set hop_kinds [dict remove $hop_kinds scan]
}
# One row of the shift mode's scan hops, to the scan inputs at their links' ends
proc scan_hop {index kind hop} {
  global link_sinks scan_chains failures hop_file hops
  set sinks [expr {[info exists link_sinks($hop)] ? $link_sinks($hop) : {}}]
  if {[llength $sinks] != $scan_chains} {
    lappend failures "hop $index $kind: [llength $sinks] scan links, SCAN_CHAINS = $scan_chains"
  }
  set setup [worst_to max $sinks]
  set hold [worst_to min $sinks]
  if {$setup eq "" || $hold eq ""} {
    lappend failures "hop $index $kind: no timed path to [llength $sinks] scan inputs"
    return
  }
  puts $hop_file [format "%-4s %-6s %10.1f %10.1f" $index $kind $setup $hold]
  lappend hops [list $index $kind $setup $hold]
}
set hop_file [open [file join $report_dir hops.txt] w]
puts $hop_file [format "%-4s %-6s %10s %10s" hop kind setup_ps hold_ps]
set hops {}
for {set index 0} {$index < [llength $tiles] - 1} {incr index} {
  set sender [lindex $tiles $index]
  set receiver [lindex $tiles [expr {$index + 1}]]
  foreach {kind pattern} $hop_kinds {
    set outputs [tile_pins $sender "${pattern}.*out(\\\[|$)"]
    set inputs [tile_pins $receiver "${pattern}.*in(\\\[|$)"]
    # The sender's east pins reach only the receiver, and the timer traces a path through the
    # sender's hierarchical pin but not also through the receiver's on the same net.
    set setup [worst_through max $outputs]
    set hold [worst_through min $outputs]
    if {$setup eq "" || $hold eq ""} {
      lappend failures "hop $index $kind: no timed path through [llength $outputs] outputs and [llength $inputs] inputs"
      continue
    }
    puts $hop_file [format "%-4s %-6s %10.1f %10.1f" $index $kind $setup $hold]
    lappend hops [list $index $kind $setup $hold]
  }
  if {!$functional} {
    scan_hop $index scan $index
  }
}

# End hops: from the input stage into tile 0, and from the last tile into the east block
foreach {index kind tile pattern} [list west end [lindex $tiles 0] {_in(\[|$)} east end [lindex $tiles end] {_out(\[|$)}] {
  set pins [tile_pins $tile $pattern]
  set setup [worst_through max $pins]
  set hold [worst_through min $pins]
  if {$setup eq "" || $hold eq ""} {
    lappend failures "hop $index: no timed path through [llength $pins] pins of [get_full_name $tile]"
    continue
  }
  puts $hop_file [format "%-4s %-6s %10.1f %10.1f" $index $kind $setup $hold]
  lappend hops [list $index $kind $setup $hold]
}
if {!$functional} {
  scan_hop west scan west
  scan_hop east scan east
}
close $hop_file

# Verdict at this corner: setup at the slow corner only, hold and skew at both
proc worst_endpoint {kind} {
  set path [lindex [find_timing_paths -path_delay $kind -sort_by_slack -group_path_count 1] 0]
  return [get_full_name [get_property $path endpoint]]
}
proc worst_hop {hops column} {
  if {![llength $hops]} {
    return "no hop timed"
  }
  set worst [lindex [lsort -real -index $column $hops] 0]
  return [format "hop %s %s %.1f ps" [lindex $worst 0] [lindex $worst 1] [lindex $worst $column]]
}
if {$setup_wns > 1e6 || $hold_wns > 1e6} {
  lappend failures "no constrained path"
} else {
  if {$corner eq "SS" && $setup_wns < 0} {
    lappend failures [format "setup %.1f ps at %s, worst %s" $setup_wns [worst_endpoint max] [worst_hop $hops 2]]
  }
  if {$hold_wns < 0} {
    lappend failures [format "hold %.1f ps at %s, worst %s" $hold_wns [worst_endpoint min] [worst_hop $hops 3]]
  }
}
# The shift mode holds every hop to the same rule, so that a failing hop is named
if {!$functional} {
  foreach hop $hops {
    lassign $hop index kind setup hold
    if {$corner eq "SS" && $setup < 0} {
      lappend failures [format "hop %s %s: setup %.1f ps" $index $kind $setup]
    }
    if {$hold < 0} {
      lappend failures [format "hop %s %s: hold %.1f ps" $index $kind $hold]
    }
  }
}
set insertion 0.0
if {$registers} {
  set insertion [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 3}]] / $registers}]
  set insertion_late [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 0}]] / $registers}]
  if {$functional && $insertion > $insertion_budget($corner)} {
    lappend failures [format "insertion %.1f ps mean over %d registers, budget %.0f" $insertion $registers $insertion_budget($corner)]
  }
}
if {$functional && $skew > $skew_limit} {
  lappend failures [format "skew %.1f ps over %d registers, limit %.0f" $skew $registers $skew_limit]
}

set summary [open [file join $report_dir summary.txt] w]
puts $summary "corner $corner"
if {!$functional} {
  puts $summary "mode $mode"
  puts $summary "sdc $::env(FLOW_SDC)"
}
puts $summary "clocks $::env(FLOW_CLOCKS)"
puts $summary "top_netlist $::env(FLOW_TOP_NETLIST)"
puts $summary "tile_netlist $::env(FLOW_TILE_NETLIST)"
puts $summary "top_spef $::env(FLOW_TOP_SPEF)"
puts $summary "tile_spef $::env(FLOW_TILE_SPEF)"
if {!$functional} {
  puts $summary "liberty_mended_arcs $mended_arcs"
}
puts $summary "unannotated_drivers $unannotated"
puts $summary "spare_open_outputs $spare_outputs"
puts $summary "partially_annotated_drivers $partial"
puts $summary [format "setup_wns_ps %.1f" $setup_wns]
puts $summary [format "setup_tns_ps %.1f" $setup_tns]
puts $summary [format "hold_wns_ps %.1f" $hold_wns]
puts $summary [format "hold_tns_ps %.1f" $hold_tns]
puts $summary "registers $registers"
if {!$functional} {
  puts $summary "unclocked_registers $unclocked"
}
if {$registers} {
  puts $summary [format "clock_arrival_earliest_ps %.1f %s" [lindex $earliest 0] [lindex $earliest 2]]
  puts $summary [format "clock_arrival_latest_ps %.1f %s" [lindex $latest 0] [lindex $latest 2]]
  puts $summary [format "insertion_mean_ps %.1f" $insertion]
  puts $summary [format "insertion_mean_late_ps %.1f" $insertion_late]
  puts $summary [format "skew_ps %.1f" $skew]
  puts $summary [format "skew_late_to_early_ps %.1f" $early_late]
}
puts $summary "tile_mean_arrival_ps $tile_means"
puts $summary [format "neighbour_step_ps %.1f tiles %s" $neighbour_step $neighbour_hop]
puts $summary "hop_clock_offset_ps $hop_offsets"
puts $summary [format "hop_clock_offset_worst_ps %.1f hop %s" $hop_offset $hop_offset_hop]
if {$functional} {
  puts $summary [format "port_registers %d worst_offset_ps %.1f %s" $port_count $port_offset $port_worst]
} else {
  puts $summary "scan_links [dict size $scan_links]"
}
puts $summary "hop_worst_setup [worst_hop $hops 2]"
puts $summary "hop_worst_hold [worst_hop $hops 3]"
foreach failure $failures {
  puts $summary "FAIL $failure"
}
puts $summary [expr {[llength $failures] ? "result FAIL" : "result PASS"}]
close $summary

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
