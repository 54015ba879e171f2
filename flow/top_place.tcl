# Top placement around the fixed tiles, with scan stitching after a first placement
source [file join [file dirname [info script]] settings.tcl]
set result $::env(FLOW_RESULT)
set report_dir $::env(FLOW_REPORTS)
file mkdir $report_dir
set_thread_count $threads

foreach lib [concat $slow_libs $::env(FLOW_MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
read_sdc $::env(FLOW_SDC)
source [file join $platform_dir setRC.tcl]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer(top) -clock M4-$max_routing_layer(top)

# First placement, only for the order of the chains
global_placement -density $place_density
source [file join [file dirname [info script]] top_scan_stitch.tcl]

# Falling-edge synchronizer stages
# Such a first stage hangs between the far rst_n pin and its second stage by the ring node, so the
# placer can leave it anywhere along the die. That would take part of its half period to resolve
# and stretch the ring_clk tree across the die. It is held to a box beside its second stage.
set synchronizer_reach 5.0
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match *fall_stage* $name]} continue
  set stem [string range $name 0 [expr {[string first fall_stage $name] - 1}]]
  set second "NULL"
  foreach other [$block getInsts] {
    if {[string match "${stem}rise_stage*" [$other getName]]} {
      set second $other
    }
  }
  if {$second eq "NULL"} {
    error "$name has no rise_stage beside it"
  }
  lassign [$second getLocation] x y
  set reach [expr {round($synchronizer_reach * $dbu)}]
  set region [odb::dbRegion_create $block "near_[$second getName]"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {max($x - $reach, [$core xMin])}] [expr {max($y - $reach, [$core yMin])}] \
    [expr {min($x + $reach, [$core xMax])}] [expr {min($y + $reach, [$core yMax])}]
  set group [odb::dbGroup_create $region "near_[$second getName]"]
  $group addInst $inst
}

# Port buffers
# scan_en is under case analysis, which buffer_ports passes over: repair_design -case_ports
# builds its tree below.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# Timed placement
global_placement -timing_driven -skip_initial_place -density $place_density
estimate_parasitics -placement
repair_design -case_ports

# The repair gives every tied pin a tie of its own, which can leave a tie of synthesis with no load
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

# Input pin nets
# Each input pin now meets a buffer. A later repair can hang a load straight on a pin's net, which
# the sign-off refuses, so these nets are held as they stand. The clock pins are left to the tree
# builder.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk ring_clk}} continue
  [$bterm getNet] setDoNotTouch 1
}

detailed_placement
check_placement -verbose -report_file_name [file join $report_dir placement_faults.txt]

report_design_area
write_db $result.odb
write_def $result.def
write_verilog -remove_cells [list $tap_cell] $result.v
