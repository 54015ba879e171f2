include = "signoff/sagitta_bps.limits.toml"
design = "design.json"

[vars]
build = "build"

[files]
synth = "$build/sagitta_bps/synth/sagitta_bps.v"
def = "$build/sagitta_bps/6_final.def"
gds = "$build/sagitta_bps/6_final.gds"

# The hardened tile. Until the tile is routed, its abstract and timing views are those of the placed
# tile before its clock tree, each timing view written with one corner loaded. The GDS is the tile's
# final layout.
[[macro]]
name = "bps_tile"
lef = "$build/bps_tile/views/bps_tile.lef"
gds = "$build/bps_tile/6_final.gds"
lib = { SS = "$build/bps_tile/views/bps_tile_ss.lib", TT = "$build/bps_tile/views/bps_tile_tt.lib", FF = "$build/bps_tile/views/bps_tile_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/sagitta_bps.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sagitta_bps.shift.sdc"]

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "Outside pins, asynchronous to both clocks; each reaches only the two-flop bps_reset_sync of its own domain."

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "While shifting, the first stage of each reset synchronizer takes SI through its scan mux, and the reset is held inactive by the tester."

# Ring to main
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.commit_request", "u_ring.snapshot_request", "u_ring.u_reset_sync.second_stage"]
reason = "Four-phase requests and the ring reset state, each through a bps_sync in u_config."

[[crossing]]
scheme = "qualified"
from = ["u_ring.transfer_weights", "u_ring.transfer_gap_shift", "u_ring.transfer_unwrap_enable"]
reason = "The transfer register changes only when a commit is accepted and is loaded once, on the rising edge of the synchronized commit request."

# Main to ring
[[crossing]]
scheme = "synchroniser"
from = ["u_config.commit_ack", "u_config.snapshot_ack", "east_rst"]
reason = "Four-phase acknowledges and the main reset state, each through a bps_sync in u_ring."

[[crossing]]
scheme = "qualified"
from = ["u_config.status_slip_count", "u_config.status_saturation_count", "u_config.status_main_cut"]
reason = "The status hold register changes only on the rising edge of the synchronized snapshot request and is read on the rise of the synchronized acknowledge."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_ring_in", "scan_ring_out"]
stage = "layout"
reason = "Scan flops and chains are inserted after synthesis. The RTL reads no scan input of its own, passes the main chains through the tiles, whose RTL ties them low, and ties the ring chain low."
