# Scan chains by location, from a first global placement
# Sourced by place.tcl with the design loaded. Spare flops stay out of the chains.

# Chains as bands
# The flops are cut into equal bands from south to north, one chain each, so chain c lies in the
# lane band of its own scan_in pin. Each chain runs west to east, from scan_in on the west edge to
# scan_out on the east edge, and zigzags up and down columns of scan_column um to keep the links short.
# Inside a band the chain takes the flops of one clock gate after another, so that a link crosses
# between the gated branches of the clock tree at most once for each gate. A link between two
# branches sees the on-chip variation of both branches, and most such links needed a hold buffer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set flops {}
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]]} continue
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set branch clk
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set branch [[$iterm getInst] getName]
      }
    }
    lappend flops [list $inst $x $y $branch]
  }
}
set flops [lsort -real -index 2 $flops]
set count [llength $flops]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members($chain) {}
}
set rank 0
foreach flop $flops {
  lappend members([expr {$rank * $scan_chains / $count}]) $flop
  incr rank
}

set link_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set chain_file [open [file join $report_dir scan_chains.txt] w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  # Branches in turn, each swept west to east or back so that the last one ends at scan_out
  set branches [lsort -unique [lmap flop $members($chain) {lindex $flop 3}]]
  set ordered {}
  set turn [llength $branches]
  foreach branch $branches {
    incr turn -1
    set keyed {}
    foreach flop $members($chain) {
      lassign $flop inst x y flop_branch
      if {$flop_branch ne $branch} continue
      set column [expr {int($x / $scan_column)}]
      set along [expr {$column % 2 ? -$y : $y}]
      if {$turn % 2} {
        set column [expr {-$column}]
      }
      lappend keyed [list $inst $column $along]
    }
    lappend ordered {*}[lsort -integer -index 1 [lsort -real -index 2 $keyed]]
  }

  # Chain input
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }

  # Links, QN to SI
  foreach item $ordered {
    set inst [lindex $item 0]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_[$inst getName]"]
      $output connect $net
    }
    puts $chain_file "$chain [$inst getName]"
  }

  # Chain output
  # The RTL ties scan_out low, through a buffer or straight from a tie cell. That driver goes, and a
  # buffer of our own drives the port from the last flop.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$scan_out getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        $iterm disconnect
      } else {
        odb::dbInst_destroy $driver
      }
    }
  }
  set buffer [odb::dbInst_create $block $link_buffer "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  puts [format "scan chain %2d: %4d flops" $chain [llength $ordered]]
}
close $chain_file

# Tie cells and nets left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set loads [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
global_connect
