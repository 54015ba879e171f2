# Top floorplan: the row of tiles, the top's own rows, ties and the pins of the short edges
source [file join [file dirname [info script]] settings.tcl]
set design $::env(DESIGN)
set result $::env(FLOW_RESULT)
set report_dir $::env(FLOW_REPORTS)
file mkdir $report_dir [file dirname $result]
set_thread_count $threads

# Read
foreach lef [concat $lefs $::env(FLOW_MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $slow_libs $::env(FLOW_MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_sdc $::env(FLOW_SDC)
source [file join $platform_dir setRC.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc units {value} {
  return [expr {round($value * $::dbu)}]
}

# Tiles, sorted by their index along the row
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    regexp {(\d+)} [$inst getName] -> index
    lappend tiles [list $index $inst]
  }
}
set tiles [lmap item [lsort -integer -index 0 $tiles] {lindex $item 1}]
set tile_count [llength $tiles]
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]

# Die
set die_width [expr {$west_strip + $tile_count * $tile_width + ($tile_count - 1) * $channel_width + $east_block}]
set die_height [expr {$tile_height + $corridor}]
set die_width [microns [units $die_width]]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source [file join $platform_dir openRoad make_tracks.tcl]

# Tile row
# Each origin sits on the M5 track pitch, so that the tiles' north pins stay on the top's tracks, and
# at y = 0, so that every west and east pin is on an M4 track. All tiles are R0, so the east hop pins
# of tile k face the west hop pins of tile k + 1 at the same heights.
set m5_track 0.048
set tile_file [open [file join $report_dir tiles.txt] w]
set index 0
foreach tile $tiles {
  set x [expr {$west_strip + $index * ($tile_width + $channel_width)}]
  set x [expr {round($x / $m5_track) * $m5_track}]
  $tile setOrient R0
  $tile setLocation [units $x] 0
  $tile setPlacementStatus FIRM
  puts $tile_file [format "%2d %-22s x %8.3f" $index [$tile getName] $x]
  incr index
}
close $tile_file
set first_tile [[lindex $tiles 0] getBBox]
set last_tile [[lindex $tiles end] getBBox]
set west_edge [microns [$first_tile xMin]]
set east_edge [microns [$last_tile xMax]]

# Rows
# The rows of the floorplan are cut to the west strip and the east block beside the tiles, and run
# the whole length of the die in the corridor above them. The corridor's rows start one row above
# the tiles, since a rail on the tiles' north edge would lie on their obstructions.
set corridor_bottom [expr {$tile_height + $row_height}]
set row_area [list \
  [list $tile_margin $tile_margin [expr {$west_edge - $row_halo}] $tile_height] \
  [list [expr {$east_edge + $row_halo}] $tile_margin [expr {$die_width - $tile_margin}] $tile_height] \
  [list $tile_margin $corridor_bottom [expr {$die_width - $tile_margin}] [expr {$die_height - $tile_margin}]]]
set site_master [[lindex [$block getRows] 0] getSite]
set row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_list [list [$box yMin] [$box yMax] [$row getOrient]]
  odb::dbRow_destroy $row
}
set row_count 0
foreach row $row_list {
  lassign $row bottom top orient
  foreach area $row_area {
    lassign $area left area_bottom right area_top
    if {[microns $bottom] < $area_bottom - 0.001 || [microns $top] > $area_top + 0.001} continue
    set first_site [expr {int(ceil($left / $site_width))}]
    set last_site [expr {int(floor($right / $site_width))}]
    odb::dbRow_create $block "ROW_$row_count" $site_master [units [expr {$first_site * $site_width}]] $bottom \
      $orient HORIZONTAL [expr {$last_site - $first_site}] [units $site_width]
    incr row_count
  }
}

# Channels
# The channels carry only the straight hop wires, so they get no rows and are blocked for placement.
for {set index 0} {$index < $tile_count - 1} {incr index} {
  set left [microns [[[lindex $tiles $index] getBBox] xMax]]
  set right [microns [[[lindex $tiles [expr {$index + 1}]] getBBox] xMin]]
  create_blockage -region [list $left 0 $right $tile_height]
}

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 0 -halo_width_y 0

# Tie cells
# Synthesis ties every strap and tile 0's chain inputs to one cell of each level. Each tile pin gets
# a tie of its own beside it instead, in the corridor for the straps on the north edge and in the
# west strip for the chain inputs, which is also what the repair would make of a shared tie.
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set tie_count 0
foreach tile $tiles {
  regexp {(\d+)} [$tile getName] -> tile_index
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set tie "NULL"
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        set tie $driver
      }
    }
    if {$tie eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    set name "tie_${tile_index}_[regsub -all {[^A-Za-z0-9]+} $pin _]"
    set inst [odb::dbInst_create $block [[$tie getInst] getMaster] [string trimright $name _]]
    set tie_net [odb::dbNet_create $block "[$inst getName]_net"]
    [$inst findITerm [[$tie getMTerm] getName]] connect $tie_net
    $iterm disconnect
    $iterm connect $tie_net
    lassign [pin_center $iterm] x y
    if {$y >= $tile_height - 0.1} {
      set y $corridor_bottom
    } else {
      set x [expr {$x - $row_halo - 0.5}]
    }
    $inst setLocation [units $x] [units $y]
    $inst setPlacementStatus PLACED
    incr tie_count
  }
}
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]] || [string match tie_* [$inst getName]]} continue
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

# Edge pins
# Each pin takes the free M4 track nearest to the height that it wants, with pin_spacing tracks at
# least between neighbours. The west inputs want the heights of the tile 0 pins that their registers
# drive, so that each is a short straight wire through the strip. The east outputs want the heights
# of the tile 15 pins that feed them, the LLRs the bands of their lanes, and the ring the corridor.
set m4_pitch 0.048
set m4_offset 0.012
set pin_spacing 4
proc place_edge {edge wanted} {
  global block die_width die_height m4_pitch m4_offset pin_spacing pin_layer_edge tile_margin report_file
  set tracks [expr {int(($die_height - $m4_offset) / $m4_pitch)}]
  set lowest [expr {int(ceil(($tile_margin - $m4_offset) / $m4_pitch))}]
  set highest [expr {int(floor(($die_height - $tile_margin - $m4_offset) / $m4_pitch))}]
  set taken {}
  set x [expr {$edge eq "west" ? 0 : $die_width}]
  foreach item [lsort -real -index 1 $wanted] {
    lassign $item name y
    set goal [expr {round(($y - $m4_offset) / $m4_pitch)}]
    for {set step 0} {$step < $tracks} {incr step} {
      set track [expr {$goal + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
      if {$track < $lowest || $track > $highest} continue
      set free 1
      foreach other $taken {
        if {abs($other - $track) < $pin_spacing} {
          set free 0
          break
        }
      }
      if {$free} break
    }
    lappend taken $track
    set y [expr {$m4_offset + $track * $m4_pitch}]
    place_pin -pin_name $name -layer $pin_layer_edge -location [list $x $y] -force_to_die_boundary
    puts $report_file [format "%-5s %8.3f %-22s wanted %8.3f" $edge $y $name [lindex $item 1]]
  }
}

proc tile_pin_height {tile pin} {
  return [lindex [pin_center [$tile findITerm $pin]] 1]
}

proc tile_pin_span {tile pattern} {
  set heights {}
  foreach iterm [$tile getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      lappend heights [lindex [pin_center $iterm] 1]
    }
  }
  return [list [tcl::mathfunc::min {*}$heights] [tcl::mathfunc::max {*}$heights]]
}

set report_file [open [file join $report_dir pins.txt] w]
set first [lindex $tiles 0]
set last [lindex $tiles end]
set corridor_middle [expr {$tile_height + $corridor / 2}]

# West edge
set west_faces {in_data feed_data_in in_valid feed_valid_in rst_n rst_in scan_in scan_in}
set wanted {}
foreach term [$block getBTerms] {
  set name [$term getName]
  regexp {^(\w+?)(\[\d+\])?$} $name -> base bit
  if {[dict exists $west_faces $base]} {
    lappend wanted [list $name [tile_pin_height $first "[dict get $west_faces $base]$bit"]]
  }
}
lappend wanted [list clk $corridor_middle] [list scan_en [expr {$corridor_middle + 0.5}]]
place_edge west $wanted

# East edge
lassign [tile_pin_span $last {best_symbol_out*}] llr_low llr_high
set llr_bits 0
set ring_ports {ring_clk ring_rst_n ring_in_valid ring_in_data ring_out_valid ring_out_data scan_ring_in scan_ring_out}
set ring_pins {}
foreach term [$block getBTerms] {
  regexp {^(\w+?)(\[(\d+)\])?$} [$term getName] -> base bit number
  if {$base eq "out_llr"} {
    incr llr_bits
  } elseif {$base in $ring_ports} {
    lappend ring_pins [list [$term getName] [lsearch $ring_ports $base] [expr {$number eq "" ? 0 : $number}]]
  }
}
set ring_pins [lsort -integer -index 2 $ring_pins]
set ring_pins [lsort -integer -index 1 $ring_pins]
set wanted {}
set slot 0
foreach pin $ring_pins {
  lappend wanted [list [lindex $pin 0] [expr {$tile_height + 0.2 + $slot * $pin_spacing * $m4_pitch}]]
  incr slot
}
foreach term [$block getBTerms] {
  set name [$term getName]
  regexp {^(\w+?)(\[(\d+)\])?$} $name -> base bit number
  if {$base eq "out_llr"} {
    lappend wanted [list $name [expr {$llr_low + ($number + 0.5) * ($llr_high - $llr_low) / $llr_bits}]]
  } elseif {$base eq "out_valid"} {
    lappend wanted [list $name [tile_pin_height $last best_valid_out]]
  } elseif {$base eq "scan_out"} {
    lappend wanted [list $name [tile_pin_height $last "scan_out$bit"]]
  }
}
place_edge east $wanted
close $report_file

# Record
set summary [open [file join $report_dir floorplan.txt] w]
puts $summary [format "top_die_um %.3f %.3f aspect %.3f" $die_width $die_height [expr {$die_width / $die_height}]]
puts $summary [format "tile_um %.3f %.3f count %d" $tile_width $tile_height $tile_count]
set channels {}
for {set index 0} {$index < $tile_count - 1} {incr index} {
  lappend channels [expr {[microns [[[lindex $tiles [expr {$index + 1}]] getBBox] xMin]] - [microns [[[lindex $tiles $index] getBBox] xMax]]}]
}
puts $summary [format "channel_um %.3f to %.3f" [tcl::mathfunc::min {*}$channels] [tcl::mathfunc::max {*}$channels]]
puts $summary [format "west_strip_um %.3f east_block_um %.3f" $west_edge [expr {$die_width - $east_edge}]]
puts $summary "rows $row_count"
puts $summary "tie_cells $tie_count"
close $summary

write_db $result.odb
write_def $result.def
