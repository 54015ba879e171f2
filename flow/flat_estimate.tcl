# Netlist of a level and its parasitics estimated from the placement, for flat timing before extraction
source [file join [file dirname [info script]] settings.tcl]
set result $::env(FLOW_RESULT)
file mkdir [file dirname $result]
set_thread_count $threads

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(FLOW_INPUT)
source [file join $platform_dir setRC.tcl]

# Taps and fillers carry no logic
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $result.v

# Clock wires
# The tree will be routed on M5, so its wires are priced as M5 wires, as in the placed timing.
set_wire_rc -clock -layer $wire_rc_clock_layer
estimate_parasitics -placement -spef_file $result.spef
