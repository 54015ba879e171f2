# Top scan chains by location, from a first global placement
# Sourced by top_place.tcl with the design loaded. Main chain c runs scan_in[c], the west flops of
# band c, tile 0 to tile 15 (whose links the RTL already makes), the east flops of band c, then
# scan_out[c]. The ring chain runs scan_ring_in, every ring_clk flop, then scan_ring_out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_middle [expr {[[$block getDieArea] xMax] / 2.0 / $dbu}]

# Clock port of a net, through clock gates and buffers
proc clock_port {net} {
  while {$net ne "NULL"} {
    set terms [$net getBTerms]
    if {[llength $terms]} {
      return [[lindex $terms 0] getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      foreach input {CLK A} {
        set pin [$inst findITerm $input]
        if {$pin ne "NULL"} {
          set next [$pin getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

# Flops by domain and end
# A synchronizer's second stage rides behind its first stage, so that no chain ends on a first stage.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    regexp {(\d+)} [$inst getName] -> index
    lappend tiles [list $index $inst]
  }
}
set tiles [lmap item [lsort -integer -index 0 $tiles] {lindex $item 1}]
set first_tile [lindex $tiles 0]
set last_tile [lindex $tiles end]

set west {}
set east {}
set ring {}
array set second_stage {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[string match ${spare_prefix}* $name]} continue
  if {[string match *second_stage* $name]} {
    set first [$block findInst [string map {second_stage first_stage} $name]]
    if {$first ne "NULL"} {
      set second_stage([$first getName]) $inst
      continue
    }
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  if {$domain eq "ring_clk"} {
    lappend ring [list $inst $x $y]
  } elseif {$domain ne "clk"} {
    error "[$inst getName] is clocked from '$domain'"
  } elseif {$x < $die_middle} {
    lappend west [list $inst $x $y]
  } else {
    lappend east [list $inst $x $y]
  }
}

# Bands and order
# Each end is cut into scan_chains bands from south to north, so that chain c stays near the
# heights of the tiles' chain c pins. Within a band the chain runs west to east and zigzags up and
# down columns of scan_column um.
proc bands {flops} {
  global scan_chains
  set flops [lsort -real -index 2 $flops]
  set count [llength $flops]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set band($chain) {}
  }
  set rank 0
  foreach flop $flops {
    lappend band([expr {$rank * $scan_chains / $count}]) $flop
    incr rank
  }
  return [array get band]
}

proc zigzag {flops} {
  global scan_column
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr {int($x / $scan_column)}]
    lappend keyed [list $inst $column [expr {$column % 2 ? -$y : $y}]]
  }
  return [lmap item [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {lindex $item 0}]
}

# Links, QN to SI, from a net; returns the net of the last flop
proc link {net flops chain_file label} {
  global block second_stage
  foreach inst $flops {
    set members [list $inst]
    if {[info exists second_stage([$inst getName])]} {
      lappend members $second_stage([$inst getName])
    }
    foreach member $members {
      [$member findITerm SI] connect $net
      set output [$member findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_link_[$member getName]"]
        $output connect $net
      }
      puts $chain_file "$label [$member getName]"
    }
  }
  return $net
}

proc flop_count {flops} {
  global second_stage
  set count 0
  foreach inst $flops {
    incr count [expr {[info exists second_stage([$inst getName])] ? 2 : 1}]
  }
  return $count
}

set chain_file [open [file join $report_dir scan_chains.txt] w]
array set west_band [bands $west]
array set east_band [bands $east]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  # West end: scan_in[c] to tile 0
  set tile_input [$first_tile findITerm "scan_in\[$chain\]"]
  set west_flops [zigzag $west_band($chain)]
  if {[llength $west_flops]} {
    set net [$tile_input getNet]
    $tile_input disconnect
    $tile_input connect [link $net $west_flops $chain_file "$chain west"]
  }

  # East end: tile 15 to scan_out[c]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set east_flops [zigzag $east_band($chain)]
  if {[llength $east_flops]} {
    set net [$port getNet]
    $port disconnect
    $net rename "scan_east_$chain"
    set last [link $net $east_flops $chain_file "$chain east"]
    $port connect $last
  }
  puts [format "scan chain %2d: %3d west and %3d east flops around the tiles" $chain \
    [flop_count $west_flops] [flop_count $east_flops]]
}

# Ring chain
# Nearest neighbour from scan_ring_in, which with both ring scan pins on the east edge keeps the
# chain inside the ring's own cluster.
set port [$block findBTerm scan_ring_in]
set net [$port getNet]
if {$net eq "NULL"} {
  set net [odb::dbNet_create $block scan_ring_in]
  $port connect $net
}
set box [$port getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
set left $ring
set ordered {}
while {[llength $left]} {
  set best 0
  set best_distance Inf
  set index 0
  foreach flop $left {
    set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  lassign [lindex $left $best] inst x y
  lappend ordered $inst
  set left [lreplace $left $best $best]
}
set last [link $net $ordered $chain_file ring]
set port [$block findBTerm scan_ring_out]
$port disconnect
$port connect $last
puts [format "ring scan chain: %3d flops" [flop_count $ordered]]
close $chain_file

# Tie cells and nets left without loads
# The RTL ties scan_ring_out low, and that tie may now drive nothing.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set loads [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
global_connect
