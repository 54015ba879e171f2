# SAGITTA-BPS layout settings of the 1.2 GHz grade: what differs from the 1.06 GHz grade's
# (specification, Speed grades)

# Floorplan: the 1.06 GHz grade's tile core (run R30), in sites and rows, so that both grades have
# one outline and the same pins
set tile_core {569 394}

# Placed utilization: the grade keeps the 1.06 GHz grade's core, which its own netlist, scan swap
# and port buffers fill to 59.9 % by the floorplan's count (run R31) against 57.9 % at 1.06 GHz, so
# the band of the floorplan check keeps its 3 % about 60 % (specification, Speed grades)
set tile_utilization_target 60.0
