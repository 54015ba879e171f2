# Timing model of a routed level at one corner, for the chip
source [file join [file dirname [info script]] settings.tcl]
set corner [string toupper $::env(FLOW_CORNER)]
set result $::env(FLOW_RESULT)
file mkdir [file dirname $result]
set_thread_count $threads

# One corner a session, since with several loaded every view takes the slow clock-to-output
foreach vt [concat $design_vts $repair_vts] {
  foreach lib $libs($corner,$vt) {
    read_liberty $lib
  }
}
if {[info exists ::env(FLOW_MACRO_LIBS)]} {
  foreach lib $::env(FLOW_MACRO_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(FLOW_INPUT)
set design [[ord::get_db_block] getName]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source [file join $platform_dir setRC.tcl]

# Extraction reaches the timer only through a SPEF
extract_parasitics -ext_model_file $rcx_rules
write_spef $result.spef
read_spef $result.spef
file delete $result.spef

set library ${design}_[string tolower $corner]
write_timing_model -library_name $library $result.raw

# Operating conditions
# The writer gives only the nominal process, voltage and temperature, so the kit's own operating
# conditions of this corner are copied in, for tools that pick a library by them.
set kit_lib [lsearch -inline -glob $libs($corner,RVT) *_SEQ_*]
set channel [open $kit_lib]
set kit_text [read $channel]
close $channel
if {![regexp {\n(\s*operating_conditions\s*\(\s*(\w+)\s*\)\s*\{[^\}]*\})} $kit_text -> conditions condition_name]} {
  error "no operating conditions in $kit_lib"
}

set source [open $result.raw]
set text [read $source]
close $source
if {![regexp -indices {\n\s*nom_voltage\s*:[^;]*;} $text span]} {
  error "no nom_voltage in the written model"
}
set at [expr {[lindex $span 1] + 1}]
set text "[string range $text 0 [expr {$at - 1}]]\n$conditions\n  default_operating_conditions : $condition_name;[string range $text $at end]"

# Header
set note "$design at $corner ($condition_name): routed, with its clock tree and extracted wires"
set view [open $result w]
puts $view "/* $note */"
puts -nonewline $view [string map [list {comment : "";} "comment : \"$note\";"] $text]
close $view
file delete $result.raw
