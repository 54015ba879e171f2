R26: base 2 (release 1.4)
=========================

Base 2 rebuilds both levels from RTL. It takes ECO 1 into the RTL (sign LLRs clamped to
[-31, 31], and a block whose only clamp is a rounded -32 counted), places spare-cell clusters in
every placement region of both levels, and changes the top's hold repair at the cause of its
west-strip excess. Everything else keeps the settings of release 1.2. The trials below ran in an
integration build; the judged run R26 is ``make signoff`` of commit 52a8837 from a clean
checkout, whose figures are in the table at the end.

ECO 1 in the RTL
----------------

The RTL, model and bench patches of release 1.3 were applied to the sources as they were, and the
model wrote the vectors again. The lock then passed. The tile's RTL is unchanged, so its
synthesis gave the same netlist. The top's own synthesis gave 8,417 cells by the sign-off's count, as release 1.3's patched copy did
(R24: 8,395).

Synthesized whole, the saturation count's path closes without help. At SS on the flow's
extracted wires, its worst end is ``u_llr.saturation_count[11]`` at +20.3 ps, with no SLVT cell
among the 25 on the path. Release 1.3's ECO top reads +20.4 ps on the same kind of session, with
9 SLVT twins on its worst path, since the patch had to read the released multiplier's late nets.

Spare cells
-----------

The first placed tile with spares (10 clusters of 16) held utilization at 59.3 % of the rows
(target 58 ± 3) and passed the CI proof of the placed netlist. Its first sign-off failed at
every check that reads the netlist: an instance and a net shared the name ``spare_core_0_tie``,
which the sign-off's netlist reader refuses::

   ERROR: Cannot add cell `\spare_core_0_tie' because a signal with the same name was already created

The tie nets are now named ``_low``. A fresh review of the spare plan (design review P1 to P6)
then gave the east block a 3 by 4 grid, the corridor small clusters above each tile, ring_clk
flops in the east block's top row, and a spare check that takes every pin from the LEF. The
tile then gave SIGNOFF PASS with its spares, the structure check among the passes, with no
entry for them. At the top the spares are 288 cells: 48 in the west strip, 192 in the east block
and 48 in the corridor. The farthest register lies 17.6 um from a cluster in the tile and 20.3 um
at the top, and the farthest strap tie 23.4 um.

The top's hold repair
---------------------

Release 1.2 kept 751 hold buffers at the top, 658 of them in the west strip. We followed
``in_data[93]`` and ``scan_in[0]`` through every stage that repairs hold, on a copy of R25's build,
reading both paths in each stage's own timer before and after each repair call, reroute and
extraction, and after leakage recovery. The route stage there reproduced R25 exactly (751
buffers, the same names). ``in_data[93]`` needs 41.1 ps of delay at FF with the top's 16 ps
margin, and ``scan_in[0]`` 56.3 ps:

=====================================================  =======  ========  ========
``in_data[93]``                                        Buffers  Hold FF   Hold SS
=====================================================  =======  ========  ========
global routes, before detailed routing                 0        -43.6     -32.3
round 1, extracted, after the setup repair             0        -25.1     -13.2
hold repair, after its first pass                      4        +25.5     +95.3
hold repair, after pass 5                              5        +37.2     +117.4
hold repair, at its end (pass 20)                      6        +48.5     +139.0
reroute, round 2 extracted, leakage recovery           6        +48.5     +138.8
=====================================================  =======  ========  ========

So all of the excess comes from the first round's one hold repair call, and nothing from
extraction, rerouting or recovery. ``scan_in[0]`` behaves alike (6 buffers and +28.5 ps after
the first pass, 7 and +39.9 ps at the end). From its fourth pass every end of the top meets the
margin, and passes 5 to 20 still add 164 buffers and resize 127 cells. With a positive margin
the repair also pads ends that already meet it, by 24 ps on average over the 158 ends that
missed. That hardly depends on the margin, which is why halving it (R23) changed little:

===============================================  ============  ===============  ========
Hold repair on the same extracted top            Hold buffers  ``in_data[93]``  Worst FF
===============================================  ============  ===============  ========
margin 16 ps (R25)                               751           +48.5 (6)        +19.2
margin 8 ps                                      557           +30.8 (4)        +12.9
margin 0                                         501           +32.0 (5)        +3.3
margin -0.01 ps                                  275           +2.8 (2)         +2.6
margin 16 ps, missed ends only                   454           +19.3 (3)        +16.2
16 ps in the hold uncertainty, margin -0.01 ps   462           +19.3 (3)        +16.9
the same, with the kit's delay cells             285           +18.5 (2)        +17.0
===============================================  ============  ===============  ========

Without the padding the top still needed about 450 buffers, because the repair had only buffers
of 11 to 16 ps at FF, and the 113 sample inputs need 4,573 ps between them. The kit's delay
cells (HB1xp67 to HB4xp67, 13 to 35 ps at FF) were barred by the flow's ``*xp*`` pattern, which
is meant for the thin gates that crowd M1. The route stage now adds the top's margin to the
clocks' hold uncertainty for the repair, which then aims just under zero slack and pads nothing,
and frees the RVT delay cells for it. In the integration build the top took 293 hold buffers,
257 of them in the west strip.

The tile's own hold repair also runs with a positive margin (8 ps) and is probably padded the
same way. It was not traced, and the tile (308 hold buffers) stays under its aim of 450.

R26
---

R26 is ``make signoff THREADS=8`` of commit 52a8837 from a clean checkout, with twelve jobs for the
sign-off. Its final DEF files and netlists are identical to the integration build's. Both levels
gave SIGNOFF PASS (``bps_tile`` 28 checks, ``sagitta_bps`` 31 with ``record``, ``levels`` and the
fault that puts the release 1.2 clamp back), and ``signoff run --release`` then passed on both
levels of the same build. Every own check passed but the mean insertion delay. The four-state
reset run, which ``make ci`` runs and ``make signoff`` does not, passed in the same build (``make
xcheck``: 1,290 cycles, 0 errors, from all-X and from a random start). Lines from the
reports are in ``r26_signoff.txt``::

   SIGNOFF PASS bps_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sagitta_bps: 31 passed; not applicable: frozen, antenna, rebuilt
   FAIL insertion 362.6 ps mean over 33244 registers, budget 350
   FAIL insertion 241.0 ps mean over 33244 registers, budget 200

Before and after
----------------

Release 1.3 is run R25 (its ECO top and the released tile); release 1.4 is R26. Sign-off slacks
are the sign-off's own, flat figures the project's flat timing across both levels.

===================================================  ==============================  ==============================
Figure                                               R25 (release 1.3)               R26 (release 1.4)
===================================================  ==============================  ==============================
Cells placed, tile / top                             13,442 / 11,633                 13,628 / 10,989
Cell area, tile / top (um²)                          1,950.8 / 1,450.7               1,969.0 / 1,413.3
Routed utilization, tile / top                       60.6 / 76.3 %                   61.1 / 76.3 %
Spare cells, tile / top                              none                            160 (1.2 %) / 288 (2.6 %)
Top spares, west / east / corridor                   \-                              48 / 192 / 48
Hold buffers, tile / top / block                     283 / 751 / 5,279               308 / 293 / 5,221
Top hold buffers, west strip / elsewhere             658 / 93                        257 / 36
Tile setup / hold, func SS                           +20.5 / +15.2 ps                +22.2 / +13.8 ps
Tile setup / hold, func FF                           +165.6 / +4.8 ps                +168.1 / +6.8 ps
Tile setup / hold, shift SS / FF                     +5501.5 / +4.8 ps               +5503.2 / +6.8 ps
Top setup / hold, func SS                            +27.2 / +45.5 ps                +25.8 / +41.7 ps
Top setup / hold, func FF                            +330.7 / +18.3 ps               +333.2 / +16.4 ps
Top setup / hold, shift SS / FF                      +536.3 / +18.3 ps               +680.1 / +16.4 ps
Flat setup SS, hold SS / FF                          +20.1, +18.5 / +8.2 ps          +20.0, +31.4 / +10.8 ps
Worst hop setup SS / hold FF                         +210.4 / +42.3 ps               +225.2 / +49.0 ps
End hops, hold FF, west / east                       +28.3 / +39.5 ps                +22.6 / +35.5 ps
Port registers from the mean, SS / FF                8.1 / 6.4 ps                    15.9 / 4.0 ps
Hop clock offset, SS / FF                            13.0 / 9.8 ps                   12.8 / 9.9 ps
Mean insertion, midway, SS / FF                      357.0 / 238.0 ps                362.6 / 241.0 ps
Count path setup at SS (flow's extraction)           +20.4 ps, 9 SLVT on the path    +20.3 ps, none
Vt mix after recovery, tile (R / L / SL)             76.0 / 21.9 / 2.1 %             75.0 / 22.9 / 2.1 %
Vt mix after recovery, top (R / L / SL)              90.3 / 7.7 / 2.0 %              90.9 / 9.0 / 0.1 %
Leakage at TT, tile before / after recovery          17.24 / 6.77 uW                 16.23 / 6.53 uW
Leakage at TT, top's own before / after              2.55 / 4.29 uW (over the ECO)   10.96 / 2.60 uW
Leakage at TT, block after                           112.5 uW                        107.1 uW
Power, tile / block (workload)                       10.454 / 172.93 mW              10.482 / 173.06 mW
IR drop, tile / top                                  0.29 / 1.28 %                   0.30 / 1.25 %
===================================================  ==============================  ==============================

What the spares cost: 160 cells and 19.0 um² a tile (1.0 % of its cell area), 31.0 um² at the
top, and 0.6 points of the tile's utilization (placed at 59.3 %, within 58 ± 3 %). Their leakage
was not measured apart. The tile's recovered leakage fell from 6.77 to 6.53 uW with the new
placement, so it is within what a rebuild moves. The spare flops add ten clock sinks a tile,
which moved the tile's insertion at the clock tree stage by 0.8 ps in a trial without them. The
tile's insertion rose 5 ps with its new placement, and the block's mean with it.
