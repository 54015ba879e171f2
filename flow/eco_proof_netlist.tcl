# Netlist of the ECO top for the equivalence proof against RTL
# The scan outputs, which the RTL ties low, are taken off. The stitched chains reach tile 0's
# scan_in from the west flops, where the RTL passes the scan_in ports; the tile reads that pin only
# through scan muxes that scan_en = 0 closes (the tile's own proof), so the copy wires it as the RTL does.
source [file join [file dirname [info script]] settings.tcl]

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]

foreach term [$block getBTerms] {
  if {[regexp {^(scan_out\[\d+\]|scan_ring_out)$} [$term getName]]} {
    odb::dbBTerm_destroy $term
  }
}
set tile [$block findInst {g_tile[0].u_tile}]
foreach iterm [$tile getITerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
    set port [$block findBTerm "scan_in\[$bit\]"]
    # The placement holds the input pins' nets, which this copy must rewire
    [$port getNet] setDoNotTouch 0
    $iterm disconnect
    $iterm connect [$port getNet]
  }
}

file mkdir [file dirname $::env(FLOW_RESULT)]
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
write_verilog -remove_cells $physical $::env(FLOW_RESULT)
