# Flat timing of the top with all sixteen tiles linked from their own netlist, at one corner
source [file join [file dirname [info script]] settings.tcl]
set corner [string toupper $::env(FLOW_CORNER)]
set report_dir $::env(FLOW_REPORTS)
file mkdir $report_dir
# The flat view is timed in OpenSTA: the layout tool's timer read paths inside the tiles up to
# 56 ps worse here than OpenSTA and than the tile alone, with path delays that match none of the
# cells' arcs (run R14).

set skew_limit 100.0
# Clock tree rules of the specification: neighbouring tiles' mean arrivals, and the registers on
# the sample and LLR ports against the mean arrival that the port budgets count from
set neighbour_limit 40.0
set port_register_limit 30.0

# Insertion-delay budget of the specification, the mean arrival from the clk port at the registers.
# A register's arrival is taken midway between its early and late arrival, as for the port
# budgets' reference and the sign-off's latency. The late mean, with the late derates on the
# whole clock path, is reported beside it.
array set insertion_budget {SS 350.0 TT 350.0 FF 200.0}
set failures {}

foreach vt [concat $design_vts $repair_vts] {
  foreach lib $libs($corner,$vt) {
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
# file did not match would leave thousands, so more than a thousand fails the run.
with_output_to_variable annotation {report_parasitic_annotation}
regexp {Found (\d+) unannotated} $annotation -> unannotated
regexp {Found (\d+) partially} $annotation -> partial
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

# Clock arrival at every register of the main clock
# The arrival property gives the propagated latency even where the clock is ideal, so skew is
# measured only with propagated clocks, and a run with ideal clocks can't pass.
set arrivals {}
if {$propagated} {
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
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
if {$neighbour_step > $neighbour_limit} {
  lappend failures [format "neighbours: tiles %s and %d differ by %.1f ps, limit %.0f" $neighbour_hop [expr {$neighbour_hop + 1}] $neighbour_step $neighbour_limit]
}

# Registers on the sample and LLR ports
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

# Hops
# A hop leaves tile k on its east edge and enters tile k + 1 on its west edge: the chain carries
# the candidates, the feed the samples with the reset wave, and scan the chains.
set hop_kinds {
  chain {^(best_metric|second_metric|best_phase|best_symbol)_}
  feed {^(feed_valid|feed_data|rst)_}
  scan {^scan_}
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
set insertion 0.0
if {$registers} {
  set insertion [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 3}]] / $registers}]
  set insertion_late [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 0}]] / $registers}]
  if {$insertion > $insertion_budget($corner)} {
    lappend failures [format "insertion %.1f ps mean over %d registers, budget %.0f" $insertion $registers $insertion_budget($corner)]
  }
}
if {$skew > $skew_limit} {
  lappend failures [format "skew %.1f ps over %d registers, limit %.0f" $skew $registers $skew_limit]
}

set summary [open [file join $report_dir summary.txt] w]
puts $summary "corner $corner"
puts $summary "clocks $::env(FLOW_CLOCKS)"
puts $summary "top_netlist $::env(FLOW_TOP_NETLIST)"
puts $summary "tile_netlist $::env(FLOW_TILE_NETLIST)"
puts $summary "top_spef $::env(FLOW_TOP_SPEF)"
puts $summary "tile_spef $::env(FLOW_TILE_SPEF)"
puts $summary "unannotated_drivers $unannotated"
puts $summary "partially_annotated_drivers $partial"
puts $summary [format "setup_wns_ps %.1f" $setup_wns]
puts $summary [format "setup_tns_ps %.1f" $setup_tns]
puts $summary [format "hold_wns_ps %.1f" $hold_wns]
puts $summary [format "hold_tns_ps %.1f" $hold_tns]
puts $summary "registers $registers"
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
puts $summary [format "port_registers %d worst_offset_ps %.1f %s" $port_count $port_offset $port_worst]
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
