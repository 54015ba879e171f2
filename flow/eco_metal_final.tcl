# Metal-only ECO final stage: the database, netlist and parasitics of the ECO top, fill as it was
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]
set result $::env(FLOW_RESULT)
set_thread_count $threads

read_db $::env(FLOW_INPUT)
set db [ord::get_db]

write_db $result.odb
write_def $result.def
set physical [list $tap_cell]
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    foreach pattern [concat $filler_cells {DECAP*}] {
      if {[string match $pattern [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
}
write_verilog -remove_cells $physical $result.v

# Parasitics for flat timing and the views
extract_parasitics -ext_model_file $rcx_rules
write_spef $result.spef
