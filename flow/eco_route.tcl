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

set route_arguments [list -output_drc [file join $report_dir eco_route_drc.rpt] -verbose 1]
detailed_route {*}$route_arguments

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
