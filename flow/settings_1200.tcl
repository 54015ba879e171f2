# SAGITTA-BPS layout settings of the 1.2 GHz grade: what differs from the 1.06 GHz grade's
# (specification, Speed grades)

# Floorplan: the 1.06 GHz grade's tile core (run R30), in sites and rows, so that both grades have
# one outline and the same pins
set tile_core {569 394}
