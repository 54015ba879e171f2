# Metal-only ECO: the proved patch's pins moved onto spare nets and routed, every cell and every
# other wire as they stand
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]
set result $::env(FLOW_RESULT)
set report_dir $::env(FLOW_REPORTS)
file mkdir $report_dir
set_thread_count $threads

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the database"
  }
  return $net
}

# Start state, for the check at the end
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# The touched nets keep to the lowest layers
set touched {}
set moved_cells {}
set patch {}
set patch_file [open $::env(FLOW_PATCH)]
while {[gets $patch_file line] >= 0} {
  lappend patch $line
  if {[lindex $line 0] eq "rewire"} {
    dict set touched [lindex $line 3] 1
    dict set touched [lindex $line 4] 1
  }
}
close $patch_file
set_routing_layers -signal $eco_metal_layers -clock $top_clock_layers
set_net_routing -layers $eco_metal_layers [dict keys $touched]

# Edits inside one incremental session, so that the router learns each of them. A spare tie net is
# don't-touch, so the mark is lifted for the move only. The net that loses a pin keeps its wires
# but for the branch to that pin (FLOW_TRIM), so its other vias and wires stay on the masks.
set log [open [file join $report_dir rewire.txt] w]
global_route -start_incremental
foreach line $patch {
  switch [lindex $line 0] {
    rewire {
      lassign $line - name pin old_name new_name
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "no cell $name in the database"
      }
      set iterm [$inst findITerm $pin]
      set old_net [$iterm getNet]
      if {$old_net eq "NULL" || [$old_net getName] ne $old_name} {
        error "$name/$pin is not on $old_name"
      }
      set net [find_net $new_name]
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $net setDoNotTouch $held
      lappend moved_cells $inst
      puts $log "moved $name/$pin ([[$inst getMaster] getName]) from $old_name to $new_name"
    }
    spare {
      lassign $line - name cluster function
      if {[$block findInst $name] eq "NULL"} {
        error "no spare $name in the database"
      }
      puts $log "spare $name of $cluster: $function"
    }
    default { error "unknown line in the patch: $line" }
  }
}
set encoder [odb::dbWireEncoder]
source $::env(FLOW_TRIM)
foreach inst $moved_cells {
  $inst setLocation {*}[$inst getLocation]
}
global_route -end_incremental -congestion_report_file [file join $report_dir eco_congestion.rpt]

set drc_report [file join $report_dir eco_route_drc.rpt]
detailed_route -output_drc $drc_report -verbose 1
set check_report [file join $report_dir eco_route_check.rpt]
detailed_route -check_only -output_drc $check_report
set wiring [check_wiring]

# The router's count, from its report: a report that has text but no violation is unread
proc report_faults {file_name} {
  if {![file exists $file_name]} {
    error "no report $file_name"
  }
  set channel [open $file_name]
  set text [read $channel]
  close $channel
  set count [regexp -all -nocase -line {^\s*violation} $text]
  if {$count == 0 && [string trim $text] ne ""} {
    error "$file_name has text but no violation that could be read"
  }
  return $count
}
set faults [report_faults $check_report]

# Every touched net routed, every cell as it was
set open 0
foreach name [dict keys $touched] {
  set wire [[find_net $name] getWire]
  if {$wire eq "NULL"} {
    puts $log "unrouted $name"
    incr open
  } else {
    puts $log "routed $name [$wire getLength]"
  }
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name] || [dict get $start $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]} {
    incr changed
  }
}
puts $log "router faults $faults"
puts $log "wiring faults $wiring"
puts $log "cells changed $changed"
close $log
if {$open > 0 || $faults != 0 || $wiring != 0 || $changed > 0 || [dict size $start] != [llength [$block getInsts]]} {
  error "ECO route: $open touched nets unrouted, $faults router faults, $wiring wiring faults, $changed cells changed"
}

set touched_file [open $result.touched.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $touched_file $name
}
close $touched_file
write_db $result.odb
write_def $result.def
