# ECO settings, by stage; the frozen design's settings stay in settings.tcl

# Patch placement
# Fill is taken out in a window around each new cell's start place, and the legalizer may take a
# new cell this far from it (um).
set eco_fill_window_x 1.5
set eco_fill_window_y 0.54
set eco_max_displacement 20

# Repair of the touched paths, with the release's margins (ps)
set eco_setup_margin $setup_margin
set eco_hold_margin $top_hold_margin

# Names of the patch's cells, as the patch builder gives them
set eco_cell_pattern eco1_*

# Detailed route rounds, each widening the destroyed wires to the nets that the last one left in faults
set eco_route_rounds 3

# Metal-only ECO
# Routing of the touched nets keeps to the lowest three routing layers, so only the masks of M1 to
# M4 and V1 to V3 can change (pins are on M1, reached by V1).
set eco_metal_layers M2-M4

# Clusters that the patch may take, and how far from the changed pin (um)
set eco_spare_regions {east}
set eco_spare_reach_um $spare_reach_um

# Masks that a metal-only ECO may change: the mask list fails on any other layer that differs.
# ECO 2's new branch starts from the lost pin's own via, which passes to the new net unchanged.
set eco_mask_layers {M2 V2 M3 V3 M4}
