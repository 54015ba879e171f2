# Top power grid: the tile's lower grid in the top's own regions, M7 to M9 over the whole die
source [file join [file dirname [info script]] settings.tcl]
set result $::env(FLOW_RESULT)
set report_dir $::env(FLOW_REPORTS)
file mkdir $report_dir
set_thread_count $threads

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Supplies, tiles included
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Tiles and channels
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tiles [list [[$inst getBBox] xMin] $inst]
  }
}
set tiles [lmap item [lsort -integer -index 0 $tiles] {lindex $item 1}]
set tile_top [[[lindex $tiles 0] getBBox] yMax]

# The M5 and M6 straps belong to the top's own regions. Temporary obstructions over the channels keep
# them out there, and the tiles' own obstructions keep them off the tiles.
set strap_stops {}
for {set index 0} {$index < [llength $tiles] - 1} {incr index} {
  set left [[[lindex $tiles $index] getBBox] xMax]
  set right [[[lindex $tiles [expr {$index + 1}]] getBBox] xMin]
  foreach layer {M5 M6} {
    lappend strap_stops [odb::dbObstruction_create $block [$tech findLayer $layer] $left 0 $right $tile_top]
  }
}

# The corridor's M5 straps also stay clear of each tile's north pins, which are on M5 too, so that
# the clock, scan_en and the ties reach them straight from the corridor.
set pin_clearance [expr {round(0.5 * $dbu)}]
foreach tile $tiles {
  set north_pins {}
  foreach iterm [$tile getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    if {[$box yMax] == $tile_top} {
      lappend north_pins [$box xMin] [$box xMax]
    }
  }
  set left [expr {[tcl::mathfunc::min {*}$north_pins] - $pin_clearance}]
  set right [expr {[tcl::mathfunc::max {*}$north_pins] + $pin_clearance}]
  lappend strap_stops [odb::dbObstruction_create $block [$tech findLayer M5] $left $tile_top $right [$die yMax]]
}

# Strap offsets are to the centre of the first strap. The corridor's M6 pair lies in its first rows,
# clear of the tiles' M6 obstruction, and the other pairs follow at the tile's M6 pitch.
set corridor_pair [expr {$tile_top / double($dbu) + $row_height + $m6_width / 2 + $m6_spacing}]
set m6_offset_top [expr {fmod($corridor_pair, $m6_pitch)}]
set m9_spacing [expr {$m9_pitch / 2 - $m9_width}]

# Grid
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset_top

# M5 beside the tiles
# The rows of the west strip and the east block take a pair between every two of the tile's pitch.
# A row end more than half a pitch from the nearest pair gets a pair of its own just inside it,
# because its rails are fed from one side only. The east block's west end is set by the last tile,
# not by the strap pitch, and stood 4.1 um from its first pair in R28.
set region_ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $tile_top} {
    dict set region_ends [$box xMin] [$box xMax]
  }
}
set pair_span [expr {2 * $m5_width + $m5_spacing}]
set end_inset [expr {2 * $site_width}]
dict for {west_end east_end} $region_ends {
  set west_end [expr {$west_end / double($dbu)}]
  set east_end [expr {$east_end / double($dbu)}]
  set first_step [expr {int(ceil(($west_end + $m5_width / 2 - $m5_offset) / $region_m5_pitch - 1e-6))}]
  set last_step [expr {int(floor(($east_end - $pair_span + $m5_width / 2 - $m5_offset) / $region_m5_pitch + 1e-6))}]
  set first_center [expr {$m5_offset + $first_step * $region_m5_pitch}]
  set last_center [expr {$m5_offset + $last_step * $region_m5_pitch}]

  set first_middle [expr {$first_step % 2 ? $first_center : $first_center + $region_m5_pitch}]
  set middle_count [expr {int(floor(($last_center - $first_middle) / $m5_pitch + 1e-6)) + 1}]
  if {$middle_count > 0} {
    add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $first_middle \
      -number_of_straps $middle_count
  }

  set end_pairs {}
  if {$first_center - $m5_width / 2 - $west_end > $region_m5_pitch / 2} {
    lappend end_pairs [expr {$west_end + $end_inset + $m5_width / 2}]
  }
  if {$east_end - ($last_center + $pair_span - $m5_width / 2) > $region_m5_pitch / 2} {
    lappend end_pairs [expr {$east_end - $end_inset - $pair_span + $m5_width / 2}]
  }
  foreach center $end_pairs {
    puts [format "M5 pair at a row end, first strap at %.3f um" $center]
    add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $center -number_of_straps 1
  }
}

add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch -offset $m7_offset -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] -pitch $m8_pitch -offset $m8_offset -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_first_center -starts_with POWER -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch $m7_m8_cut_pitch
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Tiles: their M6 supply pins join the M7 straps above them
define_pdn_grid -name tiles -macro -cells bps_tile -grid_over_boundary
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen

foreach obstruction $strap_stops {
  odb::dbObstruction_destroy $obstruction
}

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Feed points
# One point at each bump site of the integration notes that falls on the die, on the M9 strap of its
# net, for the sign-off's power sources.
set m9 [$tech findLayer M9]
set sources [open [file join $report_dir power_sources.toml] w]
puts $sources {[power]}
set missing 0
set column 0
for {set x $m9_first_center} {$x < $die_width} {set x [expr {$x + $m9_pitch / 2}]} {
  set net_name [expr {$column % 2 ? "VSS" : "VDD"}]
  incr column
  for {set y $bump_first_y} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
    set on_strap 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $m9} {
          set px [expr {round($x * $dbu)}]
          set py [expr {round($y * $dbu)}]
          if {$px >= [$wire xMin] && $px <= [$wire xMax] && $py >= [$wire yMin] && $py <= [$wire yMax]} {
            set on_strap 1
          }
        }
      }
    }
    if {$on_strap} {
      lappend points($net_name) [format {["M9", %.1f, %.1f]} $x $y]
    } else {
      incr missing
      puts "no M9 strap of $net_name under the bump site at ($x, $y)"
    }
  }
}
foreach net_name {VDD VSS} {
  puts $sources "sources.$net_name = \[[join $points($net_name) {, }]\]"
}
close $sources
puts "feed points: VDD [llength $points(VDD)], VSS [llength $points(VSS)], off the straps $missing"
if {$missing} {
  error "$missing bump sites have no M9 strap of their net"
}

write_db $result.odb
write_def $result.def
