# ECO patch of the released routed top: the proved logic patch, placed among locked start cells
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]
set result $::env(FLOW_RESULT)
set report_dir $::env(FLOW_REPORTS)
file mkdir $report_dir
set_thread_count $threads

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

# The proved patch: removed cells, added cells with their pins' nets, and moved data pins
set patch [dict create removed {} added {} endpoints {}]
set patch_file [open $::env(FLOW_PATCH)]
while {[gets $patch_file line] >= 0} {
  set kind [lindex $line 0]
  switch $kind {
    removed { dict lappend patch removed [lindex $line 1] }
    added { dict lappend patch added [dict create name [lindex $line 1] master [lindex $line 2] pins [lindex $line 3]] }
    endpoint {
      dict lappend patch endpoints [dict create register [lindex $line 1] pin [lindex $line 2] \
        old_net [lindex $line 3] net [lindex $line 4]]
    }
    default { error "unknown line in the patch: $line" }
  }
}
close $patch_file
set log [open [file join $report_dir patch.txt] w]

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the database"
  }
  return $net
}

# Start state, for the check at the end
set start_status {}
set start_location {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  dict set start_location [$inst getName] [$inst getLocation]
}

# Removed cells
# Each must drive only cells that go too, or the data pins that the patch moves.
set touched {}
foreach name [dict get $patch removed] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "removed cell $name is not in the database"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
  puts $log "removed [[$inst getMaster] getName] $name"
  odb::dbInst_destroy $inst
}

# Added cells and their nets
set added {}
foreach cell [dict get $patch added] {
  dict for {pin reference} [dict get $cell pins] {
    if {[dict exists $reference new]} {
      set name [dict get $reference new]
      if {[$block findNet $name] eq "NULL"} {
        odb::dbNet_create $block $name
      }
    }
  }
}
foreach cell [dict get $patch added] {
  set name [dict get $cell name]
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "no master [dict get $cell master]"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "cell $name already exists"
  }
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin reference} [dict get $cell pins] {
    set net [find_net [expr {[dict exists $reference new] ? [dict get $reference new] : [dict get $reference old]}]]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
  }
  lappend added $inst
  puts $log "added [dict get $cell master] $name"
}

# Data pins of the registers that differ
foreach endpoint [dict get $patch endpoints] {
  set register [$block findInst [dict get $endpoint register]]
  if {$register eq "NULL"} {
    error "no register [dict get $endpoint register]"
  }
  set iterm [$register findITerm [dict get $endpoint pin]]
  set old_net [$iterm getNet]
  if {[$old_net getName] ne [dict get $endpoint old_net]} {
    error "[dict get $endpoint register] reads [$old_net getName], not [dict get $endpoint old_net]"
  }
  set reference [dict get $endpoint net]
  set net [find_net [expr {[dict exists $reference new] ? [dict get $reference new] : [dict get $reference old]}]]
  $iterm disconnect
  $iterm connect $net
  dict set touched [$old_net getName] 1
  dict set touched [$net getName] 1
  puts $log "moved [dict get $endpoint register]/[dict get $endpoint pin] from [$old_net getName] to [$net getName]"
}

# Nets that the removals left without pins
set dropped 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
    dict unset touched $name
    incr dropped
  }
}
puts $log "nets dropped $dropped"

# Undriven or unread nets would be a patch fault
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
  }
  # An output of a kept cell with several outputs (a full adder's carry or sum) may lose its
  # last reader; that net goes, and the pin stays open.
  if {$drivers == 1 && $loads == 0 && ![string match $eco_cell_pattern $name]} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
    dict unset touched $name
    puts $log "net $name dropped, its driver kept for its other outputs"
    continue
  }
  if {$drivers != 1 || $loads == 0} {
    error "net $name has $drivers drivers and $loads loads after the patch"
  }
}

# Placement
# Each new cell starts at the mean of the cells that drive its old input nets and the registers
# that it feeds, then at the mean of those and of its new neighbours, and is legalized with every
# start cell locked. Fill makes room only under the new cells' start places.
proc pin_point {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set new_names {}
foreach inst $added {
  dict set new_names [$inst getName] 1
}
set anchors {}
set neighbours {}
foreach inst $added {
  set points {}
  set next {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {[dict exists $new_names [$other_inst getName]]} {
        lappend next $other_inst
      } elseif {[$other isOutputSignal] || ([$iterm isOutputSignal] && [[$other_inst getMaster] isSequential])} {
        lappend points [pin_point $other]
      }
    }
  }
  dict set anchors [$inst getName] $points
  dict set neighbours [$inst getName] $next
}
set core [$block getCoreArea]
set position {}
foreach inst $added {
  set points [dict get $anchors [$inst getName]]
  if {[llength $points] == 0} {
    set points [list [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]]
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  dict set position [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    set points [dict get $anchors [$inst getName]]
    foreach other [dict get $neighbours [$inst getName]] {
      lappend points [dict get $position [$other getName]]
    }
    if {[llength $points] == 0} continue
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set position [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}

set fill_pattern [join [lmap pattern $filler_cells {string map {* .*} $pattern}] |]
set margin_x [expr {round($eco_fill_window_x * [$block getDbUnitsPerMicron])}]
set margin_y [expr {round($eco_fill_window_y * [$block getDbUnitsPerMicron])}]
set fill_removed 0
set fill_record {}
foreach inst $added {
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set box [odb::newSetFromRect [expr {round($x) - $margin_x}] [expr {round($y) - $margin_y}] \
    [expr {round($x) + $margin_x}] [expr {round($y) + $margin_y}]]
  foreach filler [$block getInsts] {
    if {![regexp "^($fill_pattern)\$" [[$filler getMaster] getName]]} continue
    set fill_box [$filler getBBox]
    if {[$fill_box xMax] <= round($x) - $margin_x || [$fill_box xMin] >= round($x) + $margin_x} continue
    if {[$fill_box yMax] <= round($y) - $margin_y || [$fill_box yMin] >= round($y) + $margin_y} continue
    puts $log "fill removed [[$filler getMaster] getName] [$filler getName]"
    lappend fill_record [list [$filler getName] [[$filler getMaster] getName] {*}[$filler getLocation] \
      [$filler getOrient] [$filler getPlacementStatus]]
    odb::dbInst_destroy $filler
    incr fill_removed
  }
}
puts $log "fill removed $fill_removed"

foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement $eco_max_displacement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
global_connect
check_placement -verbose -report_file_name [file join $report_dir patch_placement_faults.txt]

# Every start cell that is left stands where it stood
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_location $name] && [dict get $start_location $name] ne [$inst getLocation]} {
    error "start cell $name moved"
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]]} {
    lassign [$inst getLocation] x y
    lassign [dict get $position [$inst getName]] start_x start_y
    puts $log [format "placed %s %s at %.3f %.3f, %.2f um from its start" [[$inst getMaster] getName] [$inst getName] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {(abs($x - $start_x) + abs($y - $start_y)) / 1000.0}]]
  }
}
puts $log "cells added [llength $added]"
puts $log "cells removed [llength [dict get $patch removed]]"

# Fill taken out, which the final stage puts back where no new cell stands
set fill_file [open $result.fill.txt w]
foreach record $fill_record {
  puts $fill_file $record
}
close $fill_file

set touched_file [open $result.touched.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $touched_file $name
}
close $touched_file
close $log

write_db $result.odb
write_def $result.def
