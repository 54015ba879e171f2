# The tile at one corner in OpenSTA, with the netlist, extracted wires and constraints of its timing view
source [file join [file dirname [info script]] settings.tcl]
set corner [string toupper $::env(FLOW_CORNER)]
set result $::env(FLOW_RESULT)
file mkdir [file dirname $result]
sta::set_thread_count $threads

foreach vt [concat $design_vts $repair_vts] {
  foreach lib $libs($corner,$vt) {
    read_liberty $lib
  }
}
read_verilog $::env(FLOW_NETLIST)
if {![link_design -no_black_boxes bps_tile]} {
  error "the netlist names cells that no $corner Liberty file has"
}

# Parasitics
# Open outputs (spares, unused carries) have no wire, so only input ports and drivers with a load
# must be annotated.
read_spef $::env(FLOW_SPEF)
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated} $annotation -> unannotated] || ![regexp {Found (\d+) partially} $annotation -> partial]} {
  error "report_parasitic_annotation gave no count: $annotation"
}
set loaded {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    lappend loaded $name
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq "" || $net eq "NULL"} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    lappend loaded $name
  }
}
if {[llength $loaded] || $partial} {
  error "[llength $loaded] loaded drivers without parasitics ([lindex $loaded 0] first) and $partial in part"
}

# Constraints
# The ports are timed at zero delay below, and OpenSTA can't replace an input delay that has a
# reference pin. So the constraints are read before the clock is propagated, and at_mean_arrival
# gives the clock alone.
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set clock [get_clocks -quiet clk]
if {$clock eq ""} {
  error "$::env(FLOW_SDC) defines no clock clk"
}
set period [get_property $clock period]
set report [open $result.new w]
puts $report "# OpenSTA, bps_tile at $corner (ps, fF)"
puts $report "source netlist $::env(FLOW_NETLIST) parasitics $::env(FLOW_SPEF) constraints $::env(FLOW_SDC)"

# Least period, register to register as the view's minimum_period
set min_period [sta::time_sta_ui [sta::find_clk_min_period $clock 0]]
if {!($min_period > 0)} {
  error "OpenSTA finds no register-to-register path on clk"
}
set clock_port [get_ports clk]
puts $report [format "clock clk period %.3f min_period %.3f slew_max_rise %.3f slew_min_rise %.3f" $period $min_period \
  [get_property $clock_port slew_max_rise] [get_property $clock_port slew_min_rise]]

# Worst path from or to a port for one transition: {slack arrival} in ps by min_max
proc port_paths {direction rf port} {
  set found {}
  foreach path [find_timing_paths -${rf}_$direction $port -path_delay min_max -group_path_count 1] {
    dict set found [$path min_max] [list [get_property $path slack] [sta::time_sta_ui [$path data_arrival_time]]]
  }
  return $found
}

# Inputs at zero delay, without the uncertainty, which the top adds to the view's constraints
# The view's checks are all on the rising edge of clk, so a setup constraint is then the period
# less the slack, and a hold constraint the negative slack.
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_clock_uncertainty 0 $clock
foreach port [lsort [lmap input [all_inputs -no_clocks] {get_name $input}]] {
  set line "input $port"
  foreach rf {rise fall} {
    set paths [port_paths from $rf [get_ports $port]]
    if {[dict exists $paths max]} {
      append line [format " setup_%s %.3f" $rf [expr {$period - [lindex [dict get $paths max] 0]}]]
    }
    if {[dict exists $paths min]} {
      append line [format " hold_%s %.3f" $rf [expr {-[lindex [dict get $paths min] 0]}]]
    }
  }
  if {$line eq "input $port"} {
    puts $report "$line unconstrained"
    continue
  }
  foreach side {max min} {
    foreach rf {rise fall} {
      append line [format " slew_%s_%s %.3f" $side $rf [get_property [get_ports $port] slew_${side}_$rf]]
    }
  }
  puts $report $line
}

# Outputs without the derates
# The view's clock-to-output arcs carry no derate, since the top's timer derates them as it does
# its own cells, so the arrivals are taken with the derates removed.
unset_timing_derate
foreach port [lsort [lmap output [all_outputs] {get_name $output}]] {
  set line "output $port"
  foreach rf {rise fall} {
    set paths [port_paths to $rf [get_ports $port]]
    foreach {side name} {max late min early} {
      if {[dict exists $paths $side]} {
        append line [format " %s_%s %.3f" $name $rf [lindex [dict get $paths $side] 1]]
      }
    }
  }
  if {$line eq "output $port"} {
    puts $report "$line unconstrained"
    continue
  }
  set output [get_ports $port]
  set load [expr {[sta::port_ext_pin_cap $output max] + [sta::port_ext_wire_cap $output max]}]
  append line [format " load %.3f" [sta::capacitance_sta_ui $load]]
  puts $report $line
}

puts $report "end"
close $report
file rename -force $result.new $result
