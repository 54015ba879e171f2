# Netlist of a placed stage for the equivalence proof: the scan outputs, which the RTL ties low, are taken off
source [file join [file dirname [info script]] settings.tcl]

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]

foreach term [$block getBTerms] {
  if {[regexp {^scan_out\[\d+\]$} [$term getName]]} {
    odb::dbBTerm_destroy $term
  }
}

file mkdir [file dirname $::env(FLOW_RESULT)]
write_verilog -remove_cells [list $tap_cell] $::env(FLOW_RESULT)
