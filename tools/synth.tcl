# Synthesis of one level at the slow corner
# Arguments: level, output folder, SDC, reset inputs, then the RTL files. The top is built with bps_tile as a black box.
lassign $argv level out_dir sdc resets
set rtl_files [lrange $argv 4 end]
source [file join [file dirname [info script]] .. flow settings.tcl]
file mkdir $out_dir

set_thread_count $threads

# Libraries, RVT first so that its units hold
foreach lib $slow_libs {
  read_liberty $lib
}
foreach lef $lefs {
  read_lef $lef
}
set_dont_use $dont_use_cells

# Registers keep their names and polarity, for the sign-off's register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set_reset_inputs $resets
if {$level eq "bps_tile"} {
  read_rtl -top $level $rtl_files
} else {
  read_rtl -top $level -blackbox bps_tile $rtl_files
}
link_design $level

# Instantiated clock gates stay, also one whose enable turns out constant
set clock_gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages [file join $out_dir stages]

# Results
report_results
report_results > [file join $out_dir results.txt]
report_cell_usage > [file join $out_dir cells.txt]
report_design_area > [file join $out_dir area.txt]
report_estimate > [file join $out_dir estimate.txt]
report_checks -path_count 20 > [file join $out_dir paths.txt]
write_register_record [file join $out_dir registers.tsv]
write_netlist [file join $out_dir $level.v]
