R03: top floorplan and placement with sixteen tiles
===================================================

Run: ``make all`` at commit cf9d389, eight threads, from the tile of R02. The tile's LEF
abstract and its SS, TT and FF Liberty views were written from the placed tile, each in a
session with one corner loaded. They have no clock tree, so they serve the trial placement only.
The whole make took 37 s.

The die is 686.176 × 114.540 um (5.99:1). The 16 tiles stand in one row at y = 0, in R0 and
FIXED, in index order, with their origins on the M5 track pitch, so the channels are 7.96 to
8.01 um. The channels carry no rows. The top's 9,520 placed cells (1,329 scan flops, 7,063 logic
cells, 680 buffers, 448 tie cells and 2,083 taps) sit in the west strip, the east block and the
corridor.

==========================================  ==================
Item                                        Result
==========================================  ==================
Setup WNS / TNS at SS (ideal clocks)        +34.8 ps / 0
Hold WNS at SS                              +15.0 ps
Chain hop, setup / hold (every hop)         +253.6 / +146.0 ps
Feed hop, setup / hold                      +586.7 / +158.4 ps
Scan hop, setup / hold                      +680.9 / +120.0 ps
Input stage into tile 0 (feed)              +662.0 / +118.7 ps
Tile 15 into the east block (chain)         +103.8 / +121.9 ps
Unwrapper loop, setup                       +231.7 ps
Floorplan and scan check                    12 passed, 0 failed
Early sign-off                              PARTIAL, every judged check passes
==========================================  ==================

The worst setup path runs from the unwrapper register to the LLR unit's weight lookup. Every hop
is equal to within 0.1 ps, because the pins face each other across the same channel width.

The hop figures rest on the placed tile's views and on ideal clocks. They leave out the clock
tree, the difference between neighbouring tiles' clock arrivals and the extracted wires, which
the flat timing across both levels will include once the trees are built. The 5 % derate of the
top is applied again to the views' clock-to-output arcs, which costs about 5 ps at SS.

Not checked in this run: clock trees, hold at FF, routing, IR drop (the views carry no power),
the insertion-delay budget and the skew between neighbours.
