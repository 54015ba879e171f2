# SAGITTA-BPS layout settings, by stage

# Project
set project_dir [file normalize [file join [file dirname [info script]] ..]]
set package_file [open [file join $project_dir rtl bps_pkg.sv]]
set package_text [read $package_file]
close $package_file
regexp {localparam\s+int\s+PHASES\s*=\s*(\d+)} $package_text -> phases
regexp {localparam\s+int\s+LANES\s*=\s*(\d+)} $package_text -> lanes
regexp {localparam\s+int\s+SCAN_CHAINS\s*=\s*(\d+)} $package_text -> scan_chains

# Kit
if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
} else {
  set platform_dir /opt/orfs/flow/platforms/asap7
}
set lib_dir [file join $platform_dir lib NLDM]
set tech_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# Liberty by corner and threshold flavour; the order of the flavours is the order of reading
set vt_tags {RVT R LVT L SLVT SL}
set lib_families {
  AO_%s_%s_nldm_211120.lib.gz
  INVBUF_%s_%s_nldm_220122.lib.gz
  OA_%s_%s_nldm_211120.lib.gz
  SEQ_%s_%s_nldm_220123.lib
  SIMPLE_%s_%s_nldm_211120.lib.gz
}
foreach corner {SS TT FF} {
  foreach {vt tag} $vt_tags {
    set libs($corner,$vt) {}
    foreach family $lib_families {
      lappend libs($corner,$vt) [file join $lib_dir asap7sc7p5t_[format $family $vt $corner]]
    }
  }
}
foreach {vt tag} $vt_tags {
  set cell_lef($vt) [file join $platform_dir lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
}

# Threshold flavours: synthesis and placement use RVT and LVT, and SLVT is freed only for later repair
set design_vts {RVT LVT}
set repair_vts {SLVT}
set slow_libs {}
set lefs [list $tech_lef]
foreach vt [concat $design_vts $repair_vts] {
  lappend slow_libs {*}$libs(SS,$vt)
  lappend lefs $cell_lef($vt)
}

# Cells kept out of synthesis and placement
# DFFHQx4 has no scan twin, and scan flops come only from the swap after the floorplan.
# The thinnest cells (x1p, xp) crowd the pins of M1 and are left out as in the kit's own flow.
set dont_use_cells {
  *_ASAP7_75t_SL
  DFFHQx4_ASAP7_75t_*
  SDF*
  *x1p*_ASAP7_75t_*
  *xp*_ASAP7_75t_*
}

# Floorplan
# The tile's outline is solved from its cell area so that the row of tiles, the channels, the two
# end regions of the top and its north corridor form a die of die_aspect to 1.
set tile_utilization 0.58
set die_aspect 6.0
set channel_width 8.0
set west_strip 10.0
set east_block 30.0
set corridor 6.0
set tile_margin 1.08
set pin_layer_edge M4
set pin_layer_north M5

# Top floorplan
# The top's rows stand clear of the tiles' west and east edges by row_halo, so that its cells leave
# the tiles' edge pins free.
set row_halo 1.08

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid of the tile
# The lanes run west to east, so the horizontal layers carry most signals: M6 straps are kept at
# twice the pitch of the M5 straps to leave M6 tracks for the data.
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 2.7
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 10.8
set m6_offset 5.4

# Power grid of the top
# The top's own regions repeat the tile's lower grid. M7 crosses the whole die at the pitch of the
# tiles' M6 pins, M8 runs west to east, and M9 follows the bump pitch of the integration notes
# (each net every 50 um, VDD first at 12.5 um and VSS at 37.5 um, sites every 50 um from 17.5 um).
set m7_width 0.544
set m7_pitch 10.8
set m7_offset 2.7
set m8_width 1.6
set m8_pitch 21.6
set m8_offset 4.0
set m9_width 1.6
set m9_pitch 50.0
set m9_first_center 12.5
set bump_pitch 50.0
set bump_first_y 17.5
# The grid's default via arrays above M6 break the cut spacing of V6 and V8, so their pitch is set.
set m6_m7_cut_pitch 0.078
set m7_m8_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# Scan
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_column 2.0

# Routing layers, M8 and M9 being kept for the top's power
set min_routing_layer M2
set max_routing_layer(tile) M6
set max_routing_layer(top) M7
set signal_layers $min_routing_layer-$max_routing_layer(tile)
set clock_layers M4-$max_routing_layer(tile)

# Placement
set place_density 0.68
set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}

# Placed timing
set wire_rc_clock_layer M5

# Tile views for the top
set view_corners {SS TT FF}
