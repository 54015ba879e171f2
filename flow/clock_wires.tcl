# Clock wires against the widths that the extraction rules tabulate
# A wire wider than its layer's table is priced by the sign-off's extraction at the tabulated
# width, so every net of a clock's network must route at that width. Its spacing may be wider.
source [file join [file dirname [info script]] settings.tcl]
set result $::env(FLOW_RESULT)
file mkdir [file dirname $result]

foreach vt [concat $design_vts $repair_vts] {
  foreach lib $libs(SS,$vt) {
    read_liberty $lib
  }
}
foreach lib $::env(FLOW_MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Tabulated widths by routing layer
set rules [open $rcx_rules]
set text [read $rules]
close $rules
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
foreach {match level width} [regexp -all -inline {Metal (\d+) RESOVER\s+WIDTH Table 1 entries:\s+([0-9.]+)} $text] {
  set table_width([[$tech findRoutingLayer $level] getName]) $width
}
if {![array size table_width]} {
  error "no width table in $rcx_rules"
}

# Nets of the clock network, found from the timing graph
set clock_nets {}
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "" && [sta::is_clock $pin]} {
      lappend clock_nets $net
      break
    }
  }
}

# Width of each layer that a net's rule sets
set report [open $result w]
set faults 0
foreach net $clock_nets {
  set rule [$net getNonDefaultRule]
  set rule_name default
  if {$rule ne "NULL"} {
    set rule_name [$rule getName]
    foreach layer_rule [$rule getLayerRules] {
      set layer [[$layer_rule getLayer] getName]
      if {![info exists table_width($layer)]} continue
      set width [expr {[$layer_rule getWidth] / double($dbu)}]
      if {$width > $table_width($layer) + 0.0005} {
        puts $report [format "wide %s %s %s %.3f um, table %.3f um" [$net getName] $rule_name $layer $width $table_width($layer)]
        incr faults
      }
    }
  }
  if {[llength [$net getSWires]]} {
    puts $report "special [$net getName] has special wiring"
    incr faults
  }
}
foreach layer [lsort [array names table_width]] {
  set default_width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
  if {$default_width > $table_width($layer) + 0.0005} {
    puts $report [format "wide default %s %.3f um, table %.3f um" $layer $default_width $table_width($layer)]
    incr faults
  }
}
puts $report "clock_nets [llength $clock_nets]"
puts $report "wide_clock_wires $faults"
close $report
if {![llength $clock_nets]} {
  error "no clock net found"
}
if {$faults} {
  error "$faults clock wire rules wider than the extraction rules' tables"
}
