# ECO routing: incremental global route and detailed route of the nets that the patch touched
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

# The incremental session sees only the edits made inside it, so each touched net loses its
# wires there, and the cells on it are set again where they stand.
set_routing_layers -signal $min_routing_layer-$max_routing_layer(top) -clock $top_clock_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer(top) $global_route_adjustment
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

# Detailed route, widened where it stops
# A stop or a violation on a net that was not touched (a pin without an access point, say) takes
# that net's wires out too, and the round is repeated, up to eco_route_rounds rounds.
set drc_report [file join $report_dir eco_route_drc.rpt]
proc report_nets {file_name} {
  set nets {}
  if {[file exists $file_name]} {
    set channel [open $file_name]
    foreach {- name} [regexp -all -inline {net:(\S+)} [read $channel]] {
      dict set nets $name 1
    }
    close $channel
  }
  return [dict keys $nets]
}
for {set round 1} {1} {incr round} {
  set stopped [catch {detailed_route -output_drc $drc_report -verbose 1} message]
  set widened [report_nets $drc_report]
  if {$stopped} {
    foreach {- name} [regexp -all -inline {net (\S+)} $message] {
      lappend widened $name
    }
  }
  set widened [lsort -unique $widened]
  puts "eco route round $round: [expr {$stopped ? "stopped: $message" : "done"}], [llength $widened] nets in faults"
  if {!$stopped && [llength $widened] == 0} break
  if {$round >= $eco_route_rounds} {
    error "detailed route left faults after $round rounds on [llength $widened] nets"
  }
  global_route -start_incremental
  foreach name $widened {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      $inst setLocation {*}[$inst getLocation]
    }
    lappend touched $net
  }
  global_route -end_incremental
}

# Every touched net is routed
set open 0
foreach net $touched {
  if {[$net getWire] eq "NULL"} {
    puts "unrouted touched net [$net getName]"
    incr open
  }
}
if {$open > 0} {
  error "$open touched nets have no wires"
}

write_db $result.odb
write_def $result.def
