# LEF abstract of a routed level, for the chip
source [file join [file dirname [info script]] settings.tcl]
set level $::env(FLOW_LEVEL)
set result $::env(FLOW_RESULT)
file mkdir [file dirname $result]
set_thread_count $threads

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set design [$block getName]
set tech [ord::get_db_tech]

# Layers that the level routes on, which the abstract closes over the whole outline
set routed_layers {}
set top_routing [[$tech findLayer $max_routing_layer($level)] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_routing} {
    lappend routed_layers [$layer getName]
  }
}

# Supply pins above the routed layers
# Where the grid goes higher than the signals (M8 and M9 at the top), those layers hold only the
# straps. Each strap becomes a whole pin shape and the layer stays open, so the chip can join the
# straps anywhere along them. The grid builder's short pin stubs at the die edge are dropped.
set grid_layers {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      if {[$layer getRoutingLevel] > $top_routing} {
        lappend straps [list $layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  if {![llength $straps]} continue
  set term [$block findBTerm $net_name]
  foreach pin [$term getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $term]
  foreach strap $straps {
    lassign $strap layer x_min y_min x_max y_max
    odb::dbBox_create $pin $layer $x_min $y_min $x_max $y_max
    dict set grid_layers [$layer getName] 1
  }
  $pin setPlacementStatus FIRM
}

write_abstract_lef -bloat_occupied_layers $result.raw

# The writer closes every layer in use, so the obstructions of the strap layers are taken out.
set source [open $result.raw]
set text [read $source]
close $source
set grid_layers [lsort [dict keys $grid_layers]]
foreach layer $grid_layers {
  if {![regsub "\n    LAYER $layer ;(\n     RECT \[^\n\]*)+" $text "" text]} {
    error "no obstruction on $layer in the written abstract"
  }
}

set view [open $result w]
puts $view "# $design abstract: [join $routed_layers {, }] closed[expr {[llength $grid_layers] ? ", supply straps on [join $grid_layers {, }] as pins" : ""}]"
puts -nonewline $view $text
close $view
file delete $result.raw
