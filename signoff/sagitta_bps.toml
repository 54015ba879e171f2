include = "signoff/sagitta_bps.limits.toml"
design = "design.json"

[vars]
build = "build"
tile_report = "build/signoff/bps_tile/report.json"

[files]
synth = "$build/sagitta_bps/synth/sagitta_bps.v"
def = "$build/sagitta_bps/6_final.def"
gds = "$build/sagitta_bps/6_final.gds"

# The hardened tile: the routed tile's abstract, one timing view a corner (each written with that
# corner alone loaded), its GDS and the report of its own whole run
[[macro]]
name = "bps_tile"
lef = "$build/bps_tile/views/bps_tile.lef"
gds = "$build/bps_tile/6_final.gds"
lib = { SS = "$build/bps_tile/views/bps_tile_ss.lib", TT = "$build/bps_tile/views/bps_tile_tt.lib", FF = "$build/bps_tile/views/bps_tile_ff.lib" }
report = "$tile_report"

# Power sources: the bump sites of the integration notes, on the M9 straps of their rail
[power]
sources.VDD = [
  ["M9", 12.5, 17.5], ["M9", 12.5, 67.5], ["M9", 62.5, 17.5], ["M9", 62.5, 67.5],
  ["M9", 112.5, 17.5], ["M9", 112.5, 67.5], ["M9", 162.5, 17.5], ["M9", 162.5, 67.5],
  ["M9", 212.5, 17.5], ["M9", 212.5, 67.5], ["M9", 262.5, 17.5], ["M9", 262.5, 67.5],
  ["M9", 312.5, 17.5], ["M9", 312.5, 67.5], ["M9", 362.5, 17.5], ["M9", 362.5, 67.5],
  ["M9", 412.5, 17.5], ["M9", 412.5, 67.5], ["M9", 462.5, 17.5], ["M9", 462.5, 67.5],
  ["M9", 512.5, 17.5], ["M9", 512.5, 67.5], ["M9", 562.5, 17.5], ["M9", 562.5, 67.5],
  ["M9", 612.5, 17.5], ["M9", 612.5, 67.5], ["M9", 662.5, 17.5], ["M9", 662.5, 67.5],
]
sources.VSS = [
  ["M9", 37.5, 17.5], ["M9", 37.5, 67.5], ["M9", 87.5, 17.5], ["M9", 87.5, 67.5],
  ["M9", 137.5, 17.5], ["M9", 137.5, 67.5], ["M9", 187.5, 17.5], ["M9", 187.5, 67.5],
  ["M9", 237.5, 17.5], ["M9", 237.5, 67.5], ["M9", 287.5, 17.5], ["M9", 287.5, 67.5],
  ["M9", 337.5, 17.5], ["M9", 337.5, 67.5], ["M9", 387.5, 17.5], ["M9", 387.5, 67.5],
  ["M9", 437.5, 17.5], ["M9", 437.5, 67.5], ["M9", 487.5, 17.5], ["M9", 487.5, 67.5],
  ["M9", 537.5, 17.5], ["M9", 537.5, 67.5], ["M9", 587.5, 17.5], ["M9", 587.5, 67.5],
  ["M9", 637.5, 17.5], ["M9", 637.5, 67.5],
]

[[mode]]
name = "func"
sdc = ["constraints/sagitta_bps.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sagitta_bps.shift.sdc"]

# rst_n into the ring domain, ahead of the reset entry, which would otherwise take it
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_ring.u_main_rst_n_sync.fall_stage"]
modes = ["func"]
reason = "Outside pin, asynchronous to ring_clk. The ring node refuses COMMIT and SNAPSHOT from its first sample of rst_n low, through bps_sync_fall (first flop on the falling edge), so that it refuses before the east reset rises (specification, Handshakes and resets)."

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "Outside pins, asynchronous to both clocks; each reaches the two-flop bps_reset_sync of its own domain, and rst_n also the ring node's bps_sync_fall, listed above."

# Ring to main
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.commit_request", "u_ring.snapshot_request", "u_ring.u_reset_sync.second_stage"]
reason = "Four-phase requests and the ring reset state, each through a bps_sync in u_config."

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ring_reset_cut"]
reason = "Whether a handshake was busy at the edge at which a ring reset took effect, held for two ring_clk cycles, through a bps_sync in u_config, which sets main_cut on it."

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
hold = { scan_en = 0, "g_tile[0].u_tile/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*", "scan_ring_in", "scan_ring_out"]
stage = "layout"
reason = "Scan flops and chains are inserted after synthesis. The RTL reads no scan input of its own, passes the main chains through the tiles, whose RTL ties them low, and ties the ring chain low. The stitched chains reach tile 0's scan_in from the west flops instead of the ports, and the tile reads scan_in only through scan muxes that scan_en = 0 closes, as the tile's own equiv and rtl checks prove, so those pins are held at 0 too."

# ECO 1 (the specification's symmetric LLR range) and ECO 2 (the slip count with the unwrapper
# disabled): the bench must catch the undoing of each
[[fault]]
name = "eco1_undone"
patch = "tests/faults/eco1_undone.patch"
fails = "bench"

[[fault]]
name = "eco2_undone"
patch = "tests/faults/eco2_undone.patch"
fails = "bench"

# The slip count must hold at 0xFFFF with the unwrapper disabled (design review Q2). Only the
# extra bench reaches saturation, and the bench check runs the design's own bench alone, so the
# fault runs the extra bench's saturation run as a command.
[[fault]]
name = "slip_count_wraps"
patch = "tests/faults/slip_count_wraps.patch"
command = "make seeds SEEDS=1 SEED_RUNS=sagitta_bps_extra_tb:slip_saturation"
says = "slip_saturation seed 1: ERROR"

# A handshake in flight at a main reset must be dropped within a minimum-length rst_n
# (specification, Minimum lengths). This copy drops it only at the sixth ring_clk sample of the
# east reset, which most minimum resets at 943 ps do not give, so the reset sweeps leave its
# request high and the handshake busy for good.
[[fault]]
name = "late_request_drop"
patch = "tests/faults/late_request_drop.patch"
fails = "bench"

# Commits aimed at the first ring edge after a main reset, and the slip count's saturation
[[extra_bench]]
top = "sagitta_bps_extra_tb"
files = ["tb/bps_ref_pkg.sv", "tb/sagitta_bps_extra_tb.sv"]
plusargs = ["+test=aimed_commit +seed=1", "+test=aimed_commit +seed=2", "+test=aimed_commit +seed=3", "+test=slip_saturation"]
