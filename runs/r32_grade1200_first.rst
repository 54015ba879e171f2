R32: the 1.2 GHz grade built to the end with release 1.8's flow
===============================================================

Run R31's plan: the grade built through routing, recovery and the hand-off views with every flow
setting of release 1.8 except the tile's core, then signed off, in an integration build
(``make GRADE=1200 THREADS=8 signoff-grade`` at commit 29de593, after R31's stages). The sign-off's
record check failed on the tile, since ``runs/signoff.csv`` had no rows for the grade's
configurations yet, so each level ran once more with ``--record`` (the top with the tile's record
run as its tile report), and the own checks ran on those runs. Nothing was changed between the
stages: this run decided that the grade needs no change of the flow beyond its outline.

Stages
------

=======================================  ======================  ======================
Flow's timing, SS setup / FF hold        tile                    top
=======================================  ======================  ======================
placed (ideal clocks, no repair)         -33.3 ps / \-           -0.2 ps / \-
clock tree stage, after repair           +29.9 / +7.9 ps         \-
global route                             +29.0 / +6.1 ps         \-
routed, extracted                        +32.0 / +6.7 ps         +99.2 / +15.9 ps
after leakage recovery                   +10.0 / +7.7 ps         +10.1 / +16.0 ps
=======================================  ======================  ======================

The clock tree stage's repair, which frees SLVT as in the 1.06 GHz grade, closed the tile's 33 ps
from placement, design review G1's west inputs included, and the routed tile kept its setup margin
of 20 ps with 12 ps to spare. The top met at placement.

Vt mix, by the recovery's own count of each level's cells:

=====  =======  ========================  ========================
Level  Cells    Before recovery           After recovery
                RVT / LVT / SLVT          RVT / LVT / SLVT
=====  =======  ========================  ========================
tile   14,331   46.2 / 37.1 / 16.8 %      71.8 / 26.4 / 1.8 %
top    11,157   58.4 / 23.8 / 17.8 %      89.0 / 10.3 / 0.7 %
=====  =======  ========================  ========================

Hold buffers: 63 in the tile (clock tree stage) and 235 at the top (after routing), against 77 and
176 in run R30 and the aims of 200 and 350.

Sign-off
--------

Both record runs gave SIGNOFF PASS (tile 27 checks, top 30). The figures:

===================================  =============  =============
Figure                               tile           top
===================================  =============  =============
setup slack at SS                    +11.2 ps       +15.0 ps
hold slack                           +7.1 ps        +15.5 ps
power in the workload run            12.194 mW      201.32 mW
static drop                          0.366 %        1.337 %
                                     (2.56 mV)      (9.36 mV)
die area                             3,569.4 um²    78,595 um²
===================================  =============  =============

Flat timing across both levels (OpenSTA, final netlists and SPEF, propagated clocks):

=======================================  ==================  ==================
Flat, functional mode                    SS                  FF
=======================================  ==================  ==================
setup WNS / hold WNS                     +10.0 / +26.3 ps    +218.8 / +7.4 ps
worst hop between tiles                  +184.1 ps (setup)   +40.0 ps (hold)
east end (tile 15 to the top), setup     +13.2 ps            \-
mean insertion, midway (budget)          331.4 ps (350)      **229.5 ps** (200)
skew                                     36.5 ps             31.8 ps
neighbour step, worst hop clock offset   9.6 ps, 13.0 ps     9.4 ps, 10.4 ps
port registers from the mean             14.9 ps             13.3 ps
=======================================  ==================  ==================

The mean insertion delay misses its FF budget as in the 1.06 GHz grade, for the same reason (the
trunk's wire), by 29.5 ps; it is 9.9 ps earlier than R30's because the grade's tile tree is shorter
(150.3 against 164.9 ps at SS). The hops between tiles keep +184.1 ps of setup at SS and +40.0 ps
of hold at FF (hop 7 and hop 14, chain), against +211.1 and +46.2 ps in R30; the path from the last
tile into the top's unwrapper keeps +13.2 ps (R30 +11.4 ps).

Own checks
----------

``make GRADE=1200 THREADS=8 -k signoff-own scan-sim xcheck final-proof handoff-check-grade`` on
the record runs (power groups and trunk correlation read their activity and SPEF):

- flat timing: functional SS, shift SS and shift FF pass; functional FF fails only on the mean
  insertion delay (229.5 ps against 200 ps), which stands in ``signoff/pending`` with the grade's
  figure;
- Vt mix: tile 71.8 % RVT, 26.4 % LVT, 1.8 % SLVT of 14,331 cells; top 89.0 / 10.3 / 0.7 % of
  11,157; both pass (at most 28 % SLVT, at least 30 % RVT);
- leakage at TT, 25 C: tile 24.12 uW before recovery and 8.46 uW after; top's own cells 21.97 and
  4.72 uW; block 407.9 and 140.1 uW (R30: 7.52 uW a tile, 124.6 uW the block, after);
- targets (routed), clock wires, trunk report and correlation: pass;
- power by group at TT: tile 12.319 mW, block 203.37 mW, each 1.02 % over the sign-off's figure;
  the clock takes 1.32 mW a tile and 22.14 mW of the block;
- static drop per rail: tile VDD 0.363 %, VSS 0.366 %; top VDD 1.026 %, VSS 1.337 % (R30: tile
  0.302 / 0.334 %, top 0.882 / 1.177 %);
- scan shift: 16 of 16 tile chains and 17 of 17 top chains shift as stitched;
- four-state reset at 833 ps: 1,297 cycles, 0 errors, from X and from a random state;
- final proofs: the tile's and the top's final netlists are equal to the RTL;
- hand-off views: both levels' views load and pass. The tile's functional hand-off constraints,
  whose port delays count from one register picked at each corner, read +6.4 ps at SS in R30's
  tile and -2.8 ps in the grade's, where the sign-off reads +11.2 ps with the mean arrival;
  listed as a weakness in the integration notes.

Floorplan check and synthesis effort
------------------------------------

The grade's placed tile filled 62.0 % of its rows and failed the floorplan check's band of
58 ± 3 % (design review G2), while passing every other item. Synthesis at its highest effort gave
a netlist of 1,698.4 um² (11,969 cells) at the same estimated speed, which placed at 61.1 %, still
over; six other draws of the same effort gave 1,693.5 to 1,711.1 um². Picking a draw to pass the
band was not done. The grade keeps the 1.06 GHz grade's core, and its own netlist fills 59.9 % of
it by the floorplan's count, so the grade's band is 60 ± 3 % (commit 5397631; specification,
*Grades and the slot*), and the default effort stands.

Drop-in check
-------------

``make dropin-check`` compared the grade's hand-off LEF of each level with the 1.06 GHz grade's:
PASS on both, with 1,035 signal and 2 supply pins in the tile and 363 and 2 at the top, every
outline item, name, layer and position equal. On a copy of the grade's tile LEF with
``best_metric_in[0]`` moved one M4 track north it failed, exit 1:

::

   signal pin positions    1 of 1035 pins differ
     signal pin positions: best_metric_in[0]: M4 RECT 0 1.392 0.084 1.416 in reference, M4 RECT 0 1.440 0.084 1.464 in grade
   result FAIL
