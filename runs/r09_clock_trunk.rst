R09 and R10: a wide clock trunk, a corridor tree, and the floor of the insertion delay
======================================================================================

Run: ``make top-gds flat-timing`` at commit 3fc0bf0, once with ``clock_topology`` set to
``corridor`` (R09) and once to ``tree`` (R10), each after a rebuilt tile.

This is the third attempt at the specification's insertion-delay budget, after larger buffers,
other cluster sizes and clock wires on M6 and M7 (R04) and a trunk fed from the middle (R05).
Its changes differ from those:

- The tile is closed with the clock edge that the top delivers at its ``clk`` pin (35 ps at SS,
  23 ps at FF) instead of a BUFx2 driver, and its tree takes LVT buffers with a BUFx16f root.
  The first tree mixed in RVT BUFx2 and BUFx5 leaves at about 45 ps each. The tile's own
  insertion fell from 167.7 to 134.8 ps at SS and from 99.1 to 83.1 ps at FF.
- The top's clock nets above the leaves get a non-default rule of 0.16 um width and 0.072 um
  spacing on M6 and M7, and are kept out of repair, which had buffered them for slew at the
  default width (862 load_slew buffers in a first corridor run). M7 runs north to south in this
  kit, so the trunk along the corridor is on M6.
- A tree of our own (``corridor``): a node between each pair of tile pins, then between groups
  of four and two, up to a root between tiles 7 and 8, fed from the west port by a repeater at
  the port and one at mid-way. Its tile pins came out within 4 ps of each other, at 263 to
  267 ps at SS. The feed measured 43.3 ps for 165.8 um at SS (0.261 ps/um) and 26.8 ps at FF
  (0.162 ps/um), from ``flow/trunk_report.tcl`` on the routed top.

======================================  ===============  ===============  ===============
Figure (flat timing)                    R08              R09 corridor     R10 tree, wide
======================================  ===============  ===============  ===============
Mean insertion at SS / FF               468.5 / 292.3    412.4 / 246.3    409.5 / 251.5
Skew at SS / FF                         24.1 / 27.0      102.8 / 110.0    71.0 / 65.1
Setup WNS at SS                         +16.0            +31.3            +31.1
Hold WNS at SS / FF                     +28.1 / +9.2     +8.2 / +2.0      +17.1 / +0.9
Top hold buffers                        1,283            2,767            1,224
======================================  ===============  ===============  ===============

The corridor tree failed on skew. The top's own flops hang on an end tap at each end, whose
subtrees the builder builds from a list of nets, and it does not balance gated branches there:
the east block's registers spread from 386 to 489 ps at SS. Delay buffers ahead of each end
tap matched their mean to the tiles' at placement, but the west end came out 25 to 50 ps later
on routed wires. The builder's own tree with the wide rule (R10) kept skew at 71 ps and came
within 3 ps of the corridor's mean, so it is the flow's default.

A later run (R12) let the builder space its buffers up to 230 um, the optimum from the feed's
figures (22.5 ps of buffer, 0.27 ps/fF of load and 8.3e-4 ps/um2 of wire give
sqrt(2 x 22.5 / 8.3e-4) = 233 um), and priced its wires with the wide rule's figures. Its mean
rose to 471.3 / 279.5 ps, so that was taken back.

Floor
-----

The specification now derives the floor of the mean insertion delay in this outline: the port to
the farthest tile pin (640.6 um) at the best measured delay per um, plus the tile's own tree.
That first came to 167 + 135 = 302 ps at SS and 104 + 83 = 187 ps at FF. A second review
(design review S5) showed that the one stage measured here is the fastest of the feed, since the
port gives it a sharp edge, and that the port's own drive was left out: timed as the best line
of repeaters from the port, the floor is about 305 ps at SS and 197 ps at FF. Both lie under the
budget of 350 and 200 ps, so the budget stands, but at FF it leaves the tree almost nothing.

The flat figures in the table above came from the layout tool's timer, and R10's took the tile
from placement estimates, since its views had not been written; with the tile's extracted
netlist R10 reads 399.8 / 245.5 ps and 68.6 / 60.6 ps of skew. The release tree (R15) reads
399.5 / 232.8 ps in OpenSTA, about 95 ps (SS) and 36 ps (FF) over the floor. Every tile pin sits three or four buffers from the root, where a straight line of
repeaters would need two. The budget stays listed in ``signoff/pending`` with the best figures
and this cause, after three attempts.
