R34 and R35: release 2.1, the ring node's repairs at resets in both grades
==========================================================================

Release 2.1 changes the east block's RTL only: the ring node takes ``rst_n`` through a
synchronizer whose first flop samples on the falling ``ring_clk`` edge, refuses COMMIT and
SNAPSHOT while either that synchronizer or the east reset's shows the main domain in reset, and
hands a ring reset that meets a busy handshake to the main side, which sets ``main_cut``. Both
grades' tops were built again with release 2.0's flow, and each grade was signed off from a clean
checkout. Before the RTL change, the new trials of the top bench failed on release 2.0's RTL at
943 and 833 ps (for example ``COMMIT at edge 0 of the east reset, byte 4 18.3773 ns after rst_n
fell: status 01, 03 expected`` and ``commit, ring reset acting at R5, with a handshake busy:
main_cut 00 at 0x15, 01 expected``), and they pass on release 2.1's.

Integration builds
------------------

The first build of the new RTL (``make everything THREADS=8``) closed both tops in the flow
(+10.1 ps at SS after recovery), but the flat timing of the 1.06 GHz grade failed at SS:

======================================  ===================  ===================
Flat timing at SS, 1.06 GHz grade       first build          placement held
======================================  ===================  ===================
skew over every register                171.1 ps             42.2 ps
port registers from the mean            132.2 ps             20.6 ps
hold                                    -18.3 ps             +35.9 ps
mean insertion, midway                  351.4 ps             345.8 ps
clock tree latency, ring_clk / east     224 / 237-244 ps     72 / 92-99 ps
======================================  ===================  ===================

The placer had left the new falling-edge flop at x = 72 um, on the way from the west ``rst_n``
pin to its second stage in the east block. The ``ring_clk`` tree then spanned the die, and the
tree builder, which builds the end taps' trees as clocks of their own, reported ``CTS-0957 A tree
is built to end up to 58 ps later than it could`` and delayed the east ``clk`` tree for hold on
the crossings into the later ``ring_clk`` tree. The top placement now holds the falling-edge
stage to a 5 um box beside its second stage (commit 5a201f3), and both trees come out as in
release 2.0. A copy of the tree stage that repeated the constraints' hold exception between
``clk`` and ``ring_clk`` for the end taps' clocks also removed CTS-0957, but left the east tree
at 102 to 110 ps, so it was not kept. The scan swap and the floorplan check exempt the
falling-edge stage from the chains by a setting; with the exemption taken out the check failed
(``FAIL chains_cover_flops: 1335 scan flops, 0 in no chain, 0 in two, 1 flops without scan``).

Run R34
-------

``make signoff THREADS=8 SIGNOFF_PARALLEL=1`` of commit 7a784ff from a clean clone, in a folder
with no locked copy beside it, so the lock check read N/A. Both tiles gave SIGNOFF PASS. The
1.2 GHz top failed its record check, and the 1.06 GHz top that and one more:

- ``fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n``. A repair after
  placement had hung the west reset synchronizer straight on the pin's net, beside the buffer
  that drives the long way to the ring node. The placement now holds the nets from the input
  pins, clocks aside, once each meets its buffer (commit 040b2a2).
- ``fail excepted_endpoints: 448, recorded as 440`` at both grades' tops, for the two new
  crossings. ``signoff run --record --only`` on the integration build renewed both tops' rows of
  ``runs/signoff.csv`` (commit 7a5206d).

CI (``.ci/run`` on a clean clone of 7a784ff, empty HOME) passed in 1,694 s while R34 ran beside it.

Run R35
-------

``make signoff THREADS=8 SIGNOFF_PARALLEL=1`` of commit ff04c19 from a clean clone, beside the
locked copy. It took 3,229 s and exited 2. All four configurations gave SIGNOFF PASS (tiles 28
checks, tops 31). In each grade the flat timing's functional FF session failed on the mean
insertion delay, which ``signoff/pending`` lists, and the own check of the final top netlist
stopped before its proof (``[ERROR ODB-0373] Attempt to connect iterm to dont_touch net
scan_in[0]``), since the proof copy rewires tile 0's scan inputs to the pins that the placement now
holds. Commit 3075b9d frees those nets in the copy; it changes no input of the layout. ``make
final-proof`` at 3075b9d on R35's build then proved both grades' final tops equal to the RTL
(``run: eqcheck exit 0, verdict EQUIVALENT``). Every other own check passed: flat timing at SS and
in shift, Vt mix, leakage, targets and spares, clock wires, trunk correlation, power groups, scan
shift (16 tile and 17 top chains), the four-state reset run, the hand-off views and the drop-in
check. The excerpts are ``r35_signoff.txt`` and ``r35_signoff_1200.txt``, written by
``scripts/run_excerpt.py``.

R35's DEF and GDS of both tops equal the integration build's byte for byte, and each grade's tile
GDS, DEF and views equal those of release 2.0 built at commit d8d2e2f on the same machine.

=============================================  ======================  ======================
Top, R35                                       1.06 GHz grade          1.2 GHz grade
=============================================  ======================  ======================
setup / hold slack (sign-off)                  +12.5 / +15.5 ps        +13.9 / +15.1 ps
flat setup at SS; hold at SS / FF              +10.0; +35.9 / +8.8 ps  +10.0; +26.3 / +2.3 ps
hops between tiles, SS setup / FF hold         +211.1 / +46.5 ps       +184.1 / +40.0 ps
east end hop, SS setup                         +10.3 ps                +16.2 ps
mean insertion, midway, SS / FF                345.8 / 239.4 ps        331.7 / 229.7 ps
skew SS / FF; port registers SS                42.0 / 25.7; 20.4 ps    36.0 / 32.7; 21.3 ps
Vt mix before recovery, RVT / LVT / SLVT       74.8 / 21.2 / 3.9 %     57.3 / 23.3 / 19.4 %
Vt mix after recovery                          91.1 / 8.2 / 0.7 %      88.4 / 10.9 / 0.7 %
leakage at TT, top's own, before / after       7.45 / 4.22 uW          23.87 / 4.79 uW
leakage at TT, block after                     124.6 uW                140.1 uW
power in the workload run, block               172.69 mW               201.34 mW
static drop, VDD / VSS                         0.882 / 1.146 %         1.026 / 1.327 %
hold buffers                                   177                     210
cells; routed utilization                      10,980; 76.2 %          11,204; 76.3 %
=============================================  ======================  ======================

Release 2.0's tops (runs R30 and R33) read +14.2 and +15.0 ps of setup, 176 and 235 hold buffers,
and a flat FF hold of +8.8 and +7.4 ps. The 1.2 GHz grade's flat FF hold is now +2.3 ps, on the
path from ``scan_in[14]`` to a west register's scan input. The 1.06 GHz top's routed netlist took
far fewer SLVT cells before recovery than release 2.0's (3.9 against 14.8 %), so its leakage before
recovery fell from 18.54 to 7.45 uW; after recovery the two are equal.

``make seeds`` on the integration build passed 420 of 420 runs at 943 ps and 420 of 420 at 833 ps.

Release runs
------------

``signoff run --release`` then ran on all four configurations of R35's build, each in a folder of
its own, the tops with their grade's tile run as the tile report. All four gave SIGNOFF PASS:
``bps_tile`` and ``bps_tile_1200`` with 28 checks, ``sagitta_bps`` and ``sagitta_bps_1200`` with 31,
the lock and record checks included. The tops' mutant draws took one mutant of the new
synchronizer (``u_ring.u_main_rst_n_sync.rise_stage stuck at 0``), which ``vectors`` caught.
Mutant 111, of the window store's clock gate enable, survived again in both tops (control
95 %, which passes); the clock gate check catches it (verification notes).

Not done
--------

The tree stage's loss of the hold exception between ``clk`` and ``ring_clk`` is listed in the
README and was not changed. The falling-edge stage is in no scan chain. The four-state reset bench
still holds ``ring_rst_n`` one ``ring_clk`` cycle over its minimum.
