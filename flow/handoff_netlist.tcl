# Netlists of a routed level: the logical one, and one with supply pins and every cell
source [file join [file dirname [info script]] settings.tcl]
set result $::env(FLOW_RESULT)
file mkdir [file dirname $result]
set_thread_count $threads

read_db $::env(FLOW_INPUT)

# Taps and fillers carry no logic
set physical_only [list $tap_cell]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach pattern $filler_cells {
      if {[string match $pattern [$master getName]]} {
        lappend physical_only [$master getName]
      }
    }
  }
}
write_verilog -remove_cells $physical_only $result.v
write_verilog -include_pwr_gnd $result.pg.v
