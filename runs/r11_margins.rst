R11 and R12: setup margins for flat timing, in closure and in recovery
======================================================================

Run: ``make top-gds flat-timing`` at commit 27fa0cb (R11, tile setup margin 25 ps), and the same
with the recovery stage of commit 7033b4e at a recovery margin of 45 ps and the builder's buffer
distance at 230 um (R12).

R07 had raised the tile's setup margin from 15 to 45 ps because flat timing read tile 11's window
sum 33 ps worse than the tile alone. With the views' wires read back and the tile's clock edge
modeled (R08, R10), a margin of 25 ps left flat setup at +18.9 ps against +18.5 ps for the tile
alone (R11), so we first took 25 ps.

Recovery then showed that the loss is still there and only hides while the worst paths are
elsewhere. Recovery brings many paths down to its margin, and flat timing read tile 11's
``u_window.inner_sum[13]`` at -22.2 ps, where the tile alone had at least +18.5 ps::

   flat (SS)   FAIL setup -22.2 ps at g_tile[11].u_tile/u_window.inner_sum[13]$_SDFF_PP0_/D

This loss turned out to be the layout tool's and not the design's (run R14, below). The loss depends on the tile. In R08, tile by tile, the worst flat setup slack was 15.9 ps on
tile 8, 24.4 on tile 13, 28.9 on tiles 7 and 9 and 29.3 to 37.8 ps on the rest, symmetric
about tile 8, with the same netlist, parasitics and clock in every tile. The data path itself is
longer: on tile 8 the AO332x1 and FAx1 cells after the phase table took 97.1, 50.4 and 37.6 ps
flat against 77.5, 42.0 and 28.9 ps alone, with equal input slews and loads. The top ties each
tile's phase straps to constants, so we take the phase as the cause, but we did not trace how
the timer's arcs change with it.

A trial of the recovery at 55 ps on both levels kept flat setup at +1.9 ps. The tile's repair
keeps 45 ps (the loss of 40.7 ps seen here plus 4 ps), and recovery keeps 55 ps on both levels,
since it leaves far more paths at its margin.

===========================================  ===============  ===============  ==========
Figure                                       R10 (45 ps)      R11 (25 ps)      R12
===========================================  ===============  ===============  ==========
Tile setup WNS at SS, alone (flow)           +25.1 ps         +18.5 ps         +18.5 ps
Flat setup WNS at SS                         +31.1 ps         +18.9 ps         -22.2 ps
Flat hold WNS at SS / FF                     +17.1 / +0.9     +19.7 / +8.7     +16.8 / +8.1
Mean insertion at SS / FF                    409.5 / 251.5    450.4 / 271.0    471.3 / 279.5
===========================================  ===============  ===============  ==========

R10's and R12's flat figures took the tile from placement estimates, since those runs did not
write the tile's views (R11's did). The insertion delay moved by 40 ps between R10 and R11, with no change to the top's tree
settings. The builder balances the tiles against the insertion delay that their views give,
so a change inside the tile moves the whole top tree.

R14: the loss is the timer's
-----------------------------

In R14 (commit ad6cc34) the layout tool's flat timing read tile 11's ``inner_sum[13]`` at
-1.0 ps. OpenSTA 3.1.0 on the same netlists, SPEF and constraints read +55.3 ps for that
endpoint, the same as the tile alone (+55.9 ps from the same start point), and its worst setup
over the whole block was +55.1 ps on the rotators of tiles 0, 1 and 6 alike. The layout tool's
path went through a full adder's B to SN in 126.3 ps, where ``report_dcalc`` gives at most
85.8 ps (89.6 ps with the derate) for any of that arc's senses. So the flat timing now runs in
OpenSTA, and the phase-dependent loss of R07, R08 and R12 was never in the design.

The margins of 45 ps (tile repair) and 55 ps (recovery) were set against that loss and are kept
in the release, since lowering them needs another closure run. They cost leakage: a lower
recovery margin swaps more cells (R12 at 45 ps kept 3.8 % SLVT in the tile against 4.5 % at
55 ps).
