# Cell leakage of one level at the typical corner (0.7 V, 25 C), from its netlist alone
source [file join [file dirname [info script]] settings.tcl]
set design $::env(FLOW_DESIGN)
set report_dir $::env(FLOW_REPORTS)
file mkdir $report_dir
set blocks [expr {[info exists ::env(FLOW_BLOCKS)] ? $::env(FLOW_BLOCKS) : ""}]
set physical_only {^(TAPCELL|FILLER|DECAP)}

foreach vt [concat $design_vts $repair_vts] {
  foreach lib $libs(TT,$vt) {
    if {![file exists $lib]} {
      error "no Liberty file $lib"
    }
    read_liberty $lib
  }
}
read_verilog $::env(FLOW_NETLIST)
link_design $design

# Every cell must have its typical Liberty
# Cells without Liberty become empty boxes that leak nothing, so each master is looked up. The
# hardened blocks count at their own level, and taps, fillers and decaps have no Liberty in the kit.
set masters {}
foreach cell [get_cells *] {
  dict incr masters [get_property $cell ref_name]
}
set missing {}
set counted 0
set left_out 0
dict for {master count} $masters {
  if {$master in $blocks || [regexp $physical_only $master]} {
    incr left_out $count
  } elseif {[llength [get_lib_cells -quiet */$master]]} {
    incr counted $count
  } else {
    lappend missing "$master ($count)"
  }
}

# Leakage with no switching activity set, before Vt recovery
set power_file [file join $report_dir power.json]
report_power -digits 6 -format json > $power_file
set channel [open $power_file]
set power_text [read $channel]
close $channel
proc group_leakage_uw {text group} {
  set pattern [format {"%s": \{[^\}]*"leakage": ([-+.e0-9]+)} $group]
  if {![regexp $pattern $text -> watts]} {
    error "no leakage of $group in the power report"
  }
  return [expr {$watts * 1e6}]
}
set leakage_uw [group_leakage_uw $power_text Total]

set summary [open [file join $report_dir leakage.txt] w]
puts $summary "level $design"
puts $summary "netlist $::env(FLOW_NETLIST)"
puts $summary "corner TT 0.7 V 25 C"
puts $summary "cells $counted"
puts $summary "cells_left_out $left_out"
puts $summary [format "leakage_uw %.4f" $leakage_uw]
# The session has no clocks, so the timer's clock group stays empty and the clock network leaks in
# the combinational group. The power by group report splits the clock network out.
foreach group {Sequential Combinational} {
  puts $summary [format "leakage_%s_uw %.4f" [string tolower $group] [group_leakage_uw $power_text $group]]
}

# The whole block: the top's own cells and every tile
set failures {}
if {[info exists ::env(FLOW_TILE_LEAKAGE)]} {
  set channel [open $::env(FLOW_TILE_LEAKAGE)]
  if {![regexp -line {^leakage_uw (\S+)} [read $channel] -> tile_uw]} {
    lappend failures "no leakage in $::env(FLOW_TILE_LEAKAGE)"
    set tile_uw 0.0
  }
  close $channel
  puts $summary [format "tile_leakage_uw %.4f" $tile_uw]
  puts $summary [format "block_leakage_uw %.4f" [expr {$leakage_uw + $phases * $tile_uw}]]
}

if {[llength $missing]} {
  lappend failures "no typical Liberty for [llength $missing] masters: [lrange $missing 0 4]"
}
if {$counted == 0 || $leakage_uw <= 0} {
  lappend failures "nothing counted: $counted cells, $leakage_uw uW"
}
foreach failure $failures {
  puts $summary "FAIL $failure"
  puts "FAIL $failure"
}
puts $summary [expr {[llength $failures] ? "result FAIL" : "result PASS"}]
close $summary
if {[llength $failures]} {
  exit 1
}
