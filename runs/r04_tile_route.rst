R04: tile clock tree, routing and first sign-off
================================================

Run: ``make gds views`` with eight threads on the netlist of R01, then ``signoff run
signoff/bps_tile.toml -j 8`` on the routed tile. The flow goes on from the placement of R02 with
four new stages: the clock tree and its repair at SS and FF (``flow/cts.tcl``), the global route
(``flow/global_route.tcl``), the detailed route with fillers (``flow/route.tcl``) and the GDS merge
(``scripts/gds_merge.py``). The tile's LEF, its Liberty views at SS, TT and FF, its netlist and its
SPEF are now written from the routed tile. From placement to the views the flow takes under a
minute, and a whole sign-off five to seven minutes on a shared machine.

The tree is built from the north ``clk`` pin for a slew of 60 ps at SS, with a skew bound of 30 ps
and the clock wires priced as M5. It has 66 buffers over 1,998 registers behind six clock gates,
five to six levels deep. After the tree the constraints are read again, so the port budgets count
from the mean register arrival, and setup and hold are repaired with both corners loaded (SLVT
freed, 15 ps of setup margin, 8 ps of hold margin). The global route on M2 to M6 ends without
overflow (27 % of the tracks used), and the detailed route ends with no violation.

First sign-off
--------------

The first whole run failed three checks:

- ``slack``: setup at SS missed by 1.7 ps on three endpoints, the worst from ``best_metric_in[31]``
  through the select compare to ``u_select.second_metric[34]``. The repair after the tree had
  aimed at 5 ps on placement estimates, and the extracted wires took that away.
- ``ir``: 0.61 % on VDD and 0.60 % on VSS against the tile's 0.5 %, at a clock leaf buffer near the
  west edge. With 0.12 um M5 straps and M6 straps every 10.8 um, each M5 strap carries the current
  of its column for up to 5.4 um.
- ``record``: ``runs/signoff.csv`` had no row for the tile yet.

We also saw that hold, repaired on placement estimates, did not survive extraction. Four
``u_phase_table.phase`` registers missed by 11 ps at SS, since their clock came 21 ps after the mean
arrival that their strap inputs count from.

Fixes
-----

The M5 straps were widened to 0.216 um and the M6 straps moved to the M5 pitch of 5.4 um, which
our own grid analysis put at 40 % less drop. The setup margin of the tree stage went from 5 to
15 ps. The route stage now extracts the routed tile, repairs setup and hold again, routes the
changed nets again, and repeats this until half of each margin is left (two rounds here). A round
gives back part of its gain when the changed nets are rerouted: the first went from +18.1 to
+1.3 ps of setup, and the second reached +24.7 ps. The first version of this repair had no
dont-use list and put thousands of the barred ``xp`` cells into the tile. The list is now given in
that stage too, and the final tile has none.

================================  ===============  ===============
Item                              First run        Final run
================================  ===============  ===============
Setup WNS at SS                   -1.7 ps          +22.0 ps
Setup WNS at TT / FF              \-               +142.7 / +180.7 ps
Hold WNS, worst corner            +5.8 ps          +6.6 ps (FF)
Hold WNS at SS / TT               \-               +23.1 / +14.5 ps
IR drop, VDD                      0.61 %           0.30 % (2.1 mV)
Cell area (no fill or taps)       1,970.6 um²      1,978.9 um²
Placed cells (no fill or taps)    \-               13,793
Utilization with taps             \-               61.4 %
Wire length                       66,200 um        66,430 um
Power at TT (workload)            10.63 mW         10.78 mW
Router violations, DRC markers    0, 0             0, 0
Verdict                           FAIL             PASS
================================  ===============  ===============

Every other check passed in both runs, among them ``routing`` (no open or short), ``drc``, ``lvs``,
``clocks`` and ``electrical``. The final run was made with ``--record``, which wrote the tile's
row of ``runs/signoff.csv``. Short excerpts of both runs are in ``r04_tile_signoff.txt``.

Clock tree against the specification
------------------------------------

The sign-off measures a mean insertion delay of 165.9 ps at SS, 122.5 ps at TT and 98.4 ps at FF,
with a skew of 12.5 ps, 9.2 ps between the port registers and the mean, and a clock-pin slew of
40 ps at TT. The tile's share of the insertion-delay budget (*SAGITTA-BPS specification*,
"Floorplan and clocking") is 130 ps at SS and 75 ps at FF, so the tree is 36 ps and 23 ps over it.
The path from the pin is three buffers to the clock gate, the gate and two buffers below it.
Larger buffers, other cluster sizes, a longer buffer distance and gates placed beside the clock
pin moved the mean by 6 ps at most. By the specification this is a change of the interface, which
goes back to the chip team. The top's balance should take the measured figures until then.

Vt mix of the placed cells (no fill or taps): 53.4 % RVT, 37.0 % LVT and 9.7 % SLVT, all SLVT
from repair. This is before leakage recovery. Leakage at TT in the sign-off's power run is
0.017 mW.

Not checked
-----------

The drc deck ran on 36 of the tile's 44 windows of 10 um. LVS on ASAP7 traces metal and vias to
the cell pins and extracts no device. Flat timing across both levels, which reads the tile's own
paths a few ps worse, was not run on this tile. Leakage recovery was not run.
