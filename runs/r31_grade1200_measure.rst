R31: the 1.2 GHz grade measured at placement (release 1.8's flow)
=================================================================

The 1.2 GHz grade's first synthesis and placement of both levels, at ``clk`` 833 ps, with release
1.8's RTL and every flow setting of release 1.8 except the tile's core, which the grade takes from
run R30 (569 sites by 394 rows) so that its outline and pins are the 1.06 GHz grade's. The grade's
constraints give the tile input and output delays of 375 and 542 ps (specification, *Speed
grades*). Built with ``make GRADE=1200 THREADS=8 timing top-timing`` at commit 29de593, in an
integration build. The top needs the tile's views, so the grade's tile went on through routing with
the same settings (its figures are in run R32); the top here is placed on those views. The units
table and the cells on paths that miss are from ``make GRADE=1200 path-units`` (flow/path_units.tcl:
placement wires, ideal clocks, SS), read from the same databases.

Synthesis
---------

===============  ====================  ====================
Level            1.06 GHz grade (R30)  1.2 GHz grade (R31)
===============  ====================  ====================
tile             11,890 cells,         12,548 cells,
                 1,670.0 um²           1,736.4 um² (+4.0 %)
top (own logic)  8,457 cells,          8,678 cells,
                 1,100.3 um²           1,123.4 um² (+2.1 %)
===============  ====================  ====================

Synthesis maps the same compare and adder structures more for speed at 833 ps. Its own estimate
of the layout gave the tile's clock as met within 0.1 %, with the reset wave's output as its
latest path.

Placement
---------

The tile's placed cells fill 59.9 % of the rows (floorplan report), inside the 58 ± 3 % band, where
design review G2 had expected about 61.3 % from the synthesized area alone.

===========================  =================  ================
Placed, SS, ideal clocks     tile               top
===========================  =================  ================
setup WNS / TNS              -33.3 / -3,147 ps  -0.2 / -0.2 ps
hold WNS                     +29.3 ps           +15.9 ps
hops (chain, feed, scan)     \-                 +220.6, +412.1, +514.8 ps
unwrapper loop               \-                 +112.3 ps
===========================  =================  ================

The 1.06 GHz grade placed at -8.6 ps (tile) and +15.0 ps (top) at 943 ps.

Worst paths by unit (start unit to end unit, worst endpoint path of each group):

=======  ==========================================  ========  =========  =========
Level    Start to end                                Worst     Endpoints  Missing
=======  ==========================================  ========  =========  =========
tile     phase table to rotator                      -33.3 ps  154        40
tile     west metric inputs to select (hop, in)      -32.9 ps  318        159
tile     west second-metric inputs to select         -22.6 ps  64         61
tile     window to window                            -3.3 ps   1,141      3
tile     feed registers to rotator                   +7.1 ps   21         0
tile     distance to window                          +8.5 ps   47         0
tile     feed registers to east pins (hop, out)      +20.1 ps  112        0
tile     select to east pins (hop, out)              +88.5 ps  385        0
top      LLR unit to LLR unit                        -0.2 ps   668        1
top      unwrapper to LLR unit                       +14.5 ps  281        0
top      tiles to unwrapper                          +72.9 ps  50         0
top      LLR unit to ``out_*``                       +152.7 ps 193        0
top      tiles to tiles (hops, through the views)    +220.6 ps 7,710      0
top      ``in_*`` to input stage                     +252.9 ps 114        0
=======  ==========================================  ========  =========  =========

Cells on paths that miss (any output with a negative worst setup slack), against each level's SLVT
allowance after recovery (28 % of its cells):

=======  ================  =====================  ===============  ==================
Level    Cells timed       On paths that miss     RVT / LVT / SLVT SLVT allowance
=======  ================  =====================  ===============  ==================
tile     14,139            977 (6.9 %)            81 / 896 / 0     3,958
top      10,030            18 (0.2 %)             9 / 9 / 0        2,808
=======  ================  =====================  ===============  ==================

Against release 1.8's recovered layout timed at 833 ps (the critical cone of the specification's
*Speed grades*: 7,490 tile cells and 3,885 top cells at -100.0 ps), a layout built for the period
misses by a third as much, on a seventh of the tile's cells. Every miss is under 4 % of the period,
inside what the clock tree stage's repair closes, and the cells it needs are a quarter of the SLVT
allowance. Design review G1's path (west metric inputs to the select) misses at placement by
32.9 ps here, not by the 52.8 ps of release 1.8's layout, because synthesis at 833 ps built a
faster compare.

Flat timing
-----------

The placed top has no clock tree, so the flat timing (``make GRADE=1200 flat-timing``, OpenSTA,
both levels' netlists, propagated clocks) was read once the same build's top had its trees: the
clock tree stage's database, before the top's hold repair, which runs on extracted wires after
routing, with wires estimated from the placement; the tile is the grade's routed tile.

=======================================  ==================  ==================
Flat, functional mode                    SS                  FF
=======================================  ==================  ==================
setup WNS                                +10.0 ps            +227.8 ps
hold WNS (before the top's hold repair)  -43.6 ps            -43.1 ps
worst hop, setup / hold                  +138.5 ps           +22.8 ps (hold)
mean insertion, midway (budget)          375.0 ps (350)      258.0 ps (200)
skew                                     36.4 ps             34.0 ps
neighbour step, worst hop clock offset   11.1 ps, 14.3 ps    11.0 ps, 11.8 ps
port registers from the mean             20.1 ps             17.6 ps
=======================================  ==================  ==================

The hold misses are at the top's own inputs (the input stage's reset synchronizer), which the
route stage repairs. The mean insertion delay on estimated wires lies 29 ps over its SS budget and
58 ps over its FF one; R30's final figures, on the sign-off's extraction, were 345.9 and 239.4 ps.
Whether the grade's tile trees move the mean is read on the routed grade (run R32).

What we therefore plan
----------------------

Nothing in these figures calls for a change before the clock tree: the misses are small, the
repair after the tree already frees SLVT for them, and the top is met at placement. So the grade
is built to the end with release 1.8's flow (run R32), and each change is judged on what that run
leaves. The placement stage gets no repair of its own, and design review G5's rule of SLVT from
the first repair after placement is not needed; the specification is brought in line with that.
