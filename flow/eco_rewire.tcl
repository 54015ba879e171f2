# Metal-only ECO: the proved patch's pins moved onto spare nets, with every cell where it stands
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]
set result $::env(FLOW_RESULT)
set report_dir $::env(FLOW_REPORTS)
file mkdir $report_dir
set_thread_count $threads

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]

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

# Moved pins
# A spare tie net is don't-touch, so the mark is lifted for the move and set again after it.
set touched {}
set log [open [file join $report_dir rewire.txt] w]
set patch_file [open $::env(FLOW_PATCH)]
while {[gets $patch_file line] >= 0} {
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
      dict set touched $old_name 1
      dict set touched $new_name 1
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
close $patch_file

# Every cell as it was
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name] || [dict get $start $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]} {
    incr changed
  }
}
if {$changed > 0 || [dict size $start] != [llength [$block getInsts]]} {
  error "the patch changed $changed cells"
}
puts $log "nets touched [dict size $touched]"
close $log

set touched_file [open $result.touched.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $touched_file $name
}
close $touched_file
write_db $result.odb
