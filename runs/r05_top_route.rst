R05: top clock trees, routing and first sign-off
================================================

Run: ``make top-gds`` with eight threads, on the top of R03 and the routed tile of R04, then
``signoff run signoff/sagitta_bps.toml -j 8`` on the routed top with the tile's own whole run as
its ``levels`` report. Three stages follow the placement: the clock trees with setup and hold
repair at SS and FF (``flow/top_cts.tcl``), the global and detailed route on M2 to M7 with fill
(``flow/top_route.tcl``), and the GDS, which merges the routed DEF with the kit's cells and the
tile's own GDS (``scripts/top_gds.py``). The tile's GDS brings its own copy of every kit cell
that it uses, and the merge replaces each copy with the top's cell of the same name, so that
every kit cell appears once. From placement to the GDS the flow takes about 30 s, and a whole
sign-off of the top 22 minutes, most of it in drc.

Clock tree topology
-------------------

The main clock enters on the west edge at the corridor. We built two trees from the same
placement, with the routed tile's timing views, and compared them before repair:

- a trunk fed from the middle of the row: a feed of repeaters along the corridor from the port to
  a root between tiles 7 and 8, one repeater per tile each way from there, and a tap beside each
  tile's ``clk`` pin, with the top's flops at each end on a tap of their own,
- the tree builder's own tree, with each tile's ``clk`` pin a sink at the insertion delay of its
  timing view, so that the top's flops are balanced against the tiles' registers.

=============================================  ===================  ===================
Figure (placement estimate, before repair)     Trunk from middle    Builder's tree
=============================================  ===================  ===================
Tile ``clk`` pin arrival at SS (late)          309.8 to 532.6 ps    362.4 to 373.8 ps
Tile ``clk`` pin arrival at FF (late)          205.6 to 358.6 ps    238.2 to 249.3 ps
Largest step between neighbours, SS            31.6 ps              5.4 ps
Mean arrival at the top's registers, SS / FF   687.1 / 452.4 ps     486.5 / 313.0 ps
Worst feed hop hold                            26.7 ps (hop 12)     29.4 ps (hop 7)
Setup / hold WNS after repair                  +0.1 / -118.3 ps     +37.3 / +9.4 ps
=============================================  ===================  ===================

Each repeater of the trunk adds about 32 ps at SS, so the seven repeaters between the middle and
the ends spread the tiles' clocks over 223 ps, which alone breaks the 100 ps skew limit, and the
end taps left the top's flops far from the tiles, so hold repair could not close. The builder's
tree holds every tile pin within 12 ps and every neighbour step within 6 ps. Its longest uncommon
path between neighbours is at the root, between tiles 7 and 8, and that hop has the least hold
margin, as finding R7 of the design review expected. The margin is still 29 ps at the worst corner,
so we keep the builder's tree (``clock_topology tree`` in ``flow/settings.tcl``), and the trunk
stays in the script for a later comparison. ``ring_clk`` gets a tree of its own with 9 buffers in
the east block (94 ps).

On the final layout the top's tree has 81 buffers on ``clk``. The tile pins see 343.0 to 363.8 ps
at SS and 225.0 to 246.0 ps at FF, with 14.7 ps between neighbours at most, and the feed hops keep
35.5 ps of hold (hop 3) and 39.2 ps at the root (hop 7) on placement estimates. The sign-off
measures a skew of 10.3 ps over the top's own registers, and 5.6 ps between the port registers
and the mean. The flat timing across both levels (R06) is the check of skew over the tiles'
registers too.

Insertion delay
---------------

The tree is far over the insertion-delay budget of the specification. The sign-off measures a mean
arrival at the top's registers of 399.6 ps at SS and 257.4 ps at FF, against 350 ps and 200 ps, and
the tile pins see 343 to 364 ps at SS (placement estimate) against the top tree's share of 220 ps.
A balanced tree from a port at the west end has to carry the clock about 680 um to the east block,
and on the platform's wires that costs about 0.45 ps/um with repeaters. Larger buffers (BUFx12f to
BUFx24) and a longer buffer distance made the mean 31 ps later, not earlier, and keeping the clock
on M6 and M7 made it 10 ps earlier, which we did not take for so little. By the specification a
measured mean above the budget is a change of the interface, so this goes back to the chip team
with the measured figures.

Routing
-------

The global route on M2 to M7, with the denser grid of the second run (below), starts with an
overflow of 1,172 tracks on 338 gcell edges and ends with none after two extra rounds, at 4.8 % of
the tracks overall and 17.2 % on M4, which carries the hops. With the first grid it started at 95
tracks on 77 edges. Repair on the global routes inserted 824 buffers in 806 nets and 1,108 hold
buffers. The detailed route goes from 643 violations to none in six rounds. M8 and M9 carry only
the grid. The sign-off's routing check finds no marker, open or short. The stage also writes the
routed top's netlist and extracted SPEF, for the flat timing across both levels.

Hold repair takes many buffers at the top: 584 after the tree and 1,108 after the global route,
1,692 in all, in chains ahead of 374 registers of ``u_unwrap`` that capture tile 15's outputs and
of 132 registers of ``u_input``. We have not traced why these paths are so short at FF. They meet
hold with the 8 ps margin.

First sign-off
--------------

The first whole run failed six checks:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 246 s
           fail drop/VDD: 6.7923 % (at most 1.5), 47.5 mV at g_tile[5].u_tile (230.859, 55.464)
           fail drop/VSS: 3.6599 % (at most 1.5), 25.6 mV at clkbuf_leaf_3__09556_ (681.75, 62.64)
   FAIL  equiv        5 of 6 items passed, 67 s
           fail macros: 16 of 8320 macro inputs differ from the synthesised netlist: g_tile[0].u_tile/scan_in[0], ...
   FAIL  crossings    7 of 8 items passed, 136 s
           fail other/rst_n: rst_n, ring_rst_n: matches no crossing that an earlier entry has not taken
   FAIL  levels       0 of 1 items passed, 0 s
           fail bps_tile: build/tile_be/signoff/report.json says FAIL

``rtl`` failed on the same 16 macro inputs as ``equiv`` and left 197 registers of the LLR unit
undecided, and ``record`` stopped on the missing row of the top in ``runs/signoff.csv``.

The drop was almost the same everywhere (39 mV on average), so it came from the path that every
current takes. The sign-off feeds each rail at one point of 1.6 um per bump site, and with M8
straps every 21.6 um the current ran up to 20 um along the thin M9 strap (0.25 ohm/um) before it
found an M8 strap of its net. We moved the M8 and M7 pairs to a pitch of 5.4 um, which our own
run of the same analysis put at 0.89 % on VDD and 1.34 % on VSS before the tree, and 1.05 % and
1.31 % on the routed top.

The stitched chains reach tile 0's ``scan_in`` from the west flops, where the RTL takes the
``scan_in`` ports. The tile reads those pins only through scan muxes that ``scan_en = 0`` closes,
which the tile's own equivalence checks prove, so ``[[inserted]]`` now holds them at 0 in the
comparison. With that, ``equiv`` passed on the same layout, and ``rtl`` passed in the second run
with those registers proved. The crossing entry of scheme "other" for the resets in shift mode was
removed, since shift mode is not searched and the reset entry already takes both resets. The tile's
own run failed at that time, and passed when it was run again.

Second sign-off
---------------

The second whole run, on the denser grid and with the tile's passing run, passed every check
(``SIGNOFF PASS``), and its figures went into ``runs/signoff.csv``. A rebuild of both levels from
the scripts as they stand gives the same DEF and GDS, byte for byte.

==================================  ========================  ========================
Item                                First run                 Second run
==================================  ========================  ========================
Setup WNS at SS (func)              +105.1 ps                 +119.2 ps
Hold WNS at FF (func and shift)     +9.6 ps                   +10.8 ps
IR drop, VDD                        6.79 % (47.5 mV)          0.96 % (6.8 mV)
IR drop, VSS                        3.66 % (25.6 mV)          1.26 % (8.8 mV)
Mean clock arrival, SS / FF         414.6 / 264.6 ps          399.6 / 257.4 ps
Skew, port registers to the mean    14.5 ps, 11.8 ps          10.3 ps, 5.6 ps
Cell area (no fill or taps)         1,479.6 um²               1,490.1 um²
Power at TT (workload)              175.9 mW                  178.3 mW
Router violations, DRC markers      0, 0                      0, 0
Verdict                             FAIL (6 checks)           PASS
==================================  ========================  ========================

The top has 12,098 placed cells (76.4 % of the core with the tiles and taps), 105,097 um of signal
wire and 92,161 vias. ``scan_en`` reaches its 1,351 loads through a tree of 117 buffers with a
fanout of 31 at most. The short sign-off excerpts are in ``r05_top_signoff.txt``.

Not checked
-----------

The drc deck ran on 166 of the die's 828 windows of 10 um, and 244,625 markers of the 13 rules
that stock blocks also break were not judged. LVS traces the GDS's metal and vias to the cells' pins
and does not look inside the tile. The top is timed with the tile's Liberty views, not flat, so
paths inside the tiles and the tiles' own clock slew at the top's tree are left to the flat timing
of R06. Hold was repaired on placement and global-route estimates, not on extracted wires. The
insertion-delay budget is not a sign-off check, and it is not met.
