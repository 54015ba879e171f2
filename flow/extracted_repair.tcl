# Repair on extracted wires, for the routed tile and top
# Sourced by route.tcl and top_route.tcl with the design routed and timed at ss and ff, after
# hold_repair.tcl.

# Extraction reaches the timer only through a SPEF, read once for each corner
proc extract_wires {spef} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $spef
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

# Setup and hold are repaired on the extracted wires, and the nets whose pins changed are routed
# again. Rerouting takes back part of the gain, so this goes on for up to repair_rounds rounds,
# until the setup margin and half the hold margin are left. The tile's timing view declares a
# minimum period without the reconvergence credit, which the top's sign-off holds the tiles' clk
# pins to, and a tile left at half the setup margin (10.9 ps at SS) gave a view that missed the
# period by 0.45 ps (run R22). Hold is repaired only in a round that starts under half its margin:
# the repair prices wires a little worse than extraction, and rounds that chased setup added 130
# to 167 hold buffers each to the tile when they also repaired hold (runs R16 and R22).
proc repair_extracted_wires {spef setup_margin hold_margin route_arguments} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= $::repair_rounds} {incr round} {
    extract_wires $spef
    set setup_worst [sta::worst_slack -max]
    set hold_worst [sta::worst_slack -min]
    puts [format "repair round %d: setup %.1f ps, hold %.1f ps" $round $setup_worst $hold_worst]
    set trace [open $::hold_trace a]
    puts $trace [format "extracted wires, round %d: setup %.1f ps, hold %.1f ps on entry, %d ends under the %.1f ps hold margin" \
      $round $setup_worst $hold_worst [ends_under $hold_margin] $hold_margin]
    close $trace
    if {$setup_worst >= $setup_margin && $hold_worst >= $hold_margin / 2.0} break

    set before {}
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [$inst getLocation]
    }
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin
    if {$hold_worst < $hold_margin / 2.0} {
      repair_hold $hold_margin $::hold_trace "extracted wires, round $round"
    }
    detailed_placement
    set moved 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
      incr moved
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    global_route -end_incremental
    puts "repair round $round: $moved cells added or moved"
    detailed_route {*}$route_arguments
  }
}
