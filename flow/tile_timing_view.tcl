# Tile timing view at one corner: the routed tile with its clock tree and extracted wires, for the top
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
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source [file join $platform_dir setRC.tcl]
# Extraction reaches the timer only through a SPEF
extract_parasitics -ext_model_file $rcx_rules
write_spef $result.spef
read_spef $result.spef

set library bps_tile_[string tolower $corner]
write_timing_model -library_name $library $result.raw

# Header
set note "bps_tile at $corner: the routed tile, clock tree and extracted wires included"
set source [open $result.raw]
set text [read $source]
close $source
set view [open $result w]
puts $view "/* $note */"
puts -nonewline $view [string map [list {comment : "";} "comment : \"$note\";"] $text]
close $view
file delete $result.raw $result.spef
