# Tile abstract of the routed tile, for the top
source [file join [file dirname [info script]] settings.tcl]
set result $::env(FLOW_RESULT)
file mkdir [file dirname $result]
set_thread_count $threads

read_db $::env(FLOW_INPUT)

# Every layer that the tile routes on is closed over the whole tile, so the top routes over it on M7
# alone. The supply pins are the M6 straps of the tile's grid.
write_abstract_lef -bloat_occupied_layers $result.raw

set source [open $result.raw]
set text [read $source]
close $source
set view [open $result w]
puts $view "# bps_tile abstract: the routed tile"
puts -nonewline $view $text
close $view
file delete $result.raw
