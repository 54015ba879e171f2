# Netlist of a placed or routed tile for the equivalence proof: the scan outputs, which the RTL ties low, are taken off
source [file join [file dirname [info script]] settings.tcl]

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]

foreach term [$block getBTerms] {
  if {[regexp {^scan_out\[\d+\]$} [$term getName]]} {
    odb::dbBTerm_destroy $term
  }
}

# Taps, and on a routed level fillers and decaps, have no function
set physical [list $tap_cell]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach pattern [concat $filler_cells {DECAP*}] {
      if {[string match $pattern [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
}
file mkdir [file dirname $::env(FLOW_RESULT)]
write_verilog -remove_cells $physical $::env(FLOW_RESULT)
