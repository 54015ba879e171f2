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
# The first routed tile dropped 0.61 % with 0.12 um M5 straps and M6 straps every 10.8 um, over the
# 0.5 % that the tile may take. With wider M5 straps and M6 straps at the M5 pitch it drops 0.30 %,
# for 9 % of the M5 tracks and 12 % of the M6 tracks.
set rail_width 0.018
set m5_width 0.216
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 2.7
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 2.7

# Power grid of the top
# The top's own regions repeat the tile's lower grid, except that the rows of the west strip and
# the east block take M5 pairs at half the tile's pitch. Their clock leaf buffers draw about ten
# times a register's current from rails that are fed only at the M5 vias, and at the tile's pitch
# such a buffer at the east block's row ends took the top's drop to 1.48 % on VSS. M7 crosses the
# whole die, M8 runs west to east, and M9 follows the bump pitch of the integration notes (each net
# every 50 um, VDD first at 12.5 um and VSS at 37.5 um, sites every 50 um from 17.5 um). The drop
# comes mostly from current that runs along the thin M9 strap from a bump site to the nearest M8
# strap of its net, so M8 and M7 pairs repeat every 5.4 um: at 21.6 and 10.8 um the first routed
# top dropped 6.8 % on VDD.
set region_m5_pitch 2.7
set m7_width 0.544
set m7_pitch 5.4
set m7_offset 2.7
set m8_width 1.6
set m8_pitch 5.4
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
# The falling-edge first stage of the ring side's rst_n synchronizer has no scan twin of that edge
# in a rising-edge chain, and it feeds only its own second stage, which is scanned.
set scan_exempt {*u_main_rst_n_sync*fall_stage*}
set scan_column 2.0

# Spare cells
# One cluster holds what a metal-only change of the LLR unit, the unwrapper and the window and
# select logic would need, with a fast twin of the gates that most often sit on a late path. The
# tie cell drives every input of its cluster. Clusters stand on a grid in each placement region, so
# that every register is within spare_reach_um of one (see the specification, spare cells).
set spare_prefix spare_
set spare_cluster {
  TIELOx1_ASAP7_75t_R tie
  NAND2x1_ASAP7_75t_R nand2
  NAND2x1_ASAP7_75t_L nand2_fast
  NOR2x1_ASAP7_75t_R nor2
  NOR2x1_ASAP7_75t_L nor2_fast
  INVx1_ASAP7_75t_R inv
  INVx2_ASAP7_75t_L inv_fast
  AOI21x1_ASAP7_75t_R aoi21
  OAI21x1_ASAP7_75t_R oai21
  AOI22x1_ASAP7_75t_R aoi22
  AO22x1_ASAP7_75t_L ao22_fast
  XOR2x1_ASAP7_75t_R xor2
  XNOR2x1_ASAP7_75t_R xnor2
  BUFx2_ASAP7_75t_R buf
  BUFx4_ASAP7_75t_L buf_fast
}
set spare_flop {SDFHx1_ASAP7_75t_R flop}
# The corridor holds no register, only the strap ties of the tiles and the clock trunk, so its
# clusters can make a strap high or low and buffer a net, one above each tile.
set spare_strap_cluster {
  TIELOx1_ASAP7_75t_R tie
  INVx1_ASAP7_75t_R inv
  BUFx2_ASAP7_75t_R buf
}
set spare_strap_regions {corridor}
# Columns and rows of clusters in each region, densest in the east block
set spare_grid {core {2 5} west {1 3} east {3 4} corridor {16 1}}
set spare_flop_regions {core west east}
# The ring's registers sit at the north end of the east block, so the flops of the top row of
# clusters there hang on ring_clk
set spare_ring_rows {east 1}
set spare_reach_um 25.0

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

# Clock tree and repair
# The slew aim is the sign-off's clock-pin limit at the typical corner, met at the slow one, where
# edges are slower.
set cts_max_slew 60
# The tile's tree takes the low-threshold buffers alone: the first tree mixed in RVT BUFx2 and BUFx5
# leaves at 45 ps each at SS, which made it six levels and 166 ps deep. The root stays a BUFx6f,
# whose small input lets the ports' BUFx2 driver give it a sharp edge (a BUFx16f root took a 75 ps
# edge at SS and the mean insertion rose by 99 ps, runs R13 and R14).
# The tree's cells and the clock gates are SLVT: on release 1.6's tile that took 29 ps off the
# tree at SS and 9 ps at FF (run R29).
set tile_clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set tile_clock_root BUFx6f_ASAP7_75t_SL
set cts_max_skew 30
# Setup margin: the first flat timing in the layout tool read paths inside a tile up to 41 ps
# worse than the tile alone, which set 45 ps here. OpenSTA reads the same paths as the tile alone
# (run R14), and the flow's extracted timing came within 2 to 4 ps of the sign-off's (R15), so the
# repair now keeps 20 ps, for those differences and the slower clock edge at the outer tiles' pins.
set setup_margin 20
# The hold margins of both levels count on top of the constraints' hold uncertainty of every clock
# (specification, timing margins), and the repair stops where the constraints give another value.
set clock_hold_uncertainty 8
set hold_margin 8
set repair_rounds 3

# Routing and fill
set global_route_adjustment 0.25
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set rcx_rules [file join $platform_dir rcx_patterns.rules]
set gds_files {}
foreach {vt tag} $vt_tags {
  lappend gds_files [file join $platform_dir gds asap7sc7p5t_28_${tag}_220121a.gds]
}
set klayout_tech [file join $platform_dir KLayout asap7.lyt]

# Tile views for the top
set view_corners {SS TT FF}
# Each view's period, input constraints and output delays may differ from OpenSTA's timing of the
# tile by this much (ps, specification, Timing margins).
set view_tolerance 1.0

# Top clock trees
# The main clock's trunk is a balanced tree of repeaters on M6 at the width that the extraction
# rules tabulate (0.032 um), with a spacing-only rule that clears its neighbours. A group driver
# sits in the middle of each group of four tile pins, hubs pair the groups up, and no edge runs
# longer than the repeater spacing, so each tile pin is five stages from the port. The spacing lies
# between the optimum lengths at FF and SS for the wire that R19 extracted (13.1 ohm and 0.109 fF
# per um), and the trunk's cells are SLVT (see the specification, clocking).
set clock_groups 4
set clock_repeater_spacing 170.0
set clock_port_cell BUFx12f_ASAP7_75t_SL
set clock_repeater_cell BUFx12f_ASAP7_75t_SL
set clock_hub_cell BUFx12f_ASAP7_75t_SL
set clock_group_cell BUFx16f_ASAP7_75t_SL
set clock_port_repeater_x 1.0
set clock_trunk_spacing {M6 0.24 M7 0.24}
set trunk_wire_rc {0.0131 0.109}
# The end taps' subtrees and the top's clock gates are SLVT like the tiles' trees, so that the port
# registers keep their place near the mean arrival.
set clock_tap_cell BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set top_clock_layers M6-M7
set top_cts_max_skew 40
# Hold at the top is repaired on extracted wires only, after detailed routing. The top's inputs are
# timed against a register near the mean arrival, which flat timing picks among the tiles'
# registers, and that read the west end's scan and sample inputs up to 8 ps worse than the top
# alone, so the top keeps twice the tile's margin.
set top_hold_margin 16

# Top routing
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Leakage recovery
# After routing, cells go one threshold flavour up at a time (SLVT to LVT, then LVT to RVT) where
# every mode and corner keeps these margins on extracted wires (ps). The clock network is found
# from the timing graph. The patterns keep the clock gates as well, and the physical cells, which
# have no timing. Recovery brings many paths down to its setup margin, which keeps what the flow's
# timing can't see (specification, timing margins): up to 4 ps between the flow's extracted timing
# and the sign-off's (run R15), 0.2 ps by which the tile's view declares a longer period than the
# tile's own paths once its writer leaves out the joint-input delay (R28), and the 5.8 ps by which
# flat timing read the top's worst path below the top's own sign-off (R27).
set recovery_setup_margin 10
# Hold is kept at each level's repair margin.
set recovery_hold_margins [dict create bps_tile $hold_margin sagitta_bps $top_hold_margin]
set recovery_modes {func shift}
set recovery_corners {SS TT FF}
set recovery_steps {SLVT LVT LVT RVT}
set recovery_kept_cells {ICG* TAPCELL* FILLER* DECAP*}
set recovery_slvt_max_pct 28
set recovery_rvt_min_pct 30

# Speed grade
# FLOW_GRADE names a grade other than the 1.06 GHz one, whose settings amend these
# (specification, Speed grades).
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne "" && ![info exists grade]} {
  set grade $::env(FLOW_GRADE)
  source [file join $project_dir flow settings_$grade.tcl]
}
