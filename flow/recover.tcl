# Leakage recovery of one routed level: cells to a higher threshold flavour where timing allows
source [file join [file dirname [info script]] settings.tcl]
set started [clock seconds]
set result $::env(FLOW_RESULT)
set report_dir $::env(FLOW_REPORTS)
file mkdir $report_dir
set_thread_count $threads

# Libraries of every corner, with the hardened block's timing view where the level has one
foreach corner $recovery_corners {
  set corner_libs($corner) {}
  foreach vt [concat $design_vts $repair_vts] {
    lappend corner_libs($corner) {*}$libs($corner,$vt)
  }
  if {[info exists ::env(FLOW_MACRO_LIBS_$corner)]} {
    lappend corner_libs($corner) {*}$::env(FLOW_MACRO_LIBS_$corner)
  }
  foreach lib $corner_libs($corner) {
    read_liberty $lib
  }
}
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
set recovery_hold_margin [dict get $recovery_hold_margins [[ord::get_db_block] getName]]

# One scene for each mode and corner
foreach mode $recovery_modes {
  set_mode $mode
  foreach corner $recovery_corners {
    define_scene ${mode}_[string tolower $corner] -mode $mode -liberty $corner_libs($corner)
  }
}
foreach mode $recovery_modes {
  read_sdc -mode $mode $::env(FLOW_SDC_[string toupper $mode])
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# Port budgets' reference registers, as the constraints found them when read
set reference_pins {}
foreach mode $recovery_modes {
  set_mode $mode
  foreach clock [all_clocks] {
    set found [at_mean_arrival [get_name $clock]]
    if {[lsearch -exact $found -reference_pin] >= 0} {
      lappend reference_pins [get_full_name [lindex $found end]]
    }
  }
}
source [file join $platform_dir setRC.tcl]

# The database as it came, for the comparison at the end
set input_def [file join $report_dir routed.def]
write_def $input_def

# Extracted wires
# Timing reads the extraction only through SPEF. The swaps leave every wire as it is, so one
# extraction serves the whole stage.
extract_parasitics -ext_model_file $rcx_rules
write_spef $result.spef
read_spef $result.spef

# Flavour of each kit cell, taken from its name
set flavour_of {}
foreach {vt tag} $vt_tags {
  dict set flavour_of $tag $vt
  dict set tag_of $vt $tag
}
set kit_cell {^(.*)_ASAP7_75t_([A-Z]+)$}
set physical_only {^(TAPCELL|FILLER|DECAP)}

proc flavour {master} {
  if {[regexp $::kit_cell $master -> base tag] && [dict exists $::flavour_of $tag]} {
    return [dict get $::flavour_of $tag]
  }
  return ""
}

proc vt_counts {} {
  set counts {RVT 0 LVT 0 SLVT 0}
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp $::physical_only $master]} continue
    set vt [flavour $master]
    if {$vt ne ""} {
      dict incr counts $vt
    }
  }
  return $counts
}

proc share {counts vt} {
  set total [tcl::mathop::+ {*}[dict values $counts]]
  expr {$total ? 100.0 * [dict get $counts $vt] / $total : 0.0}
}

proc scene_timing {} {
  set rows {}
  foreach scene [get_scenes] {
    set name [get_name $scene]
    dict set rows $name [list [sta::worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
      [sta::worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
  }
  return $rows
}

proc clock_insertion {} {
  set rows {}
  foreach mode $::recovery_modes {
    set_mode $mode
    foreach clock [all_clocks] {
      foreach scene [get_scenes -modes $mode] {
        set name [get_name $scene]
        dict set rows "[get_name $clock] $name" [mean_clock_arrival [get_name $clock] $name]
      }
    }
  }
  return $rows
}

proc electrical_faults {} {
  list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
}

# Endpoints whose setup or hold slack is under a limit, each with its worst slack over every scene
proc pins_under {side limit} {
  set found {}
  set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit]
  foreach path $paths {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set slack [get_property $path slack]
    if {![dict exists $found $name] || $slack < [lindex [dict get $found $name] 0]} {
      dict set found $name [list $slack $pin]
    }
  }
  return $found
}

set vt_before [vt_counts]
set timing_before [scene_timing]
set insertion_before [clock_insertion]
set faults_before [electrical_faults]
set setup_under_before [pins_under max $recovery_setup_margin]
set hold_under_before [pins_under min $recovery_hold_margin]

# Cells left alone
# The clock network is every cell with a pin on a clock's path that is not a register's own clock
# pin, in either mode: the tree's buffers and inverters and the clock gates.
set kept {}
foreach mode $recovery_modes {
  set_mode $mode
  foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[dict exists $kept $name]} continue
    foreach pin [get_pins -of_objects $cell] {
      if {[sta::is_clock $pin] && ![get_property $pin is_register_clock]} {
        dict set kept $name clock
        break
      }
    }
  }
}

# Registers beside the port budgets' reference registers
# Port delays count from a reference register's clock arrival, and a swap among the flops on its
# leaf net moves that arrival by a fraction of a ps through the pins' load. That shifts every port
# path, which the take-back below cannot trace to a swap on the path, so these flops keep their
# flavour.
puts "port budget reference registers: [lsort -unique $reference_pins]"
foreach reference [lsort -unique $reference_pins] {
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $reference]]] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $kept $name]} {
      dict set kept $name reference
    }
  }
}

set db [ord::get_db]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[dict exists $kept $name]} continue
  set master [get_property $cell ref_name]
  if {[regexp $physical_only $master]} {
    dict set kept $name physical
    continue
  }
  if {[flavour $master] eq ""} {
    dict set kept $name other
    continue
  }
  foreach pattern $recovery_kept_cells {
    if {[string match $pattern $master]} {
      dict set kept $name pattern
      break
    }
  }
  if {![dict exists $kept $name] && [[sta::sta_to_db_inst $cell] isDoNotTouch]} {
    dict set kept $name dont_touch
  }
  if {![dict exists $kept $name] && [string match ${spare_prefix}* $name]} {
    dict set kept $name spare
  }
}

# Twins
# A twin takes the cell's place only with the same outline, pin shapes and metal obstructions, so
# that the routed wires still land on its pins. The flavours differ in their implant layers alone.
proc outline {master_name} {
  if {[info exists ::outlines($master_name)]} {
    return $::outlines($master_name)
  }
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    return ""
  }
  set shapes [list [$master getWidth] [$master getHeight] [[$master getSite] getName]]
  foreach mterm [$master getMTerms] {
    lappend shapes [$mterm getName] [$mterm getSigType] [$mterm getIoType]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
      lappend shapes obs [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  set ::outlines($master_name) $shapes
  return $shapes
}

proc twin {master vt} {
  regexp $::kit_cell $master -> base
  set name ${base}_ASAP7_75t_[dict get $::tag_of $vt]
  if {![llength [get_lib_cells -quiet */$name]]} {
    return ""
  }
  set shapes [outline $master]
  if {$shapes eq "" || $shapes ne [outline $name]} {
    return ""
  }
  return $name
}

# Slack of a pin over every scene, with unconstrained pins far above any margin
proc pin_slack {pin side} {
  set slack [get_property $pin slack_$side]
  if {![string is double -strict $slack] || $slack > 1e20} {
    return 1e20
  }
  return $slack
}

# Endpoints that a swap can move
# A swap changes the delays through the cell and, by its pin loads, through the drivers of its
# inputs. The timer takes the worst slew over all inputs of a cell for every path through it, so
# a new slew reaches paths that merely cross the fanout of either, several cells on. A register's
# clock pin load also moves the clock at the other registers of its leaf net. Every such path ends
# at one of those registers or in the fanout of these sources.
proc watched_pins {cell} {
  set sources {}
  set ends {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      foreach sink [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        foreach leaf_pin [get_pins -of_objects [get_cells -of_objects $sink]] {
          if {[get_property $leaf_pin is_clock] || [sta::is_clock $leaf_pin]} continue
          if {[get_property $leaf_pin direction] eq "input"} {
            lappend ends $leaf_pin
          } else {
            lappend sources $leaf_pin
          }
        }
      }
      continue
    }
    if {[get_property $pin is_clock] || [sta::is_clock $pin]} continue
    if {[get_property $pin direction] ne "input"} {
      lappend sources $pin
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend sources {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
      lappend sources {*}[get_ports -quiet -of_objects $net -filter "direction == input"]
    }
  }
  if {[llength $sources]} {
    lappend ends {*}[get_fanout -from $sources -endpoints_only -flat]
  }
  return $ends
}

proc cell_setup_slack {cell} {
  set worst 1e20
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock] || [sta::is_clock $pin]} continue
    set worst [expr {min($worst, [pin_slack $pin max])}]
  }
  return $worst
}

# Greedy swaps, most setup slack first
# Each swap is timed at once. It stays where every endpoint that it can move keeps the margins, or
# keeps its slack where that was under the margin already, and where no new slew, load or fanout
# fault appears; otherwise it is taken back.
set tolerance 0.001
set swapped {}
set refused {}
foreach {from to} $recovery_steps {
  set step "$from $to"
  set candidates {}
  foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[dict exists $kept $name]} continue
    set master [get_property $cell ref_name]
    if {[flavour $master] ne $from} continue
    set target [twin $master $to]
    if {$target eq ""} {
      dict incr refused "$step no_twin"
      continue
    }
    set slack [cell_setup_slack $cell]
    if {$slack < $recovery_setup_margin} {
      dict incr refused "$step setup"
      continue
    }
    lappend candidates [list $slack $name $cell $master $target]
  }
  set candidates [lsort -real -decreasing -index 0 $candidates]
  puts [format "recovery %s to %s: %d candidates" $from $to [llength $candidates]]

  foreach candidate $candidates {
    lassign $candidate slack name cell master target
    if {[cell_setup_slack $cell] < $recovery_setup_margin} {
      dict incr refused "$step setup"
      continue
    }
    set pins [watched_pins $cell]
    set floors {}
    foreach pin $pins {
      lappend floors [expr {min($recovery_setup_margin, [pin_slack $pin max]) - $tolerance}] \
        [expr {min($recovery_hold_margin, [pin_slack $pin min]) - $tolerance}]
    }
    set faults [electrical_faults]
    replace_cell $cell $target
    set reason ""
    foreach pin $pins {setup_floor hold_floor} $floors {
      if {[pin_slack $pin max] < $setup_floor} {
        set reason setup
        break
      }
      if {[pin_slack $pin min] < $hold_floor} {
        set reason hold
        break
      }
    }
    if {$reason eq ""} {
      foreach now [electrical_faults] was $faults {
        if {$now > $was} {
          set reason limits
        }
      }
    }
    if {$reason ne ""} {
      replace_cell $cell $master
      dict incr refused "$step $reason"
      continue
    }
    if {![dict exists $swapped $name]} {
      dict set swapped $name [list $cell $master]
    }
  }
}

# Endpoints that fell under a margin
# A last check over every endpoint against the timing before the swaps. One that lost slack under
# a margin gets the swaps taken back on its worst path, on the cells around that path and on the
# clock leaves of its registers.
proc fallen {side limit before} {
  set fallen {}
  dict for {name found} [pins_under $side $limit] {
    lassign $found slack pin
    set floor [expr {$limit - $::tolerance}]
    if {[dict exists $before $name]} {
      set floor [expr {min($floor, [lindex [dict get $before $name] 0] - $::tolerance)}]
    }
    if {$slack < $floor} {
      lappend fallen $pin $side
    }
  }
  return $fallen
}

# Pins of the cells around a cell: the drivers of its inputs and the cells that its outputs drive
proc around {cell} {
  set pins {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock] || [sta::is_clock $pin]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    if {[get_property $pin direction] eq "input"} {
      lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
      lappend pins {*}[get_ports -quiet -of_objects $net -filter "direction == input"]
    } else {
      foreach sink [get_pins -quiet -of_objects $net -filter "direction == input"] {
        lappend pins $sink {*}[get_pins -of_objects [get_cells -of_objects $sink] -filter "direction == output"]
      }
    }
  }
  return $pins
}

proc clock_leaf_cells {pin} {
  set cells {}
  if {[get_property $pin is_port]} {
    return {}
  }
  foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {![get_property $clock_pin is_register_clock]} continue
    foreach sink [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin]] {
      lappend cells [get_full_name [get_cells -of_objects $sink]]
    }
  }
  return $cells
}

set taken_back 0
for {set round 1} {1} {incr round} {
  set fallen_pins [concat [fallen max $recovery_setup_margin $setup_under_before] \
    [fallen min $recovery_hold_margin $hold_under_before]]
  if {![llength $fallen_pins] || $round > 5} break
  puts "recovery take-back round $round: [expr {[llength $fallen_pins] / 2}] endpoints under a margin"
  set suspects {}
  foreach {pin side} $fallen_pins {
    lappend suspects {*}[clock_leaf_cells $pin]
    set path [lindex [find_timing_paths -to $pin -path_delay $side -group_path_count 1] 0]
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      if {[get_property $point_pin is_port]} continue
      set cell [get_cells -of_objects $point_pin]
      lappend suspects [get_full_name $cell] {*}[clock_leaf_cells $point_pin]
      foreach neighbour [around $cell] {
        if {![get_property $neighbour is_port]} {
          lappend suspects [get_full_name [get_cells -of_objects $neighbour]]
        }
      }
    }
  }
  foreach name [lsort -unique $suspects] {
    if {![dict exists $swapped $name]} continue
    lassign [dict get $swapped $name] cell master
    replace_cell $cell $master
    dict unset swapped $name
    incr taken_back
  }
}

# Results
set vt_after [vt_counts]
set timing_after [scene_timing]
set insertion_after [clock_insertion]
set faults_after [electrical_faults]
set failures {}
foreach {pin side} $fallen_pins {
  lappend failures "[get_full_name $pin] fell under the [expr {$side eq "max" ? "setup" : "hold"}] margin"
}
foreach now $faults_after was $faults_before kind {slew capacitance fanout} {
  if {$now > $was} {
    lappend failures "$kind faults rose from $was to $now"
  }
}
if {[share $vt_after SLVT] > $recovery_slvt_max_pct || [share $vt_after RVT] < $recovery_rvt_min_pct} {
  lappend failures [format "Vt mix %.1f %% SLVT, %.1f %% RVT" [share $vt_after SLVT] [share $vt_after RVT]]
}
dict for {scene row} $timing_after {
  lassign $row setup_wns setup_tns hold_wns hold_tns
  if {$setup_wns < 0 || $hold_wns < 0} {
    lappend failures [format "%s: setup %.1f ps, hold %.1f ps" $scene $setup_wns $hold_wns]
  }
}

set kinds {}
dict for {name swap} $swapped {
  lassign $swap cell master
  dict incr kinds "[flavour $master] [flavour [get_property $cell ref_name]]"
}

# Layout
write_db $result.odb
write_def $result.def
set physical [list $tap_cell]
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    foreach pattern [concat $filler_cells {DECAP*}] {
      if {[string match $pattern [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
}
write_verilog -remove_cells $physical $result.v

# The recovered DEF must differ from the routed one in component masters alone
proc read_lines {file_name} {
  set channel [open $file_name]
  set lines [split [read $channel] \n]
  close $channel
  return $lines
}
set routed_lines [read_lines $input_def]
set recovered_lines [read_lines $result.def]
set changed_masters 0
if {[llength $routed_lines] != [llength $recovered_lines]} {
  lappend failures "the DEF has [llength $recovered_lines] lines against [llength $routed_lines] as routed"
} else {
  foreach old $routed_lines new $recovered_lines {
    if {$old eq $new} continue
    if {[regexp {^\s*- (\S+) (\S+)(.*)$} $old -> old_name old_master old_rest]
        && [regexp {^\s*- (\S+) (\S+)(.*)$} $new -> new_name new_master new_rest]
        && $old_name eq $new_name && $old_rest eq $new_rest
        && [regsub $kit_cell $old_master {\1} ] eq [regsub $kit_cell $new_master {\1}]} {
      incr changed_masters
    } else {
      lappend failures "the DEF changed beyond masters: [string range $new 0 100]"
      break
    }
  }
}
if {$changed_masters != [dict size $swapped]} {
  lappend failures "$changed_masters masters changed in the DEF for [dict size $swapped] swaps"
}
file delete $input_def

# Report
set report [open [file join $report_dir recover.txt] w]
puts $report "level [[ord::get_db_block] getName]"
puts $report "input $::env(FLOW_INPUT)"
puts $report "setup_margin_ps $recovery_setup_margin"
puts $report "hold_margin_ps $recovery_hold_margin"
puts $report ""
puts $report [format "%-6s %8s %7s %8s %7s" flavour before % after %]
foreach vt {RVT LVT SLVT} {
  puts $report [format "%-6s %8d %7.1f %8d %7.1f" $vt [dict get $vt_before $vt] [share $vt_before $vt] \
    [dict get $vt_after $vt] [share $vt_after $vt]]
}
puts $report [format "%-6s %8d %7s %8d" total [tcl::mathop::+ {*}[dict values $vt_before]] "" \
  [tcl::mathop::+ {*}[dict values $vt_after]]]
puts $report ""
set kept_counts {}
dict for {name reason} $kept {
  dict incr kept_counts $reason
}
dict for {reason count} $kept_counts {
  puts $report "kept_$reason $count"
}
foreach kind {{SLVT LVT} {LVT RVT} {SLVT RVT}} {
  set count [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
  puts $report "swaps_[join $kind _to_] $count"
}
puts $report "swaps_total [dict size $swapped]"
puts $report "swaps_taken_back $taken_back"
dict for {key count} $refused {
  puts $report "refused_[join $key _] $count"
}
puts $report ""
puts $report [format "%-9s %11s %11s %11s %11s   %11s %11s %11s %11s" scene setup_wns setup_tns hold_wns hold_tns \
  setup_wns setup_tns hold_wns hold_tns]
puts $report [format "%-9s %47s   %47s" "" "before (ps)" "after (ps)"]
dict for {scene row} $timing_before {
  puts $report [format "%-9s %11.1f %11.1f %11.1f %11.1f   %11.1f %11.1f %11.1f %11.1f" $scene {*}$row \
    {*}[dict get $timing_after $scene]]
}
puts $report ""
dict for {key value} $insertion_before {
  puts $report [format "insertion %s: %.2f ps before, %.2f ps after" $key $value [dict get $insertion_after $key]]
}
puts $report "faults slew, capacitance, fanout: $faults_before before, $faults_after after"
puts $report "recover_wall_s [expr {[clock seconds] - $started}]"
foreach failure $failures {
  puts $report "FAIL $failure"
  puts "FAIL $failure"
}
puts $report [expr {[llength $failures] ? "result FAIL" : "result PASS"}]
close $report
if {[llength $failures]} {
  exit 1
}
