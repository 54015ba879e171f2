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
