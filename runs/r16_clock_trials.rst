R16: trial trees for the fourth attempt at the insertion-delay budget
======================================================================

Runs: the top's clock tree stage and routing, rebuilt in scratch folders from release 1.0's
placed top and tile views (commit 72a8df1, run R15), one setting at a time through the flow's
environment, then flat timing in OpenSTA on a few of them. The tile's tree was tried in the same
way from the tile's placement. Figures are late arrivals at the tile pins from the layout tool on
extracted wires, at SS / FF, unless marked.

Top's tree
----------

The first spine (one driver for each half of the row at the middle) had its far tiles behind
87 ps of wire at FF with edges of 250 ps. The router had put 44 um of it on thin M4 beside the
corridor's M6 power straps, which ``set_net_routing -layers`` then stopped. Each later trial
changed one thing:

============================================  ===============  =======================  =====================
Trial                                         Tile pins, mean  Tile pins, range Result
============================================  ===============  =======================  =====================
Builder's balanced tree (R15)                 249 / 148        242-253 / 142-153        reference
Half-spines from the middle                   191 / 134        158-213 / 101-156        edges up to 250 ps
Feed, middle drivers, a driver at each group  210 / 135        200-222 / 127-145        three buffers a pin
Same, every trunk wire 0.544 um               273 / 164        262-286 / 155-175        feed load too high
Same, BUFx24 drivers                          215 / 142        205-227 / 134-152        worse
Same, a repeater in the feed                  225 / 137        215-237 / 129-146        worse
Four group drivers at the middle              173 / 121        149-201 / 98-147         kept
Same, outer leads 0.288 um                    174 / 119        149-200 / 98-140         routes only just
Same, 0.416 um or feed 0.288 um               \-               \-                       global route overflow
Same, repeaters at the outer groups           182 / 120        148-219 / 98-145         step 48 ps at SS
Six groups (3 3 2 2 3 3)                      174 / 123        146-205 / 101-151        worse
Groups 5 3 3 5                                177 / 125        143-206 / 95-152         worse
West group fed from the port through delay    198 / 121        169-238 / 106-147        step 54 ps at SS
West driver on the feed at 240 um             168 / 116        150-195 / 100-141        kept
Same, outer leads 0.288 um                    167 / 112        149-195 / 98-135         routes only just
West driver at 180 um, outer leads 0.288 um   166 / 111        150-198 / 97-137         west regs early
============================================  ===============  =======================  =====================

Flat timing of the four middle drivers read 334.8 / 212.7 ps (late means, the measure then), with
the step between tiles 3 and 4 at 39.7 ps at SS. The west driver on the feed brought that
step under 10 ps. The trial with the west group behind delay cells failed the new neighbour
check (tiles 3 and 4 apart by 49.6 ps at SS), which is where that check was seen to fail.

Two findings changed the flow beyond the tree:

- Before routing, the wide trunk is priced at the default width. At global route this read
  48 ps of skew between two registers of the east block that the extracted wires put 6 ps apart,
  and repair added 744 hold buffers there. Hold at the top is now repaired on extracted wires
  only.
- The flat check took the mean of late arrivals, which carry the late derate on the whole clock
  path, while the port budgets and the sign-off's latency take the midway arrival. It now takes
  the midway mean and reports the late one beside it. Release 1.0 reads 370.7 / 217.0 ps midway.

Tile's tree
-----------

Half the tile's registers sit behind the window store's gate. Its gate and leaves take about
106 ps at SS in every variant, and the BUFx6f root about 37 ps. Placement estimates, tile alone,
midway means after the tree (R15's tree: 181.4 / 97.1 ps):

==========================================  =============  ===========================
Variant                                     SS / FF        Result
==========================================  =============  ===========================
Own root, the builder below the gates only  216.4 / 117.5  a buffer behind every gate
Gates at their sinks' middle, BUFx16f root  183.3 / 101.8  store still two levels deep
BUFx8 leaves only                           189.5 / 103.2  spread 60 ps
No root                                     264.5 / 148.8  434 ps edge at the gates
The builder's copies of gates (37 copies)   182.9 / 98.9   two levels above the gates
Own copies, 48 registers a gate, own root   226.0 / 136.9  root overloaded
Own copies, store in three                  181.5 / 99.3   no gain
==========================================  =============  ===========================

None was faster than the release tree, which is kept. The sign-off's port limits keep a buffer
at the clk port, so the root stays. The same trials found where the tile's hold buffers sat
(counted from the chain's start to its end, R15's netlist):

=========================================  =====  ===
Hold buffer chain                          R15    R17
=========================================  =====  ===
Scan flop to the next scan flop (SI)       271    8
Select and feed logic (AO32, AND2, AO222)  551    485
Port to logic, behind the hop inputs       225    235
Other                                      92     68
Total                                      1,139  796
=========================================  =====  ===

The scan neighbours sat on different clock gates' branches, which the stitch by gate cures. The
logic behind the hop inputs pays for the hop's hold budget of 0 ps against the mean arrival, and
stays. Rounds of repair on extracted wires that chased setup alone had also added 130 to 150
hold buffers each; a round now repairs hold only when it starts under the hold margin.

Not checked here: shift mode in flat timing, and the trials' sign-off (none was run).
