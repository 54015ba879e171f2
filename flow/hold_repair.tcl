# Hold repair of both levels, against the hold uncertainty that the constraints give each clock

# Options of the repair's own, from the flow's hook
set hold_repair_arguments {}
if {[info exists ::env(FLOW_REPAIR_HOOK)]} {
  source $::env(FLOW_REPAIR_HOOK)
}

# Constraints, with each clock's hold uncertainty taken down as they set it
# The repair aims at the level's margin on slacks that already hold each clock's own uncertainty,
# so nothing is read back from the timer. The margins are derived on top of clock_hold_uncertainty
# (specification, timing margins), so the stage stops where a clock's value differs from it.
proc read_constraints {sdc_file} {
  set ::hold_uncertainty {}
  rename ::set_clock_uncertainty ::set_clock_uncertainty_as_read
  proc ::set_clock_uncertainty {args} {
    set flags {}
    set rest {}
    foreach arg $args {
      switch -glob -- $arg {
        -setup - -hold { lappend flags $arg }
        -* {
          if {![string is double -strict $arg]} {
            error "hold repair: set_clock_uncertainty $arg is not taken down here"
          }
          lappend rest $arg
        }
        default { lappend rest $arg }
      }
    }
    if {[llength $rest] != 2} {
      error "hold repair: set_clock_uncertainty $args is not taken down here"
    }
    if {$flags ne "-setup"} {
      foreach object [lindex $rest 1] {
        if {[sta::object_type $object] ne "Clock"} {
          error "hold repair: set_clock_uncertainty on [get_full_name $object], not a clock, is not taken down here"
        }
        dict set ::hold_uncertainty [get_name $object] [lindex $rest 0]
      }
    }
    ::set_clock_uncertainty_as_read {*}$args
  }
  set status [catch {read_sdc $sdc_file} message]
  rename ::set_clock_uncertainty {}
  rename ::set_clock_uncertainty_as_read ::set_clock_uncertainty
  if {$status} {
    error $message
  }

  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $::hold_uncertainty $name]} {
      error "hold repair: the constraints give clock $name no hold uncertainty"
    }
    set value [dict get $::hold_uncertainty $name]
    if {abs($value - $::clock_hold_uncertainty) > 1e-6} {
      error "hold repair: the constraints give clock $name a hold uncertainty of $value ps,\
        and the margins are derived on $::clock_hold_uncertainty ps"
    }
    puts [format "hold uncertainty of %s: %s ps, as the constraints set it" $name $value]
  }
}

# Repair, with a trace of what it added: the new cells, the pins that they pad (a register's or a
# cell's input, or an output port) and those pins' worst hold slack before the repair
proc pin_slacks {} {
  set slacks {}
  foreach pin [concat [get_pins -hierarchical * -filter "direction == input"] [all_outputs]] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      dict set slacks [string map {\\ {}} [get_full_name $pin]] $slack
    }
  }
  return $slacks
}

proc ends_under {margin} {
  set count 0
  foreach pin [concat [get_pins -of_objects [all_registers] -filter "direction == input"] [all_outputs]] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $margin} {
      incr count
    }
  }
  return $count
}

proc padded_ends {inst known} {
  set ends {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set load_inst [$load getInst]
      if {[dict exists $known [$load_inst getName]]} {
        lappend ends [$load_inst getName]/[[$load getMTerm] getName]
      } else {
        lappend ends {*}[padded_ends $load_inst $known]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend ends [$bterm getName]
    }
  }
  return $ends
}

# Cells of the stage's input database, so that the trace also counts hold cells that another
# repair of the stage adds before the hold repair: the setup repair can insert a few.
set hold_cell_pattern {^hold[0-9]+$}
set stage_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set stage_cells [$inst getName] 1
}

proc repair_hold {margin trace_file stage} {
  set block [ord::get_db_block]
  set known {}
  set earlier 0
  foreach inst [$block getInsts] {
    dict set known [$inst getName] [[$inst getMaster] getName]
    if {![dict exists $::stage_cells [$inst getName]] && [regexp $::hold_cell_pattern [$inst getName]]} {
      incr earlier
    }
  }
  if {$earlier} {
    set trace [open $trace_file a]
    puts $trace [format "%s, before the hold repair: %d cells added by the stage's other repairs" $stage $earlier]
    close $trace
  }
  set slacks [pin_slacks]

  repair_timing -hold -hold_margin $margin {*}$::hold_repair_arguments

  set added 0
  set resized 0
  set ends {}
  foreach inst [$block getInsts] {
    if {[dict exists $known [$inst getName]]} {
      if {[dict get $known [$inst getName]] ne [[$inst getMaster] getName]} {
        incr resized
      }
      continue
    }
    incr added
    foreach end [padded_ends $inst $known] {
      dict set ends [string map {\\ {}} $end] 1
    }
  }
  set before {}
  foreach end [dict keys $ends] {
    if {![dict exists $slacks $end]} {
      error "hold repair: no slack before the repair at padded pin $end"
    }
    lappend before [dict get $slacks $end]
  }
  set before [lsort -real $before]
  set met 0
  foreach slack $before {
    if {$slack >= $margin} {
      incr met
    }
  }
  set trace [open $trace_file a]
  if {$added == 0} {
    puts $trace [format "%s: 0 cells added, %d resized" $stage $resized]
  } else {
    puts $trace [format "%s: %d cells added, %d resized, %d pins padded, slack before %.1f to %.1f ps, %d pins at or above the %.1f ps margin" \
      $stage $added $resized [llength $before] [lindex $before 0] [lindex $before end] $met $margin]
  }
  puts $trace [format "%s: %d ends under the %.1f ps margin after the repair" $stage [ends_under $margin] $margin]
  close $trace
  foreach inst [$block getInsts] {
    dict set ::stage_cells [$inst getName] 1
  }
}
