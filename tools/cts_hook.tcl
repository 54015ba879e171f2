# Hook for the tile's clock tree: the tree builder's own limits
# Without -max_skew the builder spends skew on data paths, which moves the port registers away from
# the mean arrival that the port budgets count from. -max_slew is its aim at the register clock pins.
set cts_arguments [list -max_slew $cts_max_slew -max_skew $cts_max_skew -buf_list $tile_clock_buffers -root_buf $tile_clock_root]
