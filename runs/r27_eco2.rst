R27: ECO 2 (release 1.5)
========================

ECO 2 makes the slip count count quarter-turn steps while the unwrapper is disabled too
(specification, *ECO 2*). It is a metal-only change on base 2's routed top: no cell is added,
removed, resized or moved, the tile is base 2's, and the change rides on one spare tie cell. The
trials below ran in an integration build; the judged run R27 is ``make signoff THREADS=8`` of
commit e4bcbe9 from a clean checkout, which rebuilt the tile, base 2's top and the ECO top and
signed off all three.

Patch
-----

The patched copy's own logic synthesizes to 8,441 cells (base 2's to 8,417). The synthesized
netlists of base 2 and of the patched copy differ at the 16 bits of ``u_unwrap.slip_count`` and
nowhere else. In base 2's routed netlist the unwrapper's enable
(``u_config.unwrap_enable``, through its QN net ``_01302_``) reaches those registers' cone at one
input only, C of the AO221 ``_18050_``, whose output is the count's hold term and reaches nothing
but the 16 data pins. The patch builder tried every input pin of the cone at 0 and at 1 over
32,768 random vectors; ``_18050_/C`` at 0 was the only candidate. The 0 comes from the tie net of
``spare_east_7``, 10.6 um away (x plus y, from the cluster's middle), and the patched netlist was
proved equal to the resynthesized one before the database was touched::

   registers that differ: 16
   round 1: cells added 0 cells removed 0
   round 1: the patched netlist equals the new one

Route
-----

The first route destroyed both touched nets' wires and routed them again on M2 to M4. The
router left every other net's DEF text unchanged, but all eleven V1 vias of the two nets moved,
so V1 became a changed mask. A fresh review (design review Q1 to Q7) pointed at it. The enable's
net is now cut back to the pins it keeps (five path elements go: the pin's via, its patch, one M2
wire, one V2 via and a 0.27 um M3 stub), and the pin is moved inside the incremental routing
session, so the detailed route only adds the tie net's new branch. The pin's own via and first
M2 wire pass to the tie net unchanged. Moving the pin before the session opened instead had the
router redo the tie net's cluster wiring and touch the clock net ``clk_group_3710``, which the
stage's DEF comparison caught.

The route stage's comparison with the start::

   COMPONENTS: 202579 in the start, 202579 in the ECO
   SPECIALNETS: 2 in the start, 2 in the ECO
   NETS: 19668 in the start, 19668 in the ECO
   touched _01302_: 5 path elements cut, 0 added
   touched spare_east_7_low: 1 path elements cut, 11 added
   held: yes, 0 records changed outside the touched nets

The router's check and the wiring check found no fault. The mask list (KLayout XOR of base 2's
top GDS and the ECO top's, every layer) then showed only these layers changed:

=====  ======  =============  ========
Layer  GDS     Area (um²)     Polygons
=====  ======  =============  ========
M2     20/0    0.0053         2
V2     25/0    0.0003         1
M3     30/0    0.1605         3
V3     35/0    0.0009         2
M4     40/0    0.0182         1
=====  ======  =============  ========

M1 and V1 are unchanged, as is every layer beneath M1, and the 202,579 named placements of the
top cell are identical. The sign-off's frozen check holds M1, V1 and every layer from V4 up,
with the ports, pins, pin order, outline, clock tree, placement and base layers. Its DRC ran on
166 of the die's 828 windows, and the sample covered the changed wires: each new wire and via
(the orange marks of the picture) lies inside the metal extent of at least one sampled window,
window 1 among them for every one, as read from the window GDS files in R27's sign-off folder.
No DRC was run apart from the sign-off's.

The first picture shows ECO 2 in the east block: the taken tie cell of ``spare_east_7`` in red,
the gate ``_18050_`` whose input moved in blue, and the new wires in orange. The second marks the
same on the whole die.

.. image:: ../doc/images/sagitta_bps_eco2_patch.png
   :alt: ECO 2 on the top's east block: the taken spare tie in red, the cell whose input moved in
         blue, and the tie net's new branch on M2 to M4 in orange
   :width: 300

.. image:: ../doc/images/sagitta_bps_eco2_routed.png
   :alt: The ECO top on the whole die, with the taken spare tie, the moved input and the new
         wires marked

Proofs
------

The ECO top is proved equal to the patched RTL. Against base 2's RTL, register by register, it
fails at 74 points and against the patched RTL at 74; the 16 slip count registers fail only
against base 2's RTL, and the 16 ``u_config.status_slip_count`` bits fail only against the
patched RTL, since the equivalence checker leaves out a point whose data reads a register that already fails.
Those 16 each read a slip count register. The other 58 points fail in both runs: status copies
that no name pairs. The routed netlists of base 2 and of the ECO, which share every instance
name, were compared register by register as well and differ at exactly the 16 slip count
registers (NOT-EQUIVALENT, exit 1).

Result
------

``make signoff THREADS=8`` of e4bcbe9 from a clean checkout took 87 minutes and gave
SIGNOFF PASS for ``bps_tile`` (28 checks), ``sagitta_bps`` (31) and ``sagitta_bps_eco2`` (31, with
the frozen check, both undo faults and the goals). ``signoff run --release`` then passed on the
tile and on the ECO configuration of the same build. Every own check on the ECO top passed but
the mean insertion delay, which is base 2's, as listed. Lines from the reports are in
``r27_signoff.txt``.

The ECO's stages took 0.4 minutes from base 2's database to GDS (logic difference and
patch proof, route, final stage, GDS merge).

Base 3 takes the change into the RTL (specification, *Engineering changes*). Release 1.5 is still
built by ``make signoff`` at e4bcbe9, where ECO 2 is the ECO stages' default.

Before and after
----------------

R26 is base 2's top (release 1.4), R27 the ECO top; the tile is the same. Sign-off slacks are the
sign-off's own, flat figures the project's flat timing across both levels.

===================================================  ==============================  ==============================
Figure                                               R26 (release 1.4)               R27 (release 1.5)
===================================================  ==============================  ==============================
Masks changed at the top                             \-                              M2, V2, M3, V3, M4
Nets rerouted (sign-off), cells changed              \-                              2; 0 added, removed, resized, moved
Spares taken / left, east block                      \-                              1 (a tie) / 191 of 192
Spares left, west / corridor / tiles                 48 / 48 / 160 a tile            48 / 48 / 160 a tile
Top setup / hold, func SS                            +25.8 / +41.7 ps                +25.8 / +41.7 ps
Top setup / hold, func FF                            +333.2 / +16.4 ps               +333.2 / +16.4 ps
Top setup / hold, shift SS / FF                      +680.1 / +16.4 ps               +680.1 / +16.4 ps
Tile setup / hold, func SS / FF                      +22.2 / +13.8, +168.1 / +6.8    unchanged (same tile)
Flat setup SS, hold SS / FF                          +20.0, +31.4 / +10.8 ps         +20.0, +31.4 / +10.8 ps
Worst hop setup SS / hold FF                         +225.2 / +49.0 ps               +225.2 / +49.0 ps
End hops, hold FF, west / east                       +22.6 / +35.5 ps                +22.6 / +35.5 ps
Hop clock offset, SS / FF                            12.8 / 9.9 ps                   12.8 / 9.9 ps
Clock skew SS / FF; neighbour step                   40.8 / 27.6 ps; 10.3 ps         40.8 / 27.6 ps; 10.3 ps
Slip count path, setup SS / hold FF (flow)           +20.1 / +40.3 ps                +20.1 / +40.3 ps
Hold buffers, tile / top / block                     308 / 293 / 5,221               unchanged
Vt mix after recovery, top (R / L / SL)              90.9 / 9.0 / 0.1 %              90.9 / 9.0 / 0.1 %
Leakage at TT, block                                 107.1 uW                        107.1 uW
Power, block (workload)                              173.06 mW                       173.06 mW
IR drop, top                                         1.25 %                          1.25 %
Mean insertion, midway, SS / FF                      362.6 / 241.0 ps                362.6 / 241.0 ps
Minutes from base 2's database to GDS                \-                              0.4
===================================================  ==============================  ==============================

The slip count path's figures come from a session on each top's final database at SS (setup)
and FF (hold) in the flow's timer, with its extraction, reporting the paths to the 16 count
registers' data pins (``report_checks -to``); the same path, from tile 15's best phase to
``u_unwrap.slip_count[14]``, is worst in both, and the moved pin sits on a constant, so no path through it
is timed.

Unchecked
---------

- The slip count's saturation with the unwrapper disabled is checked by the model's self-test
  only (design review Q2).
- Base 2's scan patterns were not regenerated; the project has no pattern generation.
- The mask list compares the ECO's GDS with base 2's GDS as rebuilt in the same build, so a change
  of the tile GDS or of the GDS writer would move both sides alike (design review Q5).
