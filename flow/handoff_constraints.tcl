# Constraints of a routed level in one mode, written out for the chip
source [file join [file dirname [info script]] settings.tcl]
set result $::env(FLOW_RESULT)
file mkdir [file dirname $result]
set_thread_count $threads

# The slow and fast corners, as in the level's routing
define_corners ss ff
foreach corner {SS FF} {
  foreach vt [concat $design_vts $repair_vts] {
    foreach lib $libs($corner,$vt) {
      read_liberty -corner [string tolower $corner] $lib
    }
  }
  set variable FLOW_MACRO_LIBS_$corner
  if {[info exists ::env($variable)]} {
    foreach lib $::env($variable) {
      read_liberty -corner [string tolower $corner] $lib
    }
  }
}
read_db $::env(FLOW_INPUT)
set design [[ord::get_db_block] getName]
source [file join $platform_dir setRC.tcl]
# Extraction reaches the timer only through a SPEF
extract_parasitics -ext_model_file $rcx_rules
write_spef $result.spef
read_spef $result.spef
file delete $result.spef

# The port budgets are resolved against the built tree and extracted wires, so the written file
# names a register's clock pin where the source named the mean arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 3 $result.raw

# The writer ties each driving cell to the slow corner's library, which a session at another corner
# lacks, so the library is left for the reader to find.
set source [open $result.raw]
set text [read $source]
close $source
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set view [open $result w]
set mode [lindex [split [file tail $::env(FLOW_SDC)] .] end-1]
puts $view "# $design in $mode mode as routed: propagated clocks, port delays from the register nearest the mean clock arrival"
puts -nonewline $view $text
close $view
file delete $result.raw
