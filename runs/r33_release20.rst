R33: release 2.0, both speed grades signed off from a clean checkout
====================================================================

``make signoff THREADS=8 SIGNOFF_PARALLEL=1`` of commit 95c66a5 from a clean clone, with an empty
build folder. It built and signed off the 1.06 GHz grade (``build``) and the 1.2 GHz grade
(``build/grade_1200``) side by side, ran each grade's own checks, then the drop-in check. It took
3,009 s and exited 2, because in each grade the flat timing's functional FF session fails on the
mean insertion delay, which ``signoff/pending`` lists with each grade's figure. Then ``signoff run
--release`` ran on all four configurations, each in its own folder, and ``--record`` on each in
runs of their own. The excerpts are ``r33_signoff.txt`` (1.06 GHz grade) and
``r33_signoff_1200.txt`` (1.2 GHz grade), written by ``scripts/run_excerpt.py`` from the run's log,
split at the start of the 1.2 GHz grade's part.

The 1.06 GHz grade
------------------

Its DEF and GDS of both levels are byte for byte run R30's, and so are its sign-off figures and the
summaries of its flat timing, Vt mix and leakage. Both levels gave SIGNOFF PASS (28 and 31 checks).
Every own check passes but the mean insertion delay at FF (239.4 ps against 200 ps).

The 1.2 GHz grade
-----------------

Its DEF and GDS of both levels are byte for byte those of run R32's integration build, and so are
its own checks' summaries. Both levels gave SIGNOFF PASS (``bps_tile_1200`` 28 checks,
``sagitta_bps_1200`` 31, the record check included). Every own check passes but the mean insertion
delay at FF (229.5 ps against 200 ps).

=============================================  ======================  ======================
Figure                                         tile                    top
=============================================  ======================  ======================
setup slack at SS (sign-off), clk 833 ps       +11.2 ps                +15.0 ps
hold slack (sign-off)                          +7.1 ps                 +15.5 ps
power in the workload run                      12.194 mW               201.32 mW (block)
static drop, VDD / VSS                         0.363 / 0.366 %         1.026 / 1.337 %
routed utilization (sign-off)                  63.5 %                  76.3 %
cells                                          14,331                  11,157 own
Vt mix after recovery, RVT / LVT / SLVT        71.8 / 26.4 / 1.8 %     89.0 / 10.3 / 0.7 %
Vt mix before recovery                         46.2 / 37.1 / 16.8 %    58.4 / 23.8 / 17.8 %
leakage at TT, before / after recovery         24.12 / 8.46 uW         21.97 / 4.72 uW own,
                                                                       407.9 / 140.1 uW block
hold buffers                                   63                      235
=============================================  ======================  ======================

Flat timing (both levels, OpenSTA, extracted wires): setup +10.0 ps at SS, hold +26.3 ps at SS and
+7.4 ps at FF; hops between tiles +184.1 ps setup at SS and +40.0 ps hold at FF; mean insertion
delay midway 331.4 ps at SS and 229.5 ps at FF; skew 36.5 ps (SS); neighbour step 9.6 ps; worst hop
clock offset 13.0 ps; port registers within 14.9 ps of the mean. The shift sessions pass at SS and
FF. Scan shift: 16 of 16 tile chains and 17 of 17 top chains. Four-state reset at 833 ps: no
errors from X or from a random start. Both final netlists are proved equal to the RTL. The hand-off
views of both levels load and pass.

Drop-in check: PASS on both levels (1,035 signal and 2 supply pins in the tile, 363 and 2 at the
top; outline, names, layers and positions all equal).

Release and record runs
-----------------------

``signoff run --release`` gave SIGNOFF PASS on all four configurations: ``bps_tile`` (28 checks),
``sagitta_bps`` (31), ``bps_tile_1200`` (28) and ``sagitta_bps_1200`` (31), each in its own
folder (``build/signoff/LEVEL.release`` and ``build/grade_1200/signoff/LEVEL.release``), the tops
with their grade's tile run as their tile report. ``--record`` then ran on each level of each grade
in folders of its own (``LEVEL.record``); all four gave SIGNOFF PASS, and ``runs/signoff.csv`` was
left as committed, since every figure equals the rows that R30 (1.06 GHz grade) and R32 (1.2 GHz
grade) wrote.

In the 1.06 GHz grade's top sign-off the mutant of the window store's clock gate enable (111)
survived again, with control coverage at 95 %, which passes; in the 1.2 GHz grade's it was set
aside by rule. The clock gate check catches it at both periods (verification notes).
