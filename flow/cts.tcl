# Tile clock tree from the north clk pin, then setup and hold repair at the slow and fast corners
source [file join [file dirname [info script]] settings.tcl]
set result $::env(FLOW_RESULT)
set report_dir $::env(FLOW_REPORTS)
set sdc_file $::env(FLOW_SDC)
file mkdir $report_dir
file delete [file join $report_dir hold_repair.txt]
set_thread_count $threads

# Both corners in one session, the slow one first: the tree is built at SS and hold is repaired at FF
define_corners ss ff
foreach corner {SS FF} {
  foreach vt [concat $design_vts $repair_vts] {
    foreach lib $libs($corner,$vt) {
      read_liberty -corner [string tolower $corner] $lib
    }
  }
}
read_db $::env(FLOW_INPUT)
source [file join [file dirname [info script]] hold_repair.tcl]
read_constraints $sdc_file
source [file join $platform_dir setRC.tcl]
set_wire_rc -clock -layer $wire_rc_clock_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Tree
# The tree builder's limits on slew and skew, where it has them, come from the flow's hook.
set cts_arguments {}
if {[info exists ::env(FLOW_HOOK)]} {
  source $::env(FLOW_HOOK)
}
unset_dont_use [concat $tile_clock_buffers $tile_clock_root]
clock_tree_synthesis {*}$cts_arguments
set_propagated_clock [all_clocks]

# Clock gates on the SLVT cell of their size, as the tree's buffers
source [file join [file dirname [info script]] clock_gates.tcl]
clock_gates_slvt
estimate_parasitics -placement
report_cts -out_file [file join $report_dir cts.txt]

# Port budgets now count from the mean register arrival
set ::clock_tree_built 1
read_constraints $sdc_file
estimate_parasitics -placement

# Repair, with SLVT freed
# Only the SLVT bar is lifted. The other patterns are given again because they match SLVT cells too.
unset_dont_use *_ASAP7_75t_SL
set_dont_use [lsearch -all -inline -not -exact $dont_use_cells *_ASAP7_75t_SL]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin [file join $report_dir hold_repair.txt] cts
clock_gates_slvt
detailed_placement
check_placement -verbose -report_file_name [file join $report_dir cts_placement_faults.txt]
estimate_parasitics -placement

# Reports
source [file join [file dirname [info script]] corner_timing.tcl]
write_corner_timing [file join $report_dir cts_timing.txt] {ss ff}
foreach corner {ss ff} {
  report_clock_latency -clock clk -corner $corner -digits 1
  report_clock_skew -setup -clock clk -corner $corner -digits 1
}
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > [file join $report_dir cts_setup.txt]
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > [file join $report_dir cts_hold.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > [file join $report_dir cts_limits.txt]
report_cell_usage
report_design_area

write_db $result.odb
write_def $result.def
