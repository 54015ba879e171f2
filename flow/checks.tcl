# Checks on a placed stage: constrained endpoints, legal macros and placement, connected supplies
source [file join [file dirname [info script]] settings.tcl]
set report_dir $::env(FLOW_REPORTS)
file mkdir $report_dir
set_thread_count $threads

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(FLOW_INPUT)
read_sdc $::env(FLOW_SDC)
source [file join $platform_dir setRC.tcl]
estimate_parasitics -placement
set block [ord::get_db_block]
set faults {}

# Constrained endpoints
set setup_report [file join $report_dir check_setup.txt]
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $setup_report
set report [open $setup_report]
set setup_lines [string trim [read $report]]
close $report
if {$setup_lines ne ""} {
  lappend faults "constraints: see $setup_report"
}

# Macros inside the die, on the grid and apart
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros $inst
  if {![$inst isPlaced]} {
    lappend faults "macro [$inst getName] is not placed"
  } elseif {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "macro [$inst getName] leaves the die"
  } elseif {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "macro [$inst getName] is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    if {[[$first getBBox] overlaps [$second getBBox]]} {
      lappend faults "macros [$first getName] and [$second getName] overlap"
    }
  }
}
if {[catch {check_placement -verbose -report_file_name [file join $report_dir placement_faults.txt]} message]} {
  lappend faults "placement: $message"
}

# Supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  lappend faults "$open_supplies supply pins are not connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file [file join $report_dir grid_$net.rpt]} message]} {
    lappend faults "grid $net: $message"
  }
}

set summary [open [file join $report_dir checks.txt] w]
puts $summary "macros [llength $macros]"
puts $summary "open_supply_pins $open_supplies"
puts $summary "faults [llength $faults]"
foreach fault $faults {
  puts $summary "  $fault"
}
close $summary
if {[llength $faults]} {
  error "[llength $faults] faults: [join $faults {; }]"
}
