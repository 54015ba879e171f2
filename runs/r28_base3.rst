R28: base 3 (release 1.6)
=========================

Base 3 rebuilds both levels from RTL. It takes ECO 2 into the RTL, repairs the tile's hold at the
cause of its excess, writes the tile's timing views without the view writer's excess over the
tile's own paths, and runs leakage recovery to a setup reserve derived from what remains
(specification, *Timing margins*). It also adds a report of workload power by group and an extra
bench of the top. The trials below ran on copies of release 1.5's databases and in an
integration build. The judged run R28 is ``make signoff THREADS=8`` of commit 9f7c825 from a
clean checkout, whose figures are in the table at the end.

ECO 2 in the RTL
----------------

The unwrapper, model and bench changes of release 1.5 were applied to the sources as they were.
The model wrote the same vectors, and the lock passed with the bench and reference equal to the
locked ones. The top's own synthesis gave 8,441 cells by the sign-off's count, as release 1.5's
patched copy did. Both undo faults now run on the sources, and the bench catches each.

The tile's hold repair
----------------------

All of release 1.5's tile hold buffers came from the clock tree stage. We counted the hold cells
in each stage's database and read every end's hold slack before and after each repair:

==============================  ==========  ====================================================
Stage (R27)                     Hold cells  Ends padded, slack before the repair
==============================  ==========  ====================================================
clock tree and repair           308         168 register pins at -12.8 to 8.0 ps, and 140 east
                                            outputs at 9.5 to 16.8 ps
global route                    0           no repair
detailed route, extracted       0           round 1 entered at +25.2 / +5.2 ps (setup / hold),
repair                                      above half the hold margin, so no hold repair
leakage recovery                0           threshold swaps only
==============================  ==========  ====================================================

Every one of the 140 east outputs already met the 8 ps margin. The repair by default keeps slack
in hand at ends that meet its margin, and here it padded each of those outputs by about 13 ps.
We tried the repair on release 1.5's placed tile in five ways, reading the same ends:

===============================================  ============  ===========  ===========
Repair at the clock tree stage                   Hold buffers  Worst hold   Ends >= 8 ps
                                                                            padded
===============================================  ============  ===========  ===========
margin 8 ps (release 1.5)                        308           +8.1 ps      140
margin added to the uncertainty, repair to zero  572           +10.9 ps     231
margin 8 ps, nothing kept in hand                168           +8.1 ps      0
margin in the uncertainty, nothing kept in hand  259           +8.3 ps      10
margin 0 ps                                      37            +3.3 ps      0
===============================================  ============  ===========  ===========

Both levels now repair to their margin with nothing kept in hand (the tools page gives the
repair's option). The top had used the second form since base 2, which there gave fewer buffers
than the default, so it changes too. Each repair writes a trace of the cells it added, the pins
they pad and those pins' slack before, and ``hold-trace`` tabulates hold cells by stage:

=====================  ==========  =====  ===========================================
Stage (R28), tile      Hold cells  Added  Trace
=====================  ==========  =====  ===========================================
clock tree and repair  168         168    68 cells resized, 168 pins padded at -12.8 to
                                          8.0 ps, none at or above the 8 ps margin
global route           168         0      no repair
detailed route         168         0      round 1 entered at +21.0 / +5.1 ps, above half
                                          the margin, so no hold repair
leakage recovery       168         0      threshold swaps only
=====================  ==========  =====  ===========================================

At the top, all 180 hold cells came from the first round on extracted wires, which entered at
-32.1 ps and padded 164 pins at -32.1 to 15.9 ps, none of them at or above the 16 ps margin
(R27: 293). The block holds 2,868 hold cells (R27: 5,221).

The repair stages no longer read the hold uncertainty back by differencing two worst slacks. They
take each clock's hold uncertainty down as the constraints set it, and stop where it differs from
the 8 ps on which the margins are derived. With a copy of the tile's constraints giving 6 ps the
clock tree stage stopped::

   Error: cts.tcl, 21 hold repair: the constraints give clock clk a hold uncertainty of 6 ps, and the margins are derived on 8 ps

The tile's timing view
----------------------

On release 1.5's tile the SS view declared a minimum period of 927.09 ps, where the layout tool's
``report_clock_min_period`` on the same database and session gave 923.23 ps and OpenSTA 923.02
ps. Taking the ``u_window.inner_sum`` bits one at a time, only bits 11 to 14 read higher in the
view, by 3.8 to 4.5 ps, and the start points behind them pointed at two full adders of the window.
The layout tool adds a delay for gate inputs that switch together (6.8 ps on ``_14888_`` from B to
SN in its timer). The view writer applies it to that adder by about 15 ps more, and to a second
adder (``_14876_``) that the timer leaves out. Fixing only that arc to the timer's own delay made
the view and the timer agree (922.64 ps). The term appears only with ``scan_en`` held at 0, which
explains why it sat on these paths alone.

Ruled out on the way: the clock gate's enable check (a false path or a zero gating check left the
view at 927.09 ps), the gated clock's latency and its common-path credit (``inner_sum[0]`` behind
the same gate read equal), the uncertainty (both figures moved by 30 ps), the derates (2.3 ps of
excess stayed without them), the clock's input slew and the endpoint setup time. The writer has no
option for the term, so the views are written with the joint-input delay off (tools page). Of the
2,068 tables in the SS view, only ``minimum_period`` changed:

======================  =========  =========  ========================  =======
Corner, database (R27)  View       View, fix  report_clock_min_period   OpenSTA
======================  =========  =========  ========================  =======
SS, final               927.09 ps  923.37 ps  923.23 ps                 923.02 ps
SS, routed              908.78 ps  908.78 ps  908.78 ps                 908.71 ps
TT, final               664.19 ps  664.18 ps  663.34 ps                 663.31 ps
FF, final               523.72 ps  523.57 ps  523.72 ps                 523.48 ps
======================  =========  =========  ========================  =======

A residue of 0.14 ps at SS (0.85 ps at TT), on ``outer_sum[6][10]`` and ``metric``, stays without
the term, the ``scan_en`` constraint and the derates, and was not traced. Each view session now
writes its period beside the timer's:

=======  ==================  ==================  ==============  =================
Corner   View's period (ps)  Timer's period      Over the timer  Worst setup slack
=======  ==================  ==================  ==============  =================
SS       933.01              933.22              -0.21           +9.8
TT       670.79              671.20              -0.41           +99.6
FF       528.50              528.65              -0.15           +150.3
=======  ==================  ==================  ==============  =================

The timer's period is ``report_clock_min_period`` on the same database and session.

On base 3's tile the layout tool's timer reads 0.17 ps above OpenSTA at SS, so the SS view lies
0.04 ps under OpenSTA's period. A design review (H1, H2) found that without the joint-input
delay the views' input constraints also moved, by up to 15.4 ps of hold at the west inputs at
SS, and that they then agree with OpenSTA within 0.1 ps at every input, where they had been
stricter. The view stage does not compare the views with OpenSTA; the tile's own sign-off times
every path of the tile.

Recovery then keeps 10 ps of setup (specification, *Setup reserve*), where it kept 20 ps.

Power by group
--------------

``power-groups`` splits each level's workload power at TT by group, with the activity that the
level's own sign-off counted on its final netlist. The block is the top's own cells and 16 tiles,
each with its own run's groups, as the sign-off counts it. The flow's extraction reads about 10 %
more wire capacitance than the sign-off's, so the totals lie 1.1 % above the sign-off's (R28:
174.06 against 172.22 mW, R27: 174.93 against 173.06 mW). Block figures in mW:

=============  =======  =======  ====================================================
Group          R27      R28      Notes
=============  =======  =======  ====================================================
clock network  19.01    19.03    tree buffers, trunk and clock gates
registers      72.26    72.31    a register's clock pin counts here
combinational  79.19    81.53    the logic, port buffers and repair cells
hold buffers   4.25     0.96     2,868 cells against 5,221
spares         0.22     0.22     nearly all the spare flops' clock pins
total          174.93   174.06   sign-off 173.06 and 172.22
=============  =======  =======  ====================================================

By level, the tile's groups sum to 10.596 mW in R27 and 10.537 mW in R28 (hold buffers 0.263 and
0.059 mW), and the top's own cells to 5.396 and 5.462 mW (hold buffers 0.047 and 0.027 mW); each
report gives the five groups with internal, switching and leakage power.

The hold buffers gave up 3.3 mW. Part of it reappears in the combinational group (+2.3 mW),
because a net's switching power goes to its driver, and the 140 east outputs that lost their
padding are now driven by port buffers. Leakage is 0.10 mW of the block's power, so the Vt mix
hardly moves it.

The combinational group is the largest, at 47 % of the block, and most of it is the datapath
itself (3.6 of a tile's 4.9 mW). The registers follow at 42 %: a tile's 1,998 scan flops take
about 2.1 mW at their clock pins alone, and the clock gates stay open at the workload's full
throughput. A later recovery could take perhaps 0.3 mW a tile (about 5 mW for the block) from
the port buffers, 1,033 cells and 0.9 mW a tile, where a port drives a short channel and its
buffer is not needed. That figure is an estimate from one session on release 1.5's tile, not a
measured change. Only fewer flops or gating that the workload closes would reduce the registers'
share.

Leakage and Vt mix
------------------

Leakage at TT, 25 C, from the own check on each level's netlist before and after recovery:

============================  ========  ========  ========  ========
Leakage (uW)                  R27       R27       R28       R28
                              routed    final     routed    final
============================  ========  ========  ========  ========
tile                          16.23     6.53      16.33     5.98
top's own cells               10.96     2.60      9.49      2.53
block                         270.60    107.11    270.81    98.15
============================  ========  ========  ========  ========

The 10 ps reserve let recovery take 0.55 uW more from each tile. The Vt mix after recovery is
76.0 / 22.4 / 1.6 % (RVT / LVT / SLVT) in the tile (R27: 75.0 / 22.9 / 2.1 %) and 91.9 / 8.1 /
0.1 % at the top (R27: 90.9 / 9.0 / 0.1 %), within the 28 % SLVT and 30 % RVT rules. Every mode
and corner meets timing after recovery at both levels.

Result
------

The clean checkout was built with ``make THREADS=8`` at a0776e7 (7.5 minutes), brought to
9f7c825, whose commits between add only the sign-off's record of the integration build, the
tools page and the same pictures, and then ``make signoff THREADS=8`` ran (35 minutes); its
``make all`` found every stage up to date. The tile and the top were identical to the
integration build's, DEF for DEF, and so were every sign-off figure but the sampled share of
control mutants. Both levels gave SIGNOFF PASS (28 and 31 checks, the record among them, and the
top's three faults and extra bench), and ``signoff run --release`` passed on both levels of the
same build. Every own check passed but the mean insertion delay, as listed. Lines from the
reports are in ``r28_signoff.txt``.

Before and after
----------------

R27 is release 1.5 (base 2's tile and the ECO 2 top), R28 base 3. Sign-off slacks are the
sign-off's own, flat figures the project's flat timing across both levels.

===================================================  ==============================  ==============================
Figure                                               R27 (release 1.5)               R28 (release 1.6)
===================================================  ==============================  ==============================
Hold buffers, tile / top / block                     308 / 293 / 5,221               168 / 180 / 2,868
Cells placed, tile / top (taps and fill aside)       13,628 / 10,989                 13,488 / 10,990
Cell area, tile / top                                1,969.0 / 1,413.3 um²           1,958.9 / 1,414.5 um²
Cells in all levels (sign-off)                       198,382                         198,406
Tile setup / hold, func SS                           +22.2 / +13.8 ps                +12.4 / +14.6 ps
Tile setup / hold, func TT                           +124.1 / +9.0 ps                +119.2 / +11.0 ps
Tile setup / hold, func FF                           +168.1 / +6.8 ps                +165.6 / +6.5 ps
Tile shift, setup SS / FF; hold SS / FF              +5503 / +5702; +13.8 / +6.8     +5493 / +5698; +14.6 / +6.5
Top setup / hold, func SS                            +25.8 / +41.7 ps                +15.6 / +41.2 ps
Top setup / hold, func TT                            +287.6 / +26.2 ps               +280.2 / +25.7 ps
Top setup / hold, func FF                            +333.2 / +16.4 ps               +332.2 / +15.4 ps
Top shift, setup SS / FF; hold SS / FF               +680 / +819; +41.7 / +16.4      +680 / +818; +41.2 / +15.4
Flat setup SS, hold SS / FF                          +20.0, +31.4 / +10.8 ps         +10.0, +31.6 / +10.0 ps
Flat setup / hold, shift SS / FF                     +677.2 / +10.8 ps               +678.3 / +10.0 ps
Worst hop between tiles, setup SS / hold FF          +225.2 / +49.0 ps               +219.2 / +43.5 ps
End hops, west / east, hold FF                       +22.6 / +35.5 ps                +25.3 / +23.5 ps
East end hop, setup SS                               +22.0 ps                        +11.7 ps
Hop clock offset, SS / FF                            12.8 / 9.9 ps                   12.8 / 9.8 ps
Clock skew SS / FF; neighbour step                   40.8 / 27.6 ps; 10.3 ps         37.2 / 27.6 ps; 10.2 ps
Top's own registers: skew / latency (sign-off, SS)   12.2 / 350.5 ps                 26.4 / 363.1 ps
Port registers' worst offset, SS / FF                15.9 / 4.0 ps                   12.6 / 9.7 ps
Mean insertion, midway, SS / FF                      362.6 / 241.0 ps                362.6 / 240.9 ps
Vt mix, tile (R / L / SL)                            75.0 / 22.9 / 2.1 %             76.0 / 22.4 / 1.6 %
Vt mix, top (R / L / SL)                             90.9 / 9.0 / 0.1 %              91.9 / 8.1 / 0.1 %
Leakage at TT, tile / block                          6.53 / 107.11 uW                5.98 / 98.15 uW
Power, tile / block (workload, sign-off)             10.48 / 173.06 mW               10.43 / 172.22 mW
IR drop, tile / top                                  0.30 / 1.25 %                   0.30 / 1.48 %
Tile view's SS period over the tile's own            +3.9 ps                         -0.2 ps
Latency; throughput                                  28 cycles; 8.0                  28 cycles; 8.0
===================================================  ==============================  ==============================

Setup fell at both levels by the 10 ps that recovery no longer keeps, as the specification's
Setup reserve allows, and every setup figure stays positive. Hold across the hops fell by up to
12 ps at FF (the east end hop from 35.5 to 23.5 ps, the worst hop between tiles from 49.0 to
43.5 ps), because the tile's east outputs no longer carry the padding that the old repair put on
them beyond the hop guarantee; every hop keeps at least 23.5 ps. The tile's hold at FF is 0.3 ps
lower and the flat hold at FF 0.8 ps lower: recovery now leaves a few more ends near the
tile's margin, and the tile's worst end sets both. The top's own registers (the west strip,
corridor and east block) came out with 14 ps more skew and 13 ps more latency in the sign-off's
figures, and the top's worst IR drop rose from 1.25 to 1.48 % against the 1.5 % limit. Both
follow from the top's new placement: its own logic was synthesized again with ECO 2 in the RTL
and placed anew, and the drop's worst point moved to a clock leaf buffer of the east block
(``clkbuf_leaf_0__09555_`` at x = 658.5 um), 21 um east of the last supply bump column. The
clock tree and the grid were not changed.

Unchecked
---------

- The view stage does not compare the views with OpenSTA (design review H1, H2).
- The ECO stages' hold repair does not yet go through the constraint reader and the repair hook
  (design review H9).
- The port-buffer saving above is an estimate, not a trial.
- The top's IR drop now has 0.02 points to spare against its limit.

