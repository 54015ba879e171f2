# Loads the hand-off views of one level together and records what each read gave
source [file join [file dirname [info script]] .. flow settings.tcl]
set design $::env(FLOW_DESIGN)
set views $::env(FLOW_VIEWS)
set modes $::env(FLOW_MODES)
set blocks {}
foreach block $::env(FLOW_BLOCKS) folder $::env(FLOW_BLOCK_VIEWS) {
  if {$block ne ""} {
    lappend blocks $block $folder
  }
}
set report [open $::env(FLOW_REPORT) w]

# A failed step is recorded and the session goes on, so one run lists every fault.
proc step {name script} {
  if {[catch {uplevel 1 $script} message]} {
    puts $::report "fail $name [string map {\n { }} $message]"
    return 0
  }
  return 1
}

# Cells, then each block's abstract, then the level's own
foreach lef $lefs {
  step lef {read_lef $lef}
}
foreach {block folder} [concat $blocks [list $design $views]] {
  set file [file join $folder $block.lef]
  step lef {
    read_lef $file
    set master [[ord::get_db] findMaster $block]
    if {$master eq "NULL"} {
      error "$file defines no macro $block"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    puts $report [format "lef %s macro %s width_um %.3f height_um %.3f pins %d" $file $block \
      [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] [llength [$master getMTerms]]]
  }
}

# Liberty of every corner: the kit's cells, the blocks and the level's own model
define_corners {*}[string tolower $view_corners]
foreach corner $view_corners {
  set scene [string tolower $corner]
  set scene_libs($scene) {}
  foreach vt [concat $design_vts $repair_vts] {
    foreach lib $libs($corner,$vt) {
      if {[step liberty {read_liberty -corner $scene $lib}]} {
        lappend scene_libs($scene) $lib
      }
    }
  }
  foreach {block folder} [concat $blocks [list $design $views]] {
    set file [file join $folder ${block}_$scene.lib]
    if {[step liberty {read_liberty -corner $scene $file}]} {
      lappend scene_libs($scene) $file
      puts $report "liberty $scene $file"
    }
  }
}

# Netlist, linked against the cells and the blocks' views
set netlist [file join $views $design.v]
set linked [step netlist {
  read_verilog $netlist
  link_design $design
  puts $report "link $netlist cells [llength [get_cells *]] ports [llength [get_ports *]]"
}]
if {!$linked} {
  puts $report "end"
  close $report
  exit 0
}

# Parasitics onto the linked netlist, for every corner
# A driver without a load has no wire to extract, so only the loaded ones must be annotated.
set spef [file join $views $design.spef]
step spef {
  read_spef $spef
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated} $annotation -> unannotated] || ![regexp {Found (\d+) partially} $annotation -> partial]} {
    error "no annotation count in: $annotation"
  }
  set loaded {}
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
      error "unannotated driver $name not found"
    }
    set net [get_nets -quiet -of_objects $driver]
    # A pin left open answers with a null net
    if {$net eq "NULL"} {
      set net ""
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      lappend loaded $name
    }
  }
  puts $report "parasitics $spef unannotated $unannotated loaded [llength $loaded] partial $partial[expr {[llength $loaded] ? " first [lindex $loaded 0]" : ""}]"
}

# Constraints, one mode each
# The first mode takes the corners defined above, and each later mode gets scenes of its own with
# the same libraries and parasitics.
set first_mode [lindex $modes 0]
step spef {read_spef -name routed $spef}
set read_modes {}
foreach mode $modes {
  set sdc [file join $views $design.$mode.sdc]
  if {![step sdc {read_sdc -mode $mode $sdc}]} continue
  lappend read_modes $mode
  if {$mode ne $first_mode} {
    foreach corner $view_corners {
      set scene [string tolower $corner]
      step sdc {define_scene ${mode}_$scene -mode $mode -liberty $scene_libs($scene) -spef routed}
    }
  }
}

# Slack of each mode at each corner
foreach mode $read_modes {
  step timing {
    set_mode $mode
    set clocks [lmap clock [all_clocks] {format %s:%.3f [get_name $clock] [get_property $clock period]}]
    puts $report "mode $mode [file join $views $design.$mode.sdc] clocks [join $clocks ,]"
    foreach scene [get_scenes -modes $mode] {
      set slacks {}
      foreach side {max min} {
        set path [lindex [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack -group_path_count 1] 0]
        lappend slacks [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
      }
      puts $report "scene $mode [get_name $scene] setup_ps [lindex $slacks 0] hold_ps [lindex $slacks 1]"
    }
  }
}

puts $report "end"
close $report
