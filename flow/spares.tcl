# Spare-cell clusters, fixed in every placement region before global placement
source [file join [file dirname [info script]] settings.tcl]
set result $::env(FLOW_RESULT)
set report_dir $::env(FLOW_REPORTS)
file mkdir $report_dir

read_db $::env(FLOW_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Regions
# Rows of the same extent along x form one region. At the top they are named by where they lie
# against the row of tiles, and a level without blocks has its core alone.
set west_edge ""
set east_edge ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {$west_edge eq "" || [$box xMin] < $west_edge} {
    set west_edge [$box xMin]
  }
  if {$east_edge eq "" || [$box xMax] > $east_edge} {
    set east_edge [$box xMax]
  }
}

set regions {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {$west_edge eq ""} {
    set region core
  } elseif {[$box xMax] <= $west_edge} {
    set region west
  } elseif {[$box xMin] >= $east_edge} {
    set region east
  } else {
    set region corridor
  }
  dict lappend regions $region $row
}

# Free sites
# Before global placement only the taps, the ties of the floorplan and the clusters placed so far
# take sites. Spans taken are kept by row height, since rows of one height share their spans.
set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]
set row_origin [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  set first [expr {int(floor(([$box yMin] - $row_origin) / double($row_pitch)))}]
  set last [expr {int(ceil(([$box yMax] - $row_origin) / double($row_pitch))) - 1}]
  for {set index $first} {$index <= $last} {incr index} {
    lappend taken($index) [list [$box xMin] [$box xMax]]
  }
}

proc row_index {row} {
  return [expr {int(round(([[$row getBBox] yMin] - $::row_origin) / double($::row_pitch)))}]
}

proc is_free {spans left right} {
  foreach span $spans {
    if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# The free place nearest to (x, y) in the region's rows, by distance along x plus distance between rows
proc nearest_place {rows master x y} {
  global taken
  set width [$master getWidth]
  set best {}
  foreach row $rows {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    if {$best ne "" && $dy >= [lindex $best 0]} continue
    set first [expr {int(round(($x - $width / 2.0 - [$box xMin]) / double($site)))}]
    set sites [expr {([$box xMax] - [$box xMin] - $width) / $site}]
    for {set step 0} {$step <= 2 * $sites} {incr step} {
      set index [expr {$first + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
      if {$index < 0 || $index > $sites} continue
      set left [expr {[$box xMin] + $index * $site}]
      set cost [expr {$dy + abs($left + $width / 2.0 - $x)}]
      if {$best ne "" && $cost >= [lindex $best 0]} break
      set index_key [row_index $row]
      if {![info exists taken($index_key)]} {
        set taken($index_key) {}
      }
      if {[is_free $taken($index_key) $left [expr {$left + $width}]]} {
        set best [list $cost $row $left]
        break
      }
    }
  }
  if {$best eq ""} {
    error "no free site for [$master getName] near [microns $x] [microns $y]"
  }
  return [lrange $best 1 2]
}

# Clusters
# Every input is tied low by the cluster's tie cell, and the outputs are left open. The spare flop
# also takes SE and SI from the tie, so it stays out of the chains, and hangs on the level's clock
# from the port, or on ring_clk among the ring's registers, so that the tree builder gives it a
# leaf. Placement, repair, recovery and fill leave the spares where they stand: the gates are
# fixed and don't-touch, and the flop is fixed. The tree builder stops at a don't-touch register,
# so the flop is not marked.
set clock_net [[$block findBTerm clk] getNet]
set ring_clock_net ""
if {[$block findBTerm ring_clk] ne "NULL"} {
  set ring_clock_net [[$block findBTerm ring_clk] getNet]
}
set report [open [file join $report_dir spares.txt] w]
set marks [open [file join $report_dir spares_marks.txt] w]
puts $report [format "%-30s %-22s %-7s %9s %9s  %s" name cell flavour x_um y_um region]
set summary {}
foreach region [lsort [dict keys $regions]] {
  set rows [dict get $regions $region]
  lassign [dict get $spare_grid $region] columns grid_rows
  set lefts {}
  set rights {}
  set bottoms {}
  set tops {}
  foreach row $rows {
    set box [$row getBBox]
    lappend lefts [$box xMin]
    lappend rights [$box xMax]
    lappend bottoms [$box yMin]
    lappend tops [$box yMax]
  }
  set left [tcl::mathfunc::min {*}$lefts]
  set right [tcl::mathfunc::max {*}$rights]
  set bottom [tcl::mathfunc::min {*}$bottoms]
  set top [tcl::mathfunc::max {*}$tops]
  set cells $spare_cluster
  if {$region in $spare_strap_regions} {
    set cells $spare_strap_cluster
  }
  if {$region in $spare_flop_regions} {
    lappend cells {*}$spare_flop
  }
  set ring_rows 0
  if {[dict exists $spare_ring_rows $region]} {
    set ring_rows [dict get $spare_ring_rows $region]
  }

  set cluster 0
  for {set row_index 0} {$row_index < $grid_rows} {incr row_index} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$left + ($column + 0.5) * ($right - $left) / double($columns)}]
      set y [expr {$bottom + ($row_index + 0.5) * ($top - $bottom) / double($grid_rows)}]
      set stem "${spare_prefix}${region}_${cluster}"
      set tie_net [odb::dbNet_create $block "${stem}_low"]
      foreach {cell_name kind} $cells {
        set master [$db findMaster $cell_name]
        if {$master eq "NULL"} {
          error "no cell $cell_name"
        }
        lassign [nearest_place $rows $master $x $y] row place_x
        set inst [odb::dbInst_create $block $master "${stem}_$kind"]
        $inst setOrient [$row getOrient]
        $inst setLocation $place_x [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        lappend taken([row_index $row]) [list $place_x [expr {$place_x + [$master getWidth]}]]

        foreach mterm [$master getMTerms] {
          set pin [$mterm getName]
          set type [$mterm getSigType]
          if {$type eq "POWER" || $type eq "GROUND"} continue
          if {[$mterm getIoType] eq "OUTPUT"} {
            if {$kind eq "tie"} {
              [$inst findITerm $pin] connect $tie_net
            }
          } elseif {$pin eq "CLK" && $row_index >= $grid_rows - $ring_rows} {
            [$inst findITerm $pin] connect $ring_clock_net
          } elseif {$pin eq "CLK"} {
            [$inst findITerm $pin] connect $clock_net
          } else {
            [$inst findITerm $pin] connect $tie_net
          }
        }
        if {$kind ne "flop"} {
          $inst setDoNotTouch 1
        }
        set box [$inst getBBox]
        set flavour [expr {[string match *_L $cell_name] ? "LVT" : "RVT"}]
        puts $report [format "%-30s %-22s %-7s %9.3f %9.3f  %s" [$inst getName] $cell_name $flavour \
          [microns [$box xMin]] [microns [$box yMin]] $region]
        puts $marks [format "spare %.3f %.3f %.3f %.3f" [microns [$box xMin]] [microns [$box yMin]] \
          [microns [$box xMax]] [microns [$box yMax]]]
        dict incr summary $region
      }
      $tie_net setDoNotTouch 1
      incr cluster
    }
  }
  dict set clusters $region $cluster
}
close $report
close $marks
global_connect

# Record
set file [open [file join $report_dir spares_summary.txt] w]
foreach region [lsort [dict keys $summary]] {
  puts $file [format "%-9s clusters %2d cells %4d" $region [dict get $clusters $region] [dict get $summary $region]]
}
close $file

write_db $result.odb
write_def $result.def
