R21: release 1.1
================

Run: ``make signoff`` of commit 5e5f953 from a clean checkout, which built both levels through
leakage recovery to GDS and the hand-off views, ran the sign-off of the tile and then the top,
and ran the project's own checks. It took 48 minutes with four threads for the layout and twelve
jobs for the sign-off. Every figure matched R20's, which had been recorded into
``runs/signoff.csv``. Lines from the reports are in ``r21_signoff.txt``.

Both levels gave SIGNOFF PASS (``bps_tile`` 28 checks, ``sagitta_bps`` 30 with ``record`` and
``levels``), with no 'tool:' row left in ``signoff/pending``. Every own check passed but the mean
insertion delay, which stays in ``signoff/pending`` at both corners. ``signoff run --release`` was
then run on both levels of the same build::

   SIGNOFF PASS bps_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sagitta_bps: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release bars pass because the open item is one of the project's own checks, under a key
without a colon, which the sign-off does not judge. The design is still not signed off.

=============================================  ===============  ===============
Sign-off figure                                bps_tile         sagitta_bps
=============================================  ===============  ===============
Setup WNS at SS, func                          +15.0 ps         +20.6 ps
Hold WNS, worst corner (FF)                    +7.5 ps          +18.6 ps
Clock latency (mean), skew                     173.3, 13.8 ps   349.8, 9.8 ps
Port skew                                      9.9 ps           6.3 ps
Clock-pin slew at TT (limit 60)                42.2 ps          35.0 ps
Static IR drop (limit)                         0.29 % (0.5 %)   1.27 % (1.5 %)
Placed cells, routed utilization               13,991, 61.9 %   11,149, 76.3 %
Die area (goal)                                3,569.4 (3,570)  78,594.6 (78,600) um²
Mutants, all / control                         100 / 100 %      100 / 95 %
=============================================  ===============  ===============

The sign-off's clock latency of the top (349.8 ps) is its own mean on the tiles' timing views.
The flat timing, which links every tile's netlist, reads 356.5 ps at SS.

Flat timing in OpenSTA over all 33,072 main-clock registers:

=============================================  =====================  =====================
Figure                                         SS                     FF
=============================================  =====================  =====================
Mean insertion, midway (budget 350 / 200)      356.5, fail            237.7, fail
Mean insertion, late                           384.8                  255.1
Skew (limit 100)                               33.5                   30.2
Largest neighbour step (limit 40)              10.4 (tiles 0-1)       9.6 (tiles 0-1)
Port registers, worst offset (limit 30)        7.6                    6.4
Functional setup / hold WNS                    +15.2 / +27.9          +335.4 / +8.0
Functional worst hop setup / hold              +17.7 / +98.1 east end +451.0 / +40.4 east end
Shift setup / hold WNS                         +627.1 / +27.9         +790.3 / +8.0
Shift worst scan hop hold                      \-                     +41.3 (tile 15 out)
=============================================  =====================  =====================

The shift sessions found 272 scan links between blocks and left no register without a clock edge.
The clock wire check found no clock net of either level wider than the extraction rules' tables
(67 nets in the tile, 63 at the top), and the trunk's correlation with the sign-off's extraction
stayed inside its bounds (R within 1 %, C within 7 %, tile pins within 2.5 %, as in R20).

Recovery and leakage at TT, 25 C, are R20's: the tile 15.66 to 6.70 uW, the top's own cells 13.65
to 2.44 uW and the block 264.2 to 109.6 uW, with SLVT at 1.8 % and 0.1 % and RVT at 77.4 % and
93.5 % after recovery. Scan shift passed on all 16 tile chains and all 17 top chains, and the
hand-off views loaded and read on both levels.

The sign-off's benches measured 8.0 symbols a cycle and a latency of 28 cycles, as in R15.
