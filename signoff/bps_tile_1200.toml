# The 1.2 GHz grade of the tile (specification, Speed grades)
include = "signoff/bps_tile_1200.limits.toml"
design = "designs/bps_tile_1200.json"

[vars]
build = "build/grade_1200"

[files]
synth = "$build/bps_tile/synth/bps_tile.v"
def = "$build/bps_tile/6_final.def"
gds = "$build/bps_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bps_tile_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bps_tile_1200.shift.sdc"]

# Hop budget: the launching tile keeps 35 % of the period, the channel 10 % and the capturing tile 55 %,
# in whole ps rounded so that no share grows.
# For hold, every east output changes at least 36 ps after the mean arrival, and the west inputs are
# held for 15 ps (specification, hop hold budget).
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.015, 0.375]
output_ns = [-0.036, 0.542]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan shift, 40 % of the period on each side, and the hop hold budget as in the functional mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.015, 4.0]
output_ns = [-0.036, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flops are swapped for scan flops after the floorplan and stitched into 16 chains after the first placement, so the RTL reads no scan_in and ties scan_out low."
