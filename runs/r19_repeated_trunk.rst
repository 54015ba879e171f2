R19 and R20: the repeated trunk at the extraction rules' width
================================================================

The top's sign-off of R17 and R18 stayed open on hold at FF, clock-pin slew and port skew,
because the spine tree's 0.16 um M6 wires lie outside the kit's extraction rules, which tabulate
M6 at 0.032 um only. The sign-off priced ``clk_feed`` at 4,628 ohm and 35.8 fF, the flow at
1,298 ohm and 68.4 fF. These runs move every clock wire inside the rules' widths.

R19: trial trees
----------------

Run: the top's clock tree and routing stages alone, on R18's placed top and R18's tile views,
with the new tree builder (``flow/top_cts.tcl``) and the cells, groups and spacings of each trial
set from outside the settings. Each trial took about 40 seconds, and the trunk report gives the
late arrivals on the flow's extraction. No sign-off was run on them.

The first trial (A, LVT BUFx16f everywhere) read 273 ps at the tile pins at SS, where R18's spine
read 167 ps. Its stages were 35 to 40 ps of cell and 20 to 24 ps of wire for each 165 um. The
wire extracted at 13.1 ohm and 0.109 fF per um, vias included, so the RC product is about twice
the wide wire's, and the LVT cells were slow with the 80 to 100 ps edges at their inputs. The
trials that followed changed one thing at a time:

=========  =============================================  ===================  ===================
Trial      Change                                         Tile pins SS (ps)    Tile pins FF (ps)
=========  =============================================  ===================  ===================
A          LVT BUFx16f, 4 groups, 170 um                  273.4 (268.9-284.9)  186.7 (182.6-197.5)
B          SLVT BUFx16f                                   237.2 (233.0-248.3)  174.4 (170.4-184.9)
C          SLVT BUFx12f repeaters and hubs                231.8 (227.6-242.6)  168.0 (164.1-178.4)
C2         and an SLVT BUFx12f at the port                230.2 (226.0-241.1)  166.6 (162.8-177.1)
C3         C with a spacing rule of 0.288 um              232.6 (228.0-243.2)  168.6 (164.2-179.2)
C4         B with SLVT BUFx24 group drivers               240.0 (235.9-250.7)  177.4 (173.5-188.0)
C5         C with 8 groups of 2                           246.8 (244.7-253.2)  177.0 (175.3-182.1)
D          B with 2 groups of 8                           230.4 (209.4-255.4)  175.3 (154.8-200.0)
E          B without the feed repeater (340 um)           245.1 (241.0-255.5)  186.9 (183.0-197.0)
=========  =============================================  ===================  ===================

C2 became the plan. Its stage-by-stage arrivals are in the specification (clocking, repeater
spacing), where the floor of a balanced tree on this wire is derived. The estimates of the tree
step read the tile pins 30 to 45 ps later than the extraction, because they priced the trunk at
the kit's M6 default of 0.176 fF per um; with the trunk's extracted R and C set on M6 and M7 for
the estimates they came within 9 ps. ``set_wire_rc -clock`` did not change them.

R20: the tree built through sign-off
------------------------------------

Run: ``make all`` and the project's own checks in a scratch build of the content of commit f203b0a,
``signoff run --only slack,clocks,electrical,parasitics`` on the top, and the whole sign-off of
both levels. The flow took 7 minutes.

The first build passed slack, clocks and parasitics, but electrical failed on slew at SS: 80 scan
enable pins of the ring and the LLR unit at 357 ps against 320 ps, behind one BUFx2. The same
80 pins were among R18's 81, hidden behind the trunk's fault. The functional constraints hold
``scan_en`` at 0, and the timer gives a constant net no slew, so the repair passes left the net
alone. The top's clock tree and routing stages now free ``scan_en`` for the design repair, and
the pin reads 62 ps.

Trials on R20's own placement, each against the built tree (230.6 ps at SS and 166.9 ps at FF
at the tile pins): SLVT BUFx16f hubs 233.6 / 171.0, BUFx24 group drivers 233.5 / 169.9, BUFx16f
port, repeaters and hubs 237.6 / 174.7, BUFx12f group drivers 230.9 / 166.1, BUFx10 port,
repeaters and hubs 251.3 / 175.2, a 0.288 um spacing rule 231.4 / 167.5, and a repeater spacing
of 140 um 243.6 / 170.5. None is faster at SS, and none by more than 1 ps at FF.

Clock and flat timing (OpenSTA, 33,072 main-clock registers, functional mode):

=============================================  ===============  ===============  ===============
Figure                                         R18 (spine)      R20, SS          R20, FF
=============================================  ===============  ===============  ===============
Tile pins, late (trunk report)                 166.8 / 114.5    226.3-241.4      163.0-177.4
Mean insertion, midway (budget 350 / 200)      304.3 / 191.9    356.5            237.7
Mean insertion, late                           329.6 / 206.6    384.8            255.1
Skew                                           62.4 / 56.9      33.5             30.2
Largest neighbour step (limit 40)              33.2 / 26.2      10.4 (0-1)       9.6 (0-1)
Port registers, worst offset (limit 30)        14.0 / 18.2      7.6              6.4
Setup / hold WNS                               +15.1 / +8.1     +15.2 / +27.9    \- / +8.0
Worst hop setup at SS, hold at FF              +16.8 / +33.9    +17.7 east end   +40.4 east end
=============================================  ===============  ===============  ===============

Every hop, the skew, the neighbour steps and the port registers pass at both corners. The mean
insertion fails at both, by 6.5 ps at SS and 37.7 ps at FF, as the plan expected (358 / 235 ps),
and the misses stand in ``signoff/pending``.

Correlation of the trunk (``make trunk-correlation``, the flow's final extraction against the
sign-off's of the same layout; arrivals late, on the tiles' views):

========================  ==========  ==========  ==========  ==========
Net                       Flow ohm    Sign-off    Flow fF     Sign-off
========================  ==========  ==========  ==========  ==========
``clk_port``              2,146       2,152       18.02       16.83
``clk_feed_1``            2,183       2,192       18.10       16.88
``clk_hub_2_0`` (root)    4,263       4,278       35.76       33.33
``clk_hub_1_0``           2,264       2,276       18.18       16.90
``clk_hub_1_1``           2,255       2,267       17.96       16.73
``clk_group_0``           2,906       2,929       24.01       23.19
``clk_group_1``           1,821       1,839       14.76       15.03
``clk_group_2``           1,757       1,774       14.61       13.98
``clk_group_3``           2,666       2,689       21.76       21.23
========================  ==========  ==========  ==========  ==========

===============  ================  ================
Tile pin         SS, flow / s-o    FF, flow / s-o
===============  ================  ================
0 (group 0)      241.5 / 235.7     177.4 / 173.1
3                233.2 / 227.6     169.0 / 164.9
4 (group 1)      231.1 / 225.9     167.8 / 164.0
7                230.8 / 225.7     167.6 / 163.7
8 (group 2)      230.7 / 225.1     167.4 / 163.4
11               230.2 / 224.7     166.9 / 162.9
12 (group 3)     230.8 / 225.3     166.8 / 162.9
15               236.1 / 230.8     172.3 / 168.4
===============  ================  ================

Resistance agrees within 1 % and the arrivals within 2.5 %. The sign-off reads the long trunk
nets' capacitance 6.6 to 7.0 % lower. The flow's extraction cuts each of those wires into pieces
of about 4 um, where the sign-off's, made from the DEF, keeps runs of 75 um whole; whether that
is the cause was not traced further. The flow is the pessimistic side, by 4 to 6 ps at the tile
pins. The check allows 10 % on a net's R and C and 5 % on an arrival; a copy of the sign-off's
extraction with the feed's resistance quadrupled, as the wide wire was mispriced, failed it.

Hold buffers and cells
----------------------

=====================================  ===============  ===============
Figure                                 R18              R20
=====================================  ===============  ===============
Tile hold buffers                      796              790
Top hold buffers                       427              702
Of these, in the west strip            302              605
Tile cells / top cells                 13,970 / 10,827  13,991 / 11,149
=====================================  ===============  ===============

The input stage's registers now sit within 8 ps of the mean arrival, where the spine tree
clocked them earlier, and ``in_*`` has a hold budget of 0 ps at the mean, so the top buys back
the difference with hold buffers in the west strip.

Recovery and leakage at TT, 25 C
--------------------------------

=====================  ========================  ========================  =========  =========
Level                  RVT / LVT / SLVT before   RVT / LVT / SLVT after    Before     After
=====================  ========================  ========================  =========  =========
``bps_tile``           54.5 / 36.8 / 8.8 %       77.4 / 20.8 / 1.8 %       15.66 uW   6.70 uW
top's own cells        69.9 / 19.1 / 10.9 %      93.5 / 6.4 / 0.1 %        13.65 uW   2.44 uW
whole block            \-                        \-                        264.2 uW   109.6 uW
=====================  ========================  ========================  =========  =========

Against R18 (6.93 uW a tile, 1.93 uW for the top's own cells, 112.9 uW for the block) the
block leaks 3 % less and the top's own cells 26 % more; the top carries 275 more hold buffers.
The nine trunk cells are the top's only SLVT cells left; recovery keeps the clock network's cells. The flat
paths did not move (setup +15.2 ps at SS, recovery kept its 15 ps margin), so the setup and
recovery margins stay as derived for R17.

Sign-off
--------

``bps_tile``: SIGNOFF PASS, 28 checks. Setup +15.0 ps, hold +7.5 ps.

``sagitta_bps``: after the enable's repair, parasitics, electrical, slack and clocks passed
(setup +20.6 ps, hold +18.6 ps; port skew and clock-pin slew at every corner). The whole run then
passed 29 checks and failed only ``record``, on the figures that moved: cell area 1,428.4 um²
against 1,387.9 recorded, and hold +18.6 ps against -27.6 ps. Both levels were then run again
with ``--record``, which renewed ``runs/signoff.csv``.

Not checked
-----------

The trials' trees were judged by their tile pin arrivals only, without flat timing or sign-off.
The unbalanced trees of the specification were modelled by the reviewer of S16, not built.
