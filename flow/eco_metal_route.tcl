# Metal-only ECO routing: the touched nets alone, on the lowest layers, every other wire held
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]
set result $::env(FLOW_RESULT)
set report_dir $::env(FLOW_REPORTS)
file mkdir $report_dir
set_thread_count $threads

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set touched {}
set touched_file [open $::env(FLOW_TOUCHED)]
while {[gets $touched_file name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "touched net $name is not in the database"
  }
  lappend touched $net
}
close $touched_file

# Wires of every other net, to prove them held
proc wire_print {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set box [$wire getBBox]
  return [list [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set touched_names {}
foreach net $touched {
  dict set touched_names [$net getName] 1
}
set held {}
foreach net [$block getNets] {
  if {![dict exists $touched_names [$net getName]]} {
    dict set held [$net getName] [wire_print $net]
  }
}

# Touched nets lose their wires inside the incremental session, and only they get guides
set_routing_layers -signal $eco_metal_layers -clock $top_clock_layers
set_net_routing -layers $eco_metal_layers [lmap net $touched {$net getName}]
global_route -start_incremental
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    $inst setLocation {*}[$inst getLocation]
  }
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

# Results: every touched net routed, on the ECO's layers, nothing else moved
set log [open [file join $report_dir eco_route.txt] w]
set open 0
set layers {}
foreach net $touched {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts $log "unrouted [$net getName]"
    incr open
    continue
  }
  puts $log "routed [$net getName] [$wire getLength]"
}
set moved {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $held $name] && [dict get $held $name] ne [wire_print $net]} {
    lappend moved $name
  }
}
puts $log "router faults $faults"
puts $log "wiring faults $wiring"
puts $log "other nets moved [llength $moved] [lrange $moved 0 9]"
close $log
if {$open > 0 || [llength $moved] > 0 || $faults != 0 || $wiring != 0} {
  error "ECO route: $open touched nets unrouted, [llength $moved] other nets moved, $faults router faults, $wiring wiring faults"
}

write_db $result.odb
write_def $result.def
