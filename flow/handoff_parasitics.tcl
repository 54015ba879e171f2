# Extracted parasitics of a routed level
source [file join [file dirname [info script]] settings.tcl]
set result $::env(FLOW_RESULT)
file mkdir [file dirname $result]
set_thread_count $threads

read_db $::env(FLOW_INPUT)
set design [[ord::get_db_block] getName]

extract_parasitics -ext_model_file $rcx_rules
write_spef $result.raw

# The kit has one set of extraction rules, not one a corner, so this file serves SS, TT and FF alike.
set source [open $result.raw]
set text [read $source]
close $source
set view [open $result w]
puts $view "// $design: the routed level extracted with [file tail $rcx_rules], the kit's only extraction rules."
puts $view "// The same parasitics serve the SS, TT and FF corners."
puts -nonewline $view $text
close $view
file delete $result.raw
