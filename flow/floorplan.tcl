# Tile floorplan: outline from the cell area, rows, taps and the pins of the three edges
source [file join [file dirname [info script]] settings.tcl]
set design $::env(DESIGN)
set result $::env(FLOW_RESULT)
set report_dir $::env(FLOW_REPORTS)
file mkdir $report_dir [file dirname $result]
set_thread_count $threads

# Read
foreach lef $lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_sdc $::env(FLOW_SDC)
source [file join $platform_dir setRC.tcl]

# Cell area, with the growth of the scan swap that follows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set swap_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  foreach {plain scan} $scan_swap {
    if {[string match "${plain}_*" [$master getName]]} {
      set twin [[ord::get_db] findMaster [string map [list $plain $scan] [$master getName]]]
      set growth [expr {([$twin getWidth] - [$master getWidth]) * [$twin getHeight] / double($dbu * $dbu)}]
      set swap_growth [expr {$swap_growth + $growth}]
    }
  }
}

# Port buffers that placement adds, one on each port but the clock
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set clock_port [get_full_name [lindex [get_property [lindex [all_clocks] 0] sources] 0]]
set buffered_ports [expr {[llength [$block getBTerms]] - 1}]
set port_area [expr {$buffered_ports * [$port_buffer getWidth] * [$port_buffer getHeight] / double($dbu * $dbu)}]
set placed_area [expr {$cell_area + $swap_growth + $port_area}]
set core_area [expr {$placed_area / $tile_utilization}]

# Outline
# The top's die is west_strip + phases tiles + (phases - 1) channels + east_block wide and one tile
# plus the corridor high. With die_aspect fixed, the tile height follows from its width, and the
# tile's core (its die less the margin) must hold core_area: a quadratic in the tile width.
set slope [expr {$phases / $die_aspect}]
set base [expr {($west_strip + $east_block + ($phases - 1) * $channel_width) / $die_aspect - $corridor - 2 * $tile_margin}]
set linear [expr {$base - 2 * $tile_margin * $slope}]
set constant [expr {-2 * $tile_margin * $base - $core_area}]
set width [expr {(-$linear + sqrt($linear * $linear - 4 * $slope * $constant)) / (2 * $slope)}]
set height [expr {$base + 2 * $tile_margin + $slope * $width}]

# Snap the core to whole sites and to an even number of rows, so that the tile abuts the top's rails
set core_sites [expr {int(ceil(($width - 2 * $tile_margin) / $site_width))}]
set core_rows [expr {2 * int(ceil(($height - 2 * $tile_margin) / (2 * $row_height)))}]
# A speed grade takes the 1.06 GHz grade's core, so that its outline and pins are the same
if {[info exists tile_core]} {
  lassign $tile_core core_sites core_rows
}
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $tile_margin}]
set die_height [expr {$core_height + 2 * $tile_margin}]
set top_width [expr {$west_strip + $phases * $die_width + ($phases - 1) * $channel_width + $east_block}]
set top_height [expr {$die_height + $corridor}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $tile_margin $tile_margin [expr {$tile_margin + $core_width}] [expr {$tile_margin + $core_height}]]
source [file join $platform_dir openRoad make_tracks.tcl]

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Edge pins
# Each west input sits at the height of the east output that carries it on, so a hop across the
# channel is one straight M4 wire. Lanes are bands from south (lane 0) to north, each with its two
# scan chains at its ends, and the single-bit controls sit in the middle of the edge.
proc bus_bits {block base} {
  set bits {}
  foreach term [$block getBTerms] {
    if {[regexp "^${base}\\\[(\\d+)\\\]\$" [$term getName] -> bit]} {
      lappend bits $bit
    }
  }
  return [lsort -integer $bits]
}

set west_buses {}
set west_singles {}
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL"} continue
  set name [$term getName]
  if {![regexp {^(\w+_in)(\[\d+\])?$} $name -> base index]} continue
  if {$index eq ""} {
    lappend west_singles $base
  } elseif {$base ni $west_buses} {
    lappend west_buses $base
  }
}

set slots {}
set middle [expr {$lanes / 2}]
set scan_bus [lsearch -inline -glob $west_buses scan_*]
set lane_buses [lsearch -all -inline -not -glob $west_buses scan_*]
set chains_per_lane [expr {$scan_chains / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {$lane == $middle} {
    foreach single $west_singles {
      lappend slots $single
    }
    foreach term [$block getBTerms] {
      set name [$term getName]
      if {[$term getIoType] eq "OUTPUT" && [regexp {^\w+_out$} $name] && [$block findBTerm [regsub {_out$} $name _in]] eq "NULL"} {
        lappend slots "-$name"
      }
    }
  }
  set first_chain [expr {$lane * $chains_per_lane}]
  lappend slots "${scan_bus}\[$first_chain\]"
  foreach base $lane_buses {
    set bits [bus_bits $block $base]
    set per_lane [expr {[llength $bits] / $lanes}]
    foreach bit [lrange $bits [expr {$lane * $per_lane}] [expr {($lane + 1) * $per_lane - 1}]] {
      lappend slots "${base}\[$bit\]"
    }
  }
  for {set chain [expr {$first_chain + 1}]} {$chain < $first_chain + $chains_per_lane} {incr chain} {
    lappend slots "${scan_bus}\[$chain\]"
  }
}

# Slot heights on the M4 tracks, spread evenly over the core
set m4_pitch 0.048
set m4_offset 0.012
set slot_pitch [expr {$core_height / [llength $slots]}]
set pin_file [open [file join $report_dir pins.txt] w]
set index 0
foreach slot $slots {
  set y [expr {$tile_margin + ($index + 0.5) * $slot_pitch}]
  set y [expr {$m4_offset + round(($y - $m4_offset) / $m4_pitch) * $m4_pitch}]
  if {[string index $slot 0] eq "-"} {
    set east [string range $slot 1 end]
    place_pin -pin_name $east -layer $pin_layer_edge -location [list $die_width $y] -force_to_die_boundary
    puts $pin_file [format "%8.3f %-24s %s" $y - $east]
  } else {
    set east [regsub {_in(\[|$)} $slot {_out\1}]
    place_pin -pin_name $slot -layer $pin_layer_edge -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name $east -layer $pin_layer_edge -location [list $die_width $y] -force_to_die_boundary
    puts $pin_file [format "%8.3f %-24s %s" $y $slot $east]
  }
  incr index
}
close $pin_file

# North pins
# The clock sits at the middle of the north edge, with scan_en east of it and the phase straps west,
# on M5 tracks halfway between the M5 straps of the grid.
set north_terms {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getIoType] eq "INPUT" && ![regexp {^\w+_in(\[\d+\])?$} $name]} {
    lappend north_terms $name
  }
}
set strap_gaps {}
for {set x [expr {$tile_margin + $m5_offset - $m5_pitch / 2}]} {$x < $die_width} {set x [expr {$x + $m5_pitch}]} {
  if {$x > $tile_margin} {
    lappend strap_gaps $x
  }
}
set center [expr {$die_width / 2}]
set ranked [lsort -real -index 1 [lmap x $strap_gaps {list $x [expr {abs($x - $center)}]}]]
set clock_x [lindex $ranked 0 0]
set m5_track 0.048
set m5_track_offset 0.012
set north_step [expr {10 * $m5_track}]
set east_offset 0
set west_offset 0
foreach name $north_terms {
  if {$name eq $clock_port} {
    set x $clock_x
  } elseif {[string match phase_* $name]} {
    incr west_offset
    set x [expr {$clock_x - $west_offset * $north_step}]
  } else {
    incr east_offset
    set x [expr {$clock_x + $east_offset * $north_step}]
  }
  set x [expr {$m5_track_offset + round(($x - $m5_track_offset) / $m5_track) * $m5_track}]
  place_pin -pin_name $name -layer $pin_layer_north -location [list $x $die_height] -force_to_die_boundary
}

# Record
set summary [open [file join $report_dir floorplan.txt] w]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "scan_swap_growth_um2 %.1f" $swap_growth]
puts $summary [format "port_buffer_area_um2 %.1f" $port_area]
puts $summary [format "core_area_um2 %.1f" [expr {$core_width * $core_height}]]
puts $summary [format "utilization_placed %.3f" [expr {$placed_area / ($core_width * $core_height)}]]
puts $summary [format "tile_die_um %.3f %.3f" $die_width $die_height]
puts $summary [format "tile_core_um %.3f %.3f rows %d" $core_width $core_height $core_rows]
puts $summary [format "top_die_um %.3f %.3f aspect %.3f" $top_width $top_height [expr {$top_width / $top_height}]]
puts $summary [format "edge_pin_slots %d pitch_um %.3f" [llength $slots] $slot_pitch]
close $summary

write_db $result.odb
write_def $result.def
