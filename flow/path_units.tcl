# Setup paths at SS by unit, and the cells on paths that miss, of one level's database
# FLOW_PARASITICS: placement (estimate from the placement), extract (extracted wires) or a SPEF file.
# FLOW_CLOCKS: ideal or propagated. Units are named from the start and end registers' instance
# names (u_rotator, u_window, ...); ports and tile pins name themselves.
source [file join [file dirname [info script]] settings.tcl]
set result $::env(FLOW_RESULT)
file mkdir [file dirname $result]
set_thread_count $threads

foreach vt [concat $design_vts $repair_vts] {
  foreach lib $libs(SS,$vt) {
    read_liberty $lib
  }
}
if {[info exists ::env(FLOW_MACRO_LIBS)]} {
  foreach lib $::env(FLOW_MACRO_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(FLOW_INPUT)
set clocks $::env(FLOW_CLOCKS)
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
source [file join $platform_dir setRC.tcl]
set parasitics $::env(FLOW_PARASITICS)
switch -- $parasitics {
  placement {
    set_wire_rc -clock -layer $wire_rc_clock_layer
    estimate_parasitics -placement
  }
  extract {
    set spef [file rootname $result].spef
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
    read_spef $spef
    file delete $spef
  }
  default {
    read_spef $parasitics
  }
}

# Unit of a path end: the first level of its instance name, a tile's name, or the port
proc unit_of {pin} {
  set name [string map {\\ ""} [get_full_name $pin]]
  set slash [string last / $name]
  if {$slash < 0} {
    regsub {\[.*$} $name {} name
    regsub {_[0-9]+$} $name {} name
    return "port:$name"
  }
  set inst [string range $name 0 [expr {$slash - 1}]]
  if {[regexp {^g_tile\[[0-9]+\]\.u_tile$} $inst] || [regexp {^u_tile[0-9]*$} $inst]} {
    return "tile"
  }
  regexp {^([^./\[]+)} $inst -> first
  if {[string match "spare_*" $first]} {
    return "spare"
  }
  return $first
}

# Worst path of every endpoint, grouped by start and end unit
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
array set worst {}
array set count {}
array set missing {}
foreach path $paths {
  set slack [get_property $path slack]
  if {$slack eq "INF" || $slack eq ""} {
    continue
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set key "[unit_of $start] -> [unit_of $end]"
  if {![info exists worst($key)] || $slack < $worst($key)} {
    set worst($key) $slack
  }
  incr count($key)
  if {$slack < 0} {
    incr missing($key)
  }
}

# Cells on paths that miss: every cell with an output pin whose worst setup slack is negative
set block [ord::get_db_block]
array set cone {}
set cone_total 0
set cone_examples {}
set cells_total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || ![string match "CORE*" $type] || $type in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set name [$master getName]
  # Clock gates drive clock pins, whose slack is not a data path's
  if {[string match "TAPCELL*" $name] || [string match "FILLER*" $name] || [string match "DECAP*" $name] || [string match "ICG*" $name]} {
    continue
  }
  incr cells_total
  set vt RVT
  if {[string match "*_ASAP7_75t_SL" $name]} {
    set vt SLVT
  } elseif {[string match "*_ASAP7_75t_L" $name]} {
    set vt LVT
  }
  set late 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack ne "" && $slack < 0} {
      set late 1
    }
  }
  if {$late} {
    incr cone($vt)
    incr cone_total
    if {[llength $cone_examples] < 20} {
      lappend cone_examples "[$inst getName] $name"
    }
  }
}

set out [open $result w]
puts $out "# setup at SS by start and end unit, worst path of each endpoint ($parasitics wires, $clocks clocks)"
puts $out [format "%-44s %10s %9s %9s" "start -> end" "worst_ps" "endpoints" "missing"]
foreach key [lsort -command {apply {{a b} {
  upvar worst worst
  expr {$worst($a) < $worst($b) ? -1 : ($worst($a) > $worst($b) ? 1 : 0)}
}}} [array names worst]] {
  puts $out [format "%-44s %10.1f %9d %9d" $key $worst($key) $count($key) [expr {[info exists missing($key)] ? $missing($key) : 0}]]
}
puts $out ""
puts $out [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $out [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $out [format "cells %d" $cells_total]
puts $out [format "cells_on_missing_paths %d (%.1f %% of cells)" $cone_total [expr {100.0 * $cone_total / max($cells_total, 1)}]]
foreach vt {RVT LVT SLVT} {
  puts $out [format "  %-5s %d" $vt [expr {[info exists cone($vt)] ? $cone($vt) : 0}]]
}
puts $out [format "slvt_allowance_28pct %d" [expr {int(floor(0.28 * $cells_total))}]]
puts $out "first cells on missing paths:"
foreach example $cone_examples {
  puts $out "  $example"
}
close $out
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > [file rootname $result]_paths.txt
