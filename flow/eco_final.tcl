# ECO final stage: fill back, supplies, the database, netlist and parasitics of the ECO top
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]
set result $::env(FLOW_RESULT)
set report_dir $::env(FLOW_REPORTS)
file mkdir $report_dir
set_thread_count $threads

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

# Fill that the patch took out goes back under its own name wherever no cell now stands
set boxes {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set by_row {}
foreach box $boxes {
  dict lappend by_row [lindex $box 1] $box
}
set restored 0
set lost 0
set fill_file [open $::env(FLOW_FILL)]
set log [open [file join $report_dir fill.txt] w]
while {[gets $fill_file line] >= 0} {
  lassign $line name master_name x y orient status
  set master [$db findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set free 1
  if {[dict exists $by_row $y]} {
    foreach box [dict get $by_row $y] {
      if {[lindex $box 0] < $x_max && [lindex $box 2] > $x} {
        set free 0
        break
      }
    }
  }
  if {!$free} {
    puts $log "not restored $master_name $name"
    incr lost
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr restored
}
close $fill_file
puts $log "fill restored $restored"
puts $log "fill not restored $lost"

# New fill in the gaps that are left
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
filler_placement $filler_cells
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    puts $log "fill added [[$inst getMaster] getName] [$inst getName]"
    incr added
  }
}
puts $log "fill added $added"
close $log
global_connect
check_placement -verbose -report_file_name [file join $report_dir final_placement_faults.txt]

write_db $result.odb
write_def $result.def
set physical [list $tap_cell]
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    foreach pattern [concat $filler_cells {DECAP*}] {
      if {[string match $pattern [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
}
write_verilog -remove_cells $physical $result.v

# Parasitics for flat timing and the views
extract_parasitics -ext_model_file $rcx_rules
write_spef $result.spef
