# ECO repair of the touched paths alone: setup at SS and hold at FF on extracted wires
# Every start cell and every untouched net is held as it is. New cells start as RVT.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]
source [file join [file dirname [info script]] extracted_repair.tcl]
set result $::env(FLOW_RESULT)
set report_dir $::env(FLOW_REPORTS)
file mkdir $report_dir
set_thread_count $threads

# Corners
define_corners ss ff
foreach {corner macro_libs} [list ss $::env(FLOW_MACRO_LIBS_SS) ff $::env(FLOW_MACRO_LIBS_FF)] {
  foreach vt [concat $design_vts $repair_vts] {
    foreach lib $libs([string toupper $corner],$vt) {
      read_liberty -corner $corner $lib
    }
  }
  foreach lib $macro_libs {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source [file join $platform_dir setRC.tcl]
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_dont_use [lsearch -all -inline -not -exact $dont_use_cells *_ASAP7_75t_SL]
set_routing_layers -signal $min_routing_layer-$max_routing_layer(top) -clock $top_clock_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer(top) $global_route_adjustment

# The patch: new cells by name, touched nets from the patch stage
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set start_master {}
foreach inst [$block getInsts] {
  dict set start_master [$inst getName] [[$inst getMaster] getName]
}
set new_cells {}
foreach inst [$block getInsts] {
  if {[string match $eco_cell_pattern [$inst getName]]} {
    dict set new_cells [$inst getName] 1
  }
}
set touched {}
set touched_file [open $::env(FLOW_TOUCHED)]
while {[gets $touched_file name] >= 0} {
  dict set touched $name 1
}
close $touched_file

# RVT first: each new cell takes its RVT twin, which has the same outline and pins
set swapped 0
foreach name [dict keys $new_cells] {
  set inst [$block findInst $name]
  set master_name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_(L|SL)$} $master_name {_ASAP7_75t_R} twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
}
puts "new cells to RVT: $swapped"

# Everything else is held
set held_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    incr held_cells
  }
}
set held_nets 0
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
puts "held: $held_cells cells, $held_nets nets"

# Start cells on the touched paths: the combinational fan-in of the patched data pins
# They may change only to a twin of another threshold flavour, which keeps their outline and place.
set path_cells {}
set stack {}
set patch_file [open $::env(FLOW_PATCH)]
while {[gets $patch_file line] >= 0} {
  if {[lindex $line 0] eq "endpoint"} {
    set register [$block findInst [lindex $line 1]]
    lappend stack [[$register findITerm [lindex $line 2]] getNet]
  }
}
close $patch_file
set seen {}
while {[llength $stack] > 0} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    if {![dict exists $new_cells [$inst getName]]} {
      dict set path_cells [$inst getName] 1
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend stack [$input getNet]
      }
    }
  }
}
puts "start cells on the touched paths: [dict size $path_cells]"
# Faster twins
# A cell on a late path of the patch goes one threshold flavour down (RVT to LVT, LVT to SLVT) where
# the twin has the same outline, pin shapes and obstructions, so that its wires stay as routed.
set faster {R L L SL}
proc outline {master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    return ""
  }
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    lappend shapes [$mterm getName]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
      lappend shapes [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  return $shapes
}
proc faster_twin {master_name} {
  if {![regexp {^(.*)_ASAP7_75t_([A-Z]+)$} $master_name -> base tag] || ![dict exists $::faster $tag]} {
    return ""
  }
  set twin ${base}_ASAP7_75t_[dict get $::faster $tag]
  if {[$::db findMaster $twin] eq "NULL" || [outline $twin] ne [outline $master_name]} {
    return ""
  }
  return $twin
}
proc slower_twin {master_name} {
  if {![regexp {^(.*)_ASAP7_75t_([A-Z]+)$} $master_name -> base tag]} {
    return ""
  }
  set slower [dict create SL L L R]
  if {![dict exists $slower $tag]} {
    return ""
  }
  set twin ${base}_ASAP7_75t_[dict get $slower $tag]
  if {[$::db findMaster $twin] eq "NULL" || [outline $twin] ne [outline $master_name]} {
    return ""
  }
  return $twin
}

# Take-back: each new cell and each start cell that a faster twin replaced goes back one flavour
# at a time while the worst setup slack stays at the margin, or where it was if that is lower.
proc take_back {margin cells} {
  set floor [expr {min($margin, [sta::worst_slack -max])}]
  set taken 0
  foreach inst_name [lsort $cells] {
    while {1} {
      set inst [$::block findInst $inst_name]
      set master [[$inst getMaster] getName]
      # A start cell goes no slower than it started
      if {![dict exists $::new_cells $inst_name] && $master eq [dict get $::start_master $inst_name]} break
      set twin [slower_twin $master]
      if {$twin eq ""} break
      replace_cell $inst_name $twin
      if {[sta::worst_slack -max] < $floor} {
        replace_cell $inst_name $master
        break
      }
      incr taken
    }
  }
  puts "take-back: $taken swaps to a slower twin"
}

proc speed_up {margin} {
  set swaps 0
  for {set pass 1} {$pass <= 40} {incr pass} {
    set chosen {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 2 -slack_max $margin] {
      set cells {}
      set through 0
      foreach point [get_property $path points] {
        set name [get_full_name [get_property $point pin]]
        if {![regexp {^(.*)/[^/]+$} $name -> inst_name]} continue
        if {[dict exists $::new_cells $inst_name]} {
          set through 1
          lappend cells $inst_name
        } elseif {[dict exists $::path_cells $inst_name]} {
          lappend cells $inst_name
        }
      }
      if {!$through} continue
      foreach inst_name $cells {
        dict set chosen $inst_name 1
      }
    }
    set changed 0
    foreach inst_name [dict keys $chosen] {
      set inst [$::block findInst $inst_name]
      set twin [faster_twin [[$inst getMaster] getName]]
      if {$twin ne ""} {
        replace_cell $inst_name $twin
        incr changed
      }
    }
    incr swaps $changed
    if {$changed == 0} break
  }
  puts "faster twins: $swaps swaps"
  return $swaps
}

proc hold_path_cells {value} {
  foreach name [dict keys $::path_cells] {
    [$::block findInst $name] setDoNotTouch $value
  }
}

# The touched paths: every register whose data pin a touched net reaches, and the paths from them
proc touched_timing {label} {
  set file [open [file join $::report_dir eco_timing.txt] a]
  puts $file [format "%-14s setup_wns_ps %7.1f hold_wns_ps %7.1f limits %d %d %d" $label \
    [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  close $file
}
file delete [file join $report_dir eco_timing.txt]

# Repair rounds on extracted wires
# Setup to the release's whole margin, hold to its margin; buffers and resized cells are new or
# touched, so their nets are rerouted incrementally as in the routing stage.
for {set round 1} {$round <= $repair_rounds} {incr round} {
  extract_wires $result.spef
  touched_timing "round $round"
  set setup_worst [sta::worst_slack -max]
  set hold_worst [sta::worst_slack -min]
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  puts [format "eco repair round %d: setup %.1f ps, hold %.1f ps, limits %d" $round $setup_worst $hold_worst $limits]
  if {$setup_worst >= $eco_setup_margin && $hold_worst >= $eco_hold_margin && $limits == 0} break

  # A twin of another flavour keeps its wires, so only a new place or outline reroutes a cell's nets
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [outline [[$inst getMaster] getName]]]
  }
  foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_placing_again
  hold_path_cells 0
  repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_placing_again -match_cell_footprint \
    -skip_buffering -skip_pin_swap -skip_gate_cloning
  speed_up $eco_setup_margin
  hold_path_cells 1
  repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves -skip_placing_again
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      dict set new_cells [$inst getName] 1
    }
  }
  foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement -max_displacement $eco_max_displacement
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [outline [[$inst getMaster] getName]]]} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  global_route -end_incremental
  puts "eco repair round $round: $changed cells added, resized or moved"
  detailed_route -output_drc [file join $report_dir eco_repair_drc.rpt] -verbose 1
}
extract_wires $result.spef
hold_path_cells 0
if {[speed_up $eco_setup_margin] > 0} {
  touched_timing "final twins"
}
set changed_cells [dict keys $new_cells]
foreach name [dict keys $path_cells] {
  if {[[[$block findInst $name] getMaster] getName] ne [dict get $start_master $name]} {
    lappend changed_cells $name
  }
}
take_back $eco_setup_margin $changed_cells
touched_timing "take-back"
touched_timing final

# Start cells take back their placement status, and nothing stays held
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name] && ![dict exists $new_cells $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > [file join $report_dir eco_setup.txt]
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > [file join $report_dir eco_hold.txt]

# Changed cells, for the layout picture: added, or a start cell with another master
set changed_file [open $result.changed.txt w]
set unit [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $new_cells $name]} {
    set kind added
  } elseif {[[$inst getMaster] getName] ne [dict get $start_master $name]} {
    set kind resized
  } else {
    continue
  }
  set box [$inst getBBox]
  puts $changed_file [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / double($unit)}] \
    [expr {[$box yMin] / double($unit)}] [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]]
}
close $changed_file

set touched_file [open $result.touched.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $touched_file $name
}
close $touched_file
write_db $result.odb
write_def $result.def
