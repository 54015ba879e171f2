R29: base 4 (release 1.7)
=========================

Base 4 keeps base 3's RTL and rebuilds both levels with every clock buffer and clock gate on SLVT
cells, a denser M5 grid beside the tiles in the top's own regions, a comparison of each tile
timing view with OpenSTA in the view stage, and a top bench whose ``main_reset`` aims its commits.
Its first aim was the insertion-delay budget at FF, through a trunk with less resistance per um.
The trials below ran on copies of release 1.6's databases (run R28) and in integration builds. The
judged run R29 is ``make signoff THREADS=8`` of commit 4ea7eb9 from a clean checkout, whose
figures are in the table at the end.

Trunk trials
------------

Every trial took R28's routed top, changed the trunk's wires in its DEF, extracted it as the
sign-off does (the DEF read with the kit's LEF, the sign-off's cut resistances, the kit's rules)
and timed the trunk in OpenSTA on that SPEF. The same recipe on R28's unchanged DEF gave the
sign-off's own SPEF of R28, net for net. The flow's extraction ran on the same DEFs.

Parallel strands of 0.032 um M6 on the neighbouring tracks, tied by M7 at both ends of each run:

==========================  =============  =============  ==================  ====================
Trunk (feed net shown)      C, sign-off    C, flow        Sign-off network    Tile pins, late SS /
                                                                              FF (sign-off SPEF)
==========================  =============  =============  ==================  ====================
T0, one wire (R28)          16.88 fF       18.10 fF       tree, 10 nodes      224.6 / 162.5 ps
T1, two strands             19.58 fF       25.15 fF       open: load cut off  (160.8 / 111.1 ps)
T3, three strands           22.66 fF       32.33 fF       tree, 30 nodes      309.9 / 240.4 ps
T5, five strands            27.73 fF       \-             tree, 49 nodes      288.2 / 214.5 ps
T3W, three at two tracks    25.14 fF       \-             tree, 30 nodes      329.5 / 256.4 ps
==========================  =============  =============  ==================  ====================

The sign-off's extraction keeps each net a tree. Where the strands' loops close it opens them, so
the strands hang in series: on T3 the Elmore delay of the feed stage is 35.9 ps against 18.5 ps
for one wire. On T1 the tree it built left the hub's input and 14.57 fF of wire unreached from the
driver, so T1's arrivals price no strand. The flow's extraction merges parallel strands (T1's feed
net 1,338 ohm against 2,327 ohm for one wire) but prices their capacitance 28 % (T1) and 43 % (T3)
over the sign-off's. Isolated 100 um trials of the design review (row J9) read 12 to 31 % over. So
no strand structure can be priced as drawn by the sign-off, and the two extractions disagree on it.

M8 at its tabulated 0.04 um: a lone 100 um wire extracts at 845 ohm and 6.2 fF in both
extractions, against 1,188 ohm and 9.5 fF on M6. M8's straps (1.6 um wide, 1.1 um apart) leave
no room under the wide-metal rule, which keeps any wire 1 um from them, so the corridor's VSS strap
was stopped short of a lane from the west edge. A hand-drawn M8 trunk (T8) had opens like T1 but
halved the Elmore delay of the nets it kept whole. The flow then routed the trunk on M8 in that
lane (integration build, with the SLVT clock cells below). Every trunk net was a tree in both
extractions, and the two agreed within 0.2 % on every net above the groups (2.6 % on the groups):

===============================================  ================  ================
Mean insertion delay, midway, SS / FF            M6 trunk          M8 trunk
===============================================  ================  ================
R28 (LVT clock trees)                            362.6 / 240.9 ps  \-
SLVT clock trees (integration builds)            345.9 / 239.4 ps  305.5 / 205.6 ps
===============================================  ================  ================

The top's sign-off of the M8 build failed its routing check::

  FAIL  routing      5 of 6 items passed
        fail top_layer: 9 nets above M7: clk_feed_1692 on M8 at 168.400 111.556 um, ...

The top may route signals only up to M7, with M8 and M9 for power (specification, *Layers and
power*), so the trunk went back to M6 with release 1.6's layers. Larger and smaller trunk cells
(BUFx8 to BUFx24) were tried on the M8 trunk by swapping the cells of the routed top: every one was
slower at both corners except a BUFx12f group driver, 1.0 ps faster at FF and 0.3 ps slower at SS.

Why the flow's extraction read the M6 trunk higher
-------------------------------------------------

Release 1.6's record left open why the flow's extraction read the trunk's long M6 nets 6.6 to
7.0 % higher in capacitance. It is the two extraction engines' handling of neighbours on the same
layer, not the cutting of wires into pieces: the flow's engine gave the same 18.10 fF for the feed
net from its own database and from the DEF that the sign-off reads. On one 100 um M6 wire:

======================================================  ============  ============
Context of a 100 um M6 wire at 0.032 um                 Flow          Sign-off
======================================================  ============  ============
alone                                                   9.52 fF       9.52 fF
M7 straps crossing above                                10.09 fF      10.10 fF
M5 straps crossing below                                9.87 fF       9.89 fF
a signal wire 0.24 um away on M6                        9.52 fF       9.29 fF
supply wires 0.24 um away on both sides, on M6          9.52 fF       9.07 fF
======================================================  ============  ============

The flow's engine leaves a wire's capacitance unchanged by a neighbour 0.24 um away, where the
sign-off's shields part of the fringe to ground, and with a signal neighbour keeps 2.71 fF of the
9.29 fF as coupling. A narrower search for neighbours (3 tracks and one layer of context, against
10 and 5) lowers both by 3 to 4 % and keeps the gap. On the M8 trunk, with no neighbour near, the two
agreed within 0.2 %.

SLVT clock trees
----------------

Swapping the 66 clock buffers and gates of R28's routed tile to SLVT shortened the tile's tree from
83.2-110.1 to 75.3-101.1 ps at FF and from 160.2-203.0 to 132.0-172.6 ps at SS (tile alone, the
tile's own constraints). The tree stage now builds the tiles' trees and the top's end-tap subtrees
from SLVT buffers and moves every clock gate to the SLVT cell of its size. In flat timing the mean
fell 16.7 ps at SS, into the budget, and 1.5 ps at FF.

The top's static drop
---------------------

The worst point of R28's top, ``clkbuf_leaf_0__09555_`` at (658.5, 52.9) um, drew 24 uW at the
west row end of the east block, 4.1 um from the first M5 pair, so its M1 and M2 rails were fed
from one side. The trials rebuilt R28's top from the grid stage and ran the sign-off's power and
drop checks (specification, *Static drop of the top*):

==================================================  ========  ========
Grid of the top's own regions                       VDD       VSS
==================================================  ========  ========
R28: M5 pairs at 5.4 um                             1.11 %    1.48 %
Trial 1: a pair at that row end                     0.87 %    1.28 %
Trial 2: pairs at 2.7 um, corridor included         0.81 %    1.18 %
Trial 3: pairs at 2.7 um beside the tiles (kept)    0.87 %    1.18 %
==================================================  ========  ========

Trial 2's corridor pairs added 3.7 ps to the insertion delay at SS, so the corridor keeps the
tile's pitch.

Benches and views
-----------------

``main_reset`` of the top bench aims every trial's commit (verification notes, *Main reset run*);
``make seeds`` passed all 420 runs, and a copy aimed one ring edge late failed every trial. The
view stage compares each tile view with OpenSTA; on R28's views the largest difference was 0.67 ps,
and a view with one hold table raised by 5 ps failed.

Result
------

A first clean ``make signoff THREADS=8``, of commit 0219200, gave SIGNOFF PASS on both levels
and ``--release`` PASS on the tile, but the power-by-group check failed on the tile::

  FAIL hold buffers: 77 named by ^hold[0-9]+$, 75 added by the repair

The clock tree stage's setup repair had inserted two hold buffers ahead of the hold repair, and
the trace counted only the hold repair's. Each hold repair now also traces the hold cells that
its stage's other repairs added (commit 4ea7eb9), which leaves the layout as it was. Run R29 is
``make signoff THREADS=8`` of commit 4ea7eb9 from a clean checkout, followed by ``signoff run
--release`` on both levels with folders of their own (excerpt in ``r29_signoff.txt``).
Both levels gave SIGNOFF PASS, and ``--release`` passed on both. Every own check passed but
the mean insertion delay at FF, which the pending file lists. The integration build before it, at the same thread count, gave the same figures and
is the one recorded in ``runs/signoff.csv``.

==================================================  ========================  ========================
Figure                                              R28 (release 1.6)         R29 (release 1.7)
==================================================  ========================  ========================
Mean insertion, midway, SS / FF (350 / 200)         362.6 / 240.9 ps          345.9 / 239.4 ps
Mean insertion, late, SS / FF                       391.6 / 258.6 ps          371.4 / 256.0 ps
Tile pins, late, SS / FF (flow's extraction)        225.9-240.7 / 162.7-176.7 226.4-241.6 / 163.1-177.5
Skew, SS / FF                                       37.2 / 27.6 ps            43.0 / 25.0 ps
Largest neighbour step, SS / FF (16)                10.2 ps                   9.6 / 9.3 ps
Hop clock offset, worst, SS / FF (16)               12.8 / 9.8 ps             12.9 / 10.2 ps
Port registers from the mean, SS / FF (30)          12.6 / 9.7 ps             21.7 / 9.1 ps
Top's own clock latency and skew at SS (sign-off)   363.1 / 26.4 ps           329.4 / 19.7 ps
Tile setup / hold, sign-off, SS / FF                +12.4 / +6.5 ps           +8.2 / +7.9 ps
Top setup / hold, sign-off, SS / FF                 +15.6 / +15.4 ps          +14.2 / +15.5 ps
Tile hold at SS, sign-off                           \-                        +16.1 ps
Top hold at SS, sign-off                            +41.2 ps                  +41.6 ps
Flat setup at SS; hold at SS / FF                   +10.0; +31.6 / +10.0 ps   +10.0; +35.9 / +8.8 ps
Worst hop, setup at SS / hold at FF                 +219.2 / +43.5 ps         +211.1 / +46.2 ps
End hops, hold at FF, west / east                   +25.3 / +23.5 ps          +19.3 / +42.0 ps
East end hop, setup at SS                           +11.7 ps                  +11.4 ps
Static drop, tile VDD / VSS                         0.24 / 0.30 %             0.30 / 0.33 %
Static drop, top VDD / VSS                          1.11 / 1.48 %             0.88 / 1.18 %
Workload power, tile / block                        10.425 / 172.22 mW        10.460 / 172.77 mW
Clock power of the top's own network (sign-off)     \-                        0.91 mW
Leakage at TT after recovery, tile / block          5.98 / 98.15 uW           7.52 / 124.6 uW
Vt mix, tile (RVT / LVT / SLVT)                     76.0 / 22.4 / 1.6 %       77.2 / 21.0 / 1.8 %
Vt mix, top's own cells                             91.9 / 8.1 / 0.1 %        92.0 / 7.4 / 0.7 %
Hold buffers, tile / top / block                    168 / 180 / 2,868         77 / 176 / 1,408
Cells, tile / top                                   13,488 / 10,990           13,415 / 10,930
Cell area, tile / top                               1,958.9 / \- um2          1,949.7 / 1,415.6 um2
Latency; throughput                                 28 cycles; 8.0            28 cycles; 8.0
==================================================  ========================  ========================

The SLVT trees cost setup in the tile (+8.2 ps at SS, against the recovery's 10 ps reserve, which
the recovery's own session read as +10.0 ps) and leakage (the tile's 68 clock cells and the top's
72). The tile's static drop rose to 0.33 %, within the tile's 0.5 %, with its worst points at or
beside the window store's clock leaf buffers, now SLVT (R28's worst VSS point was such a leaf
too). The tile took 77 hold buffers where R28 took 168, all at the clock tree stage, where the
repair found its worst end at -1.9 ps against -12.8 ps in R28; the cause was not traced further. The port registers moved from 12.6 to 21.7 ps from the mean at SS, within 30 ps, and the
west end hop lost 6 ps of hold at FF.

What failed or went unchecked
-----------------------------

- The insertion-delay budget at FF (239.4 ps against 200 ps) fails the flat timing, as listed in
  the pending file.
- The M8 trunk's build failed the top's sign-off on the routing layer, and went back (above).
- The tile's static drop did not hold at 0.30 %; it is 0.33 %.
- The ``ring_clk`` tree's cells are SLVT too, which its 8 ns period does not need (design review
  J6).
- The flow has no drop analysis of its own, so the grid trials were judged on routed layouts.
- The sign-off's DRC sampled 166 of the top's 828 windows.

