===============================
SAGITTA-BPS integration notes
===============================

SAGITTA-BPS is a hard block of 686.2 by 114.5 um (from the first synthesis), placed between two
sibling demappers on its long edges. It takes eight symbols per cycle from the equalizer on its
west edge and sends 192 bits of LLRs per cycle to the decoder from its east edge. Its
configuration ring node is daisy-chained with the other demappers of the chip. This page lists
what the chip needs to know. Ports and registers are specified in *SAGITTA-BPS interface*, and
the design in *SAGITTA-BPS specification*.

Outline and pin edges
=====================

The outline is about 6:1. No pin is placed on the north or south edge.

=======  ====================================================================
Edge     Pins
=======  ====================================================================
west     ``clk``, ``rst_n``, ``in_valid``, ``in_data``, ``scan_en``, ``scan_in``
east     ``out_valid``, ``out_llr``, ``ring_clk``, ``ring_rst_n``, ``ring_in_*``,
         ``ring_out_*``, ``scan_out``, ``scan_ring_in``, ``scan_ring_out``
=======  ====================================================================

Port timing
===========

The budgets are the delay outside the block, counted from the mean clock arrival at the
block's registers, with a ``BUFx2_ASAP7_75t_R`` driver and a 10 fF load at each port.

===============================  ============  ==========================================
Ports                            Clock         Outside delay (min, max)
===============================  ============  ==========================================
``in_valid``, ``in_data``        ``clk``       0, 425 ps (the equalizer is adjacent)
``out_valid``, ``out_llr``       ``clk``       0, 470 ps (the decoder is farther away)
``ring_in_*``, ``ring_out_*``    ``ring_clk``  0, 3.2 ns
every other port                 its clock     0, 40 % of the period
===============================  ============  ==========================================

Clocks
======

``clk`` is 943 ps (1.06 GHz) and ``ring_clk`` 8 ns (125 MHz), asynchronous to each other. In
scan shift both run at 10 ns. The 1.2 GHz grade runs ``clk`` at 833 ps; its figures are in
*Speed grades* below, and this section gives the 1.06 GHz grade's. The function is specified
with ``clk`` at the grade's period and ``ring_clk`` at 8 ns, at any phase between the two, and
with both clocks at 10 ns.

The port budgets assume that the equalizer's launching registers and the decoder's capturing
registers see ``clk`` with the same insertion delay as the block's own registers. The chip
must balance those clocks to the block's insertion-delay budget, the mean delay from the
``clk`` port to the registers:

=======  ==========
Corner   Budget
=======  ==========
SS       350 ps
FF       200 ps
=======  ==========

The budget is checked by the flat timing of both levels after routing, on the mean of each
register's arrival midway between early and late, which the port budgets also count from. The
block meets it at SS and misses it at FF (run R35, release 2.1, 1.06 GHz grade):

=======  ==========  ===============  ===============  ===================  =====================
Corner   Budget      Mean, midway     Mean, late       Tile pins (late)     Port registers
=======  ==========  ===============  ===============  ===================  =====================
SS       350 ps      345.8 ps         371.4 ps         226.4 to 241.7 ps    within 20.4 ps
FF       200 ps      239.4 ps         255.9 ps         163.1 to 177.7 ps    within 9.3 ps
=======  ==========  ===============  ===============  ===================  =====================

The FF miss is a change of the interface. The top's clock trunk is drawn on M6 at the width that
the kit's extraction rules tabulate, so that the block's sign-off prices it as drawn, and on such
wire no balanced tree reaches the FF budget (see the specification, insertion-delay budget). The
chip must balance the equalizer's launching and the decoder's capturing clocks to the midway mean
at FF above, 39.4 ps later than the budget, or take that difference out of the port budgets. At
SS the mean lies 4.1 ps inside the budget since release 1.7, whose clock buffers and clock gates
are SLVT at both levels. Within the block skew is 42.0 ps at SS and 25.7 ps at FF. Release 1.7
(R29) measured 345.9 / 239.4 ps midway, release 1.6
(R28) measured 362.6 / 240.9 ps midway, releases 1.4 and 1.5 362.6 / 241.0 ps, and release 1.2
(R24) 357.0 / 238.0 ps.
Release 1.0 (R15) measured 370.7 / 217.0 ps midway and 399.5 /
232.8 ps late, on a trunk of wide wires that its sign-off priced at the narrow width.

Reusing the tile
================

The block is a row of sixteen copies of the hardened tile ``bps_tile``, and the hand-off includes
the tile's own views and constraints. A chip that places the tile in a row of its own inherits the
hop budgets below, with port delays counted from the mean clock arrival at the tile's registers, as
the tile's constraints set them with the sign-off's reference register. The setup figures are the
1.06 GHz grade's; the 1.2 GHz grade's tile takes 375 and 542 ps, the same shares of 833 ps, and the
same hold figures (see *Speed grades*).

===============================  ==============  =============  =======================================
Ports                            Setup (max)     Hold (min)     Meaning of the hold figure
===============================  ==============  =============  =======================================
west inputs (hops, ``scan_in``)  424 ps          15 ps          held 15 ps after the reference clock
``phase_index``, ``scan_en``     424 ps          0 ps           held at the reference clock
east outputs (``*_out``)         613 ps          -36 ps         change at least 36 ps plus the hold
                                                                uncertainty of 8 ps after it
===============================  ==============  =============  =======================================

The hold figures rest on three conditions, which the block meets and a new row must meet too
(see the specification, hop hold budget):

- the receiving tile's late clock arrives at most 16 ps after the sending tile's early clock at FF,
  past the trunk that both share (the block has at most 9.8 ps, at hop 7, in run R22),
- the channel between two tiles loads the sender's east pin with at least 1.5 fF,
- the east outputs drive the next tile's west pins directly, with no logic between.

A tile placed on its own, with other logic on its west edge, needs that logic to hold its outputs
15 ps past the tile's mean clock arrival at FF, or a ``-min`` input delay of 0 ps in a new build of
the tile.

Resets
======

Both resets are active low and asynchronous at the ports, and both clocks must run while
either is low. Outside a reset either clock may stop, and a handshake in flight then waits for
it.

==============  ========================================  ====================================
Reset           Low for at least                          First transfer accepted
==============  ========================================  ====================================
``rst_n``       40 clk cycles and 5 ring_clk cycles       the block on ``in_data`` in the
                                                          fourth clk cycle after the rise
``ring_rst_n``  5 ring_clk cycles and 8 clk cycles        a frame starting in the fourth
                                                          ring_clk cycle after the rise, after
                                                          a low cycle of ``ring_in_valid``
==============  ========================================  ====================================

A main reset returns the active configuration to its defaults. The ring controller should
wait 8 ring_clk cycles after ``rst_n`` rises (or poll flags bit 2) and then commit the
configuration again. A ring reset keeps the active configuration and loses at most the frame
it interrupts.

Configuration ring
==================

The ring is byte-wide with a valid, one register per node. A frame is five bytes with the
valid high throughout, and at least one idle cycle must separate frames:

======  ========  ==========================================================
Byte    Name      Meaning
======  ========  ==========================================================
0       HOP       nodes to skip, each node forwards HOP - 1
1       CMD       NOP, WRITE, READ, COMMIT or SNAPSHOT (0x00 to 0x04)
2       ADDR      register address
3       DATA      write data, or read data on the way back
4       STATUS    sent as 0x00, returned with the target's status
======  ========  ==========================================================

The node n places down the ring from the controller (the first is 0) executes frames sent with
HOP = n. A NOP sent with HOP = 255 comes back with 255 - N and so counts the N nodes. A STATUS
of 0x00 on return means that no node executed the frame.

Scan
====

There are 16 main-domain chains from ``scan_in`` to ``scan_out``, running west to east through
every tile and shifted by ``clk``, and one ring-domain chain from ``scan_ring_in`` to
``scan_ring_out``, shifted by ``ring_clk``. The chains are stitched by location after placement,
so their lengths differ (68 to 225 flops); the chip's pattern generator reads them from the
routed netlist. ``scan_en`` is the shift enable and opens every
clock gate. It must be 0 in functional mode. The modes are functional and scan shift, with
shift at 100 MHz.

Power
=====

The supplies are ``VDD`` and ``VSS``. The block's top metals M8 and M9 carry power only, and the
chip feeds the M9 straps at bump sites. We propose VDD and VSS straps on M9 alternating every
25 um across the die, so each rail has a strap every 50 um, and sites every 50 um along each
strap:

=======  ===========================  ============================  ======
Rail     x of the straps (um)         y of the sites (um)           Sites
=======  ===========================  ============================  ======
VDD      12.5 + 50·i, i = 0 .. 13     17.5, 67.5                    28
VSS      37.5 + 50·i, i = 0 .. 12     17.5, 67.5                    26
=======  ===========================  ============================  ======

Coordinates are from the south-west corner of the block. The sign-off uses exactly these sites
as the power sources of the top level. The block's static drop budget is 2 % per rail, 0.5 %
inside each tile and 1.5 % from the sites to the tiles, so the drop of the chip's own grid
up to the sites comes on top of it.

From these sites the top level drops 0.88 % on VDD and 1.18 % on VSS (run R29, against 1.11 and
1.48 % in R28), after a change inside the block's own grid
(specification, *Static drop of the top*). The sites stay as proposed. VSS is the higher rail
for two reasons in the plan itself. Its sites at y = 17.5 um lie midway between two of the
block's VSS M8 straps, where the VDD sites stand on a VDD strap, and the east block (x above
656 um) is fed along M8 from the VSS strap at 637.5 um, since the next VSS site of the pitch
(x = 687.5 um) would lie beyond the die. The block needs no further site, and none was tried.

Vt mix and leakage
==================

Each level is closed and then its leakage is recovered, moving cells to a higher threshold
voltage where every mode and corner keeps its margin. The clock network's cells, SLVT since
release 1.7, are kept out of recovery. Leakage is the cells' leakage at TT, 0.7 V, 25 C, from the
release run R35 (release 2.1, 1.06 GHz grade). The whole block is 16 tiles and the top's own
cells, spares included.

===============  =============================  =============================  ===========  ===========
Level            RVT / LVT / SLVT before        RVT / LVT / SLVT after         Leakage      Leakage
                                                                               before       after
===============  =============================  =============================  ===========  ===========
``bps_tile``     49.7 / 40.1 / 10.2 %           77.2 / 21.0 / 1.8 %            17.96 uW     7.52 uW
top's own cells  74.8 / 21.2 / 3.9 %            91.1 / 8.2 / 0.7 %             7.45 uW      4.22 uW
whole block                                                                    294.8 uW     124.6 uW
===============  =============================  =============================  ===========  ===========

Both levels meet the customer's limits (at most 28 % SLVT and at least 30 % RVT at each level)
before and after recovery. Release 1.6 (R28) recovered to 5.98 uW a tile and 98.15 uW for the
block. The SLVT clock cells (68 in a tile, 72 in the top) take most of the difference.

Hand-off views
==============

``make handoff`` writes these for each level (``bps_tile`` and ``sagitta_bps``) from the final
layout, under ``build/handoff/LEVEL/``, and ``make handoff-check`` loads each one:

============================  ===========================================================
File                          Contents
============================  ===========================================================
``LEVEL.gds``                 merged layout, cells (and the tiles at the top) included
``LEVEL.lef``                 abstract: pins, supply pins, blockages up to M7
``LEVEL_ss/tt/ff.lib``        timing model per corner, with the clock tree and extracted wires
``LEVEL.v``, ``LEVEL.pg.v``   netlist without and with supply pins
``LEVEL.spef``                extracted wires; the kit has one set of rules for all corners
``LEVEL.func/shift.sdc``      constraints per mode, propagated clocks, port delays as numbers
``views.txt``                 the list above with the stage and corner of each view
============================  ===========================================================

The written SDC takes its port delays from a register's clock pin at the mean arrival, which
resolves only with the netlist loaded. A chip that times the block by its Liberty model alone
should set its port delays from the numbers in *Port timing* above and the measured insertion
delay.

Speed grades
============

Releases 2.0 and 2.1 come in two speed grades of the same design, RTL and interface: the 1.06 GHz grade
(``clk`` at 943 ps), which the sections above describe, and the 1.2 GHz grade (``clk`` at
833 ps). ``ring_clk`` stays 8 ns and scan shift 10 ns in both. Latency (28 cycles), cycle
behaviour, ports, resets and the configuration ring are the same (specification, *Speed grades*).

Drop-in rule. Either grade fits the same slot: each level of the 1.2 GHz grade has the 1.06 GHz
grade's outline (686.176 × 114.540 um for the block, 32.886 × 108.540 um for the tile), pin names,
pin layers and pin positions, supply pins included. ``make dropin-check`` compares the two grades'
hand-off abstracts of each level and fails on any difference; blockages inside a level are not
compared. The supplies, the bump sites of *Power* and the port budgets of *Port timing* are the
same for both grades. Only the grades' views differ: a chip that swaps grades takes the other
grade's GDS, Liberty, netlists, SPEF and SDC, and balances its clocks to that grade's insertion
delay below. A row never mixes tiles of the two grades, since their tiles have different port
budgets.

Views. ``make`` builds both grades. The 1.2 GHz grade's views are written under
``build/grade_1200/handoff/LEVEL/`` with the same names and contents as the 1.06 GHz grade's
under ``build/handoff/LEVEL/`` (see *Hand-off views*), and ``make handoff-check`` loads both
sets.

The grades side by side, from release 2.1's run R35 (both levels, after leakage recovery):

========================================  ============================  ============================
Figure                                    1.06 GHz grade                1.2 GHz grade
========================================  ============================  ============================
``clk``                                   943 ps                        833 ps
mean insertion, midway, SS / FF           345.8 / 239.4 ps              331.7 / 229.7 ps
(budget 350 / 200 ps)
skew, SS / FF                             42.0 / 25.7 ps                36.0 / 32.7 ps
port registers from the mean, SS          within 20.4 ps                within 21.3 ps
tile port delays, input / output (max)    424 / 613 ps                  375 / 542 ps
tile port hold (min), west / east         15 / -36 ps                   15 / -36 ps
Vt mix after recovery, tile               77.2 / 21.0 / 1.8 %           71.8 / 26.4 / 1.8 %
(RVT / LVT / SLVT)
Vt mix after recovery, top's own cells    91.1 / 8.2 / 0.7 %            88.4 / 10.9 / 0.7 %
leakage at TT, 25 C, before / after       17.96 / 7.52 uW               24.12 / 8.46 uW
recovery, tile
leakage, top's own cells                  7.45 / 4.22 uW                23.87 / 4.79 uW
leakage, whole block                      294.8 / 124.6 uW              409.8 / 140.1 uW
workload power, tile / block (sign-off)   10.460 / 172.69 mW            12.194 / 201.34 mW
static drop, tile VDD / VSS               0.302 / 0.334 %               0.363 / 0.366 %
static drop, top VDD / VSS                0.882 / 1.146 %               1.026 / 1.327 %
hold buffers, tile / top                  77 / 177                      63 / 210
cells, tile / top's own                   13,415 / 10,980               14,331 / 11,204
========================================  ============================  ============================

The 1.2 GHz grade's FF mean lies 29.7 ps over the budget (39.4 ps in the 1.06 GHz grade), for the
same reason (see *Clocks*), so the chip balances the equalizer's and the decoder's clocks to
229.7 ps at FF with this grade, or takes the difference out of the port budgets. The grade's power
by group at TT (the project's own count, 1.02 % over the sign-off's) puts 22.1 mW of the block's
203.4 mW in the clock network, 79.3 mW in registers and 100.9 mW in logic. Its block leaks more
after recovery (140.1 against 124.6 uW), since more of its paths need LVT at 833 ps.

The 1.2 GHz tile's functional hand-off constraints, whose port delays count from one register
picked near the mean clock arrival, read the tile 2.8 ps short of its setup at SS in the hand-off
check's session (+6.4 ps in the 1.06 GHz tile), where the sign-off, which counts from the mean
arrival itself, reads +11.2 ps. A chip that re-times the tile on its own with that file should
expect this difference on the west inputs.

Releases
========

Each release is built by ``make signoff`` at its own commit. Its figures come from the run named.

=======  ========  =====  ====================================================================
Release  Commit    Run    What changed
=======  ========  =====  ====================================================================
1.0      72a8df1   R15    first release of base 1
1.1      5e5f953   R21    the top's clock trunk as a balanced tree of repeaters, drawn at the
                          width that the sign-off's extraction prices
1.2      4cf62ef   R24    the hop hold budget, bought once by the sending tile, and fewer
                          hold buffers (the frozen design of base 1)
1.3      14cdb8a   R25    ECO 1 (sign LLRs -31..31, saturation count rule), a functional ECO
                          on release 1.2's routed top
1.4      52a8837   R26    base 2: ECO 1 in the RTL, spare cells, the top's hold repair fixed
                          at its cause, both levels rebuilt
1.5      e4bcbe9   R27    ECO 2 (the slip count while the unwrapper is disabled), metal only on
                          base 2's routed top
1.6      9f7c825   R28    base 3: ECO 2 in the RTL, hold repair at its cause (168 / 180
                          hold buffers), a 10 ps recovery reserve, both levels rebuilt
1.7      4ea7eb9   R29    base 4: SLVT clock trees and gates at both levels (insertion delay
                          within budget at SS), a denser M5 grid beside the tiles (top drop
                          1.18 %), both levels rebuilt
1.8      e421cb0   R30    release 1.7's layout and views unchanged; the benches hold each reset
                          for exactly its minimum, and a design copy that needs a longer reset
                          is among the top's faults
2.0      95c66a5   R33    a 1.2 GHz grade of both levels beside the 1.06 GHz grade (whose layout
                          and views are release 1.8's), with the same RTL, pins and outline
2.1      3075b9d   R35    the ring node refuses COMMIT and SNAPSHOT from its first sample of
                          ``rst_n`` low, and a ring reset that meets a busy handshake sets
                          ``main_cut``; both grades' tops rebuilt, the tiles unchanged
=======  ========  =====  ====================================================================

Release 1.3 changed the sign LLRs to -31..31 and the saturation count rule (specification, *LLR
unit*) on the routed top of release 1.2, with the same pins, outline, clock tree and tile.
Release 1.4 has the same function, pins and latency, but both levels are new layouts, so a chip
must take every view of release 1.4 together: the tile's and the top's GDS, LEF, Liberty,
netlists and parasitics, from ``make handoff`` under ``build/handoff/``. The outline, the pin
edges and the pin order are those of release 1.2.

Release 1.5 changes one thing for software: the slip count counts quarter-turn steps while the
unwrapper is disabled too, so the raw step rate can be read before correction is enabled
(interface, *Register map*). Every pin, the timing views' arcs, the latency and the LLRs are
those of release 1.4. It is a metal-only change of base 2's top: every cell, the fill, the clock
tree, the tile and every other wire stand as in release 1.4, and of the top's GDS layers only
these differ (run R27's mask list, KLayout XOR of the two tops' GDS):

=====  ==========  =============  ==========
Layer  GDS number  Area (um²)     Polygons
=====  ==========  =============  ==========
M2     20/0        0.0053         2
V2     25/0        0.0003         1
M3     30/0        0.1605         3
V3     35/0        0.0009         2
M4     40/0        0.0182         1
=====  ==========  =============  ==========

These five masks are what a mask order for release 1.5 names; the tile's masks do not change. A
chip that took release 1.4's views takes the top's GDS, netlist, parasitics and LEF again, which
``make handoff`` at release 1.5's commit writes under ``build/handoff_eco2/``; the tile's views are
unchanged. The scan chains are unchanged, but the slip count captures a different value in a test
with the unwrapper disabled, so scan patterns must be generated again for release 1.5.

Release 1.6 has the function of release 1.5, with the slip count rule in the RTL. Both levels are
new layouts again, so a chip takes every view of release 1.6 together from ``make handoff`` under
``build/handoff/``, orders every mask, and generates the scan patterns again. Its figures come
from run R28 (commit 9f7c825).

Release 1.7 has the function, pins, outline and latency of release 1.6. Both levels are new
layouts, so a chip takes every view of release 1.7 together from ``make handoff`` under
``build/handoff/``, orders every mask, and generates the scan patterns again. The tile's and the
top's clock buffers and clock gates are SLVT, which adds about 26 uW of leakage to the block at
TT (*Vt mix and leakage*). Its figures come from run R29 (commit 4ea7eb9).

Release 1.8 changes nothing that a chip takes. Its hand-off views under ``build/handoff/``, and
both levels' DEF and GDS, are byte for byte those of release 1.7, so a chip that holds release
1.7 needs no new view, mask or scan pattern. Only the benches and the top's faults changed. Its
figures come from run R30 (commit e421cb0).

Release 2.1 changes the ring node and the main side of its handshakes, in both grades, and
nothing else (interface, *Resets as seen at the ports* and *Where requests meet*). Software sees
two changes. Flags bit 2 is set within one and a half ring_clk cycles of ``rst_n`` falling, so a
COMMIT or SNAPSHOT near the start of a main reset is refused with 0x03 where release 2.0 could
accept it and then cut it. A ring reset that takes effect late in a handshake now sets
``main_cut``. The tile of each grade is byte for byte release 2.0's (DEF, GDS and every hand-off
view), so a chip keeps the tile's views and masks. The top of each grade is a new layout with
release 2.0's LEF, pins and outline, so a chip takes the top's GDS, netlist, parasitics, timing
views and constraints again from ``make handoff`` (``build/handoff/``, and
``build/grade_1200/handoff/`` for the 1.2 GHz grade), orders the top's masks, and generates the
scan patterns again. Its figures come from run R35 (commit ff04c19); the release is commit
3075b9d.

Spare cells
===========

From release 1.4 on, both levels carry spare cells for metal-only ECOs (specification, *Spare
cells*). A chip's ECO can use them by cutting a cluster's tie net at the pins that it takes and
routing new nets to them, with no change below the first metal layer.

==============  ========  =========================================================
Level, region   Clusters  Where
==============  ========  =========================================================
each tile       10        a 2 by 5 grid over the core, among the window and select logic
west strip      3         a 1 by 3 grid, by the input stage
east block      12        a 3 by 4 grid, by the unwrapper, the LLR unit and the ring
corridor        16        one above each tile, by its phase strap ties
==============  ========  =========================================================

A cluster in a tile or the end regions holds a tie cell, NAND2, NOR2 and INV in RVT and LVT,
AOI21, OAI21, AOI22, AO22 (LVT), XOR2, XNOR2, BUFx2 (RVT), BUFx4 (LVT) and one scan flop.
A corridor cluster holds a tie cell, an inverter and a buffer. The spare flops are on ``clk``,
except in the top row of the east block's clusters, which are on ``ring_clk``. They are in no
scan chain, and their D, SI and SE are tied low, so a flop that an ECO takes into use must be
stitched into a chain by that ECO or left out of the test. Every register lies within 25 um of a
cluster. Each level's spare report (``reports/spares.txt`` in its build folder) gives every
spare's name, cell, flavour, place and region. The pictures show the spares of release 1.4 (run
R26) in red: the tile's ten clusters, and the top's own clusters in the west strip, the east
block and the corridor (the top's picture marks only the top's own spares, not the tiles').

.. image:: images/bps_tile_spares.png
   :alt: The final tile, cells in grey, with its ten spare-cell clusters in red
   :width: 120

.. image:: images/sagitta_bps_spares.png
   :alt: The final top, with the spare clusters of the west strip, the east block and the corridor
         in red

In release 1.5, ECO 2 took one spare: the tie cell of the east cluster ``spare_east_7``, whose net
also holds the moved input at 0. That cluster's gates stay free on the same tie net. Release 1.5's
top has 191 free spares of 192 in the east block, all 48 in the west strip and all 48 in the
corridor, and the tiles keep all of theirs (``reports/spare_use.txt`` in the ECO's build folder).
Base 3 has the change in the RTL, so release 1.6 takes no spare.

The spares are fixed and, but for the flops, don't-touch, so a chip's own placement, repair or
leakage recovery must leave cells named ``spare_*`` alone. They are in the hand-off netlists and
in the block's power and cell counts.

