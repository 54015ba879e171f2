R02: tile floorplan and placement at 943 ps
===========================================

Run: ``make place timing checks proof floorplan-check`` at commit b32e836, four threads, on the
netlist of R01. The whole chain from synthesis to the proof took 18 s of wall time.

The floorplan script solved the tile's outline from the synthesized area: 1,670 um² of cells,
145.7 um² more from the scan-flop swap and 75.4 um² of port buffers, at 58 % of a core of
3,269 um², with the top's die held at 6:1. The tile die is 32.886 × 108.540 um (394 rows), and
the top's die comes to 686.2 × 114.5 um (5.99:1).

==========================================  ==================
Item                                        Result
==========================================  ==================
Placed utilization (cells over rows)        58.8 %
Scan flops, chains                          1,998 in 16 chains of 124 to 125
Setup WNS / TNS at SS (ideal clocks)        -8.7 ps / -8.7 ps
Hold WNS at SS                              +15.0 ps
Proof of the placed netlist against RTL     equivalent
Floorplan and scan check                    8 passed, 0 failed
==========================================  ==================

The one failing endpoint is ``u_select.second_metric[21]``, reached from ``second_metric_in[15]``
through the 15-bit compare of the select stage. The input carries the hop budget of 424 ps, so
the compare and the multiplexer have 489 ps less setup uncertainty and derate. The miss is
within the 47 ps (5 % of the period) allowed at placement. It is left for the clock tree
stage, where the placed timing is repaired with propagated clocks.

The floorplan and scan check was also run on a copy of the DEF with one west pin moved to the
south edge and one scan-chain connection removed. It failed four items (pin edges, hop pin
heights, chain complete, flops covered) and exited 1.

Not checked in this run: clock tree, routing, hold at FF, power, and the sign-off's slack, which
needs extracted parasitics.
