# Tile placement: a first global placement, scan stitching, port buffers, then the timed placement
source [file join [file dirname [info script]] settings.tcl]
set result $::env(FLOW_RESULT)
set report_dir $::env(FLOW_REPORTS)
file mkdir $report_dir
set_thread_count $threads

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(FLOW_INPUT)
read_sdc $::env(FLOW_SDC)
source [file join $platform_dir setRC.tcl]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# First placement, only for the order of the chains
global_placement -density $place_density
source [file join [file dirname [info script]] scan_stitch.tcl]

# Port buffers
# scan_en is under case analysis, which buffer_ports passes over: repair_design -case_ports
# builds its tree below.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# Timed placement
global_placement -timing_driven -skip_initial_place -density $place_density
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement -verbose -report_file_name [file join $report_dir placement_faults.txt]

report_design_area
write_db $result.odb
write_def $result.def
write_verilog -remove_cells [list $tap_cell] $result.v
