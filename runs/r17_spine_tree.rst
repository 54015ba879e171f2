R17: the spine tree, built through sign-off
============================================

Run: ``make all``, ``make flat-timing``, ``make -k signoff-own scan-sim handoff-check`` and the
sign-off of both levels with ``--record``, on the changes of commits 3caa08c to 8bb85cb (scratch
build, the same content as commit 58f66fa apart from documents, the pending list and the end hops
of the flat timing, which were added after it). The whole flow took 17 minutes.

The top's tree is the spine tree of the specification. The tile's tree is release 1.0's; its scan
chains are stitched one clock gate at a time, and both levels repair hold on extracted wires
only. The margins are 20 ps for the tile's setup repair and 15 ps for recovery.

Clock
-----

Tile pins (late arrivals from the trunk report, ``flow/trunk_report.tcl``, on the final top):

======  ========  ===========  ==================  ================
Corner  Mean      Range        Step, tiles 11-12   Edge at the pins
======  ========  ===========  ==================  ================
SS      166.8 ps  149.4-192.8  26.3 ps             65 to 176 ps
FF      114.5 ps  99.0-139.2   23.7 ps             EDGEFF
======  ========  ===========  ==================  ================

Flat timing in OpenSTA over all 33,072 main-clock registers:

=============================================  ===============  ===============  ===============
Figure                                         R15 (1.0)        R17, SS          R17, FF
=============================================  ===============  ===============  ===============
Mean insertion, midway (budget 350 / 200)      370.7 / 217.0    304.3            191.9
Mean insertion, late                           399.5 / 232.8    329.6            206.6
Skew                                           29.9 / 27.4      62.4             56.9
Largest neighbour step (limit 40)              11.8 / 7.8       33.2 (11-12)     26.2 (11-12)
Port registers, worst offset (limit 30)        21.1 / 15.3      14.0             18.2
Setup / hold WNS                               +55.1 / +13.3    +15.1 / +27.1    \- / +8.1
Worst hop setup at SS, hold at FF              +251.7 / +61.3   +16.8 east end   +33.9 hop 11
=============================================  ===============  ===============  ===============

Both corners pass. The tile means run from 282.6 to 334.4 ps at SS: the middle groups first, the
west group about 20 ps later and the east group about 45 ps later. The end hops were added to the
check after this build and timed on it: west end 575.6 / 111.1 ps, east end 16.8 / 106.3 ps of
setup / hold at SS. The east end is the worst setup path of the design, as the top alone reads it.

Hold buffers and cells
----------------------

=====================================  ===============  ===============
Figure                                 R15              R17
=====================================  ===============  ===============
Tile hold buffers                      1,139            796
Of these, between scan neighbours      271              8
Top hold buffers                       1,058            427
Of these, ahead of the input stage     893              300
Tile cells / top cells                 14,343 / 11,439  13,970 / 10,827
=====================================  ===============  ===============

The top's hold buffers are counted by the register at the end of each chain. Before this run
the top repaired hold on estimates that priced the wide trunk at the default width, which read up
to 48 ps of false skew inside the east block. Hold is now repaired only after routing; one round
on extracted wires took hold from -11.6 to +19.0 ps.

Recovery and leakage at TT, 25 C
--------------------------------

=====================  ========================  ========================  =========  =========
Level                  RVT / LVT / SLVT before   RVT / LVT / SLVT after    Before     After
=====================  ========================  ========================  =========  =========
``bps_tile``           49.9 / 39.6 / 10.6 %      76.1 / 21.9 / 1.9 %       17.51 uW   6.93 uW
top's own cells        72.5 / 16.5 / 11.0 %      93.5 / 6.5 / 0.0 %        12.45 uW   1.93 uW
whole block            \-                        \-                        292.6 uW   112.9 uW
=====================  ========================  ========================  =========  =========

Against R15 the tile after recovery leaks 46 % less and the block 46 % less (207.3 uW). Setup at
SS after recovery is +15.0 ps in the tile and +15.3 ps in the top (flow's extraction), hold at FF
+8.1 and +18.7 ps.

Sign-off
--------

``bps_tile``: SIGNOFF PASS, 27 checks (record written). Setup +15.0 ps, hold +7.3 ps, IR drop
0.33 %, clock latency 161.2 ps, skew 10.4 ps.

``sagitta_bps``: SIGNOFF FAIL on three checks, each caused by the sign-off's extraction of the
trunk::

   fail slew/func/SS: 81 pins over; worst clk_tap_east738/A 0.4512 ns (at most 0.32), g_tile[15].u_tile/clk 0.4412 ns (at most 0.3108)
   fail hold/func/FF: -0.027613 ns (at least 0), g_tile[11].u_tile/best_symbol_out[52] to g_tile[12].u_tile/best_symbol_in[52]
   fail port_skew/func/SS/clk: 0.067733 ns (at most 0.04715), u_input.feed_data[55]$_SDFF_PP0_/CLK at 0.3868, mean 0.4545

The sign-off extracts the layout with OpenROAD and the kit's rules, whose M6 tables hold one
width, 0.032 um. The trunk's nets are 0.16 um wide under a non-default rule, and the sign-off
prices them as 0.032 um wires:

=================  =========================  =========================
Net                Flow's extraction          Sign-off's extraction
=================  =========================  =========================
``clk_feed``       1,298 ohm, 68.4 fF         4,628 ohm, 35.8 fF
``clk_group_3``    1,133 ohm, 70.6 fF         4,543 ohm, 43.0 fF
``clk_group_1``    526 ohm, 33.0 fF           2,031 ohm, 18.1 fF
=================  =========================  =========================

The resistance is 3.6 to 4 times, and the capacitance about half, as for a wire of the minimum
width. On the sign-off's parasitics the tile pins read 199.5 to 330.6 ps at SS with edges up to
441 ps, where the flow reads 149.4 to 192.8 ps. The release tree of R15 had repeaters every
100 to 200 um, which hid the same error. The three items are listed in ``signoff/pending``
with a 'tool:' reason, and the flow's timing of each mode and corner and the flat timing stand
in. Other top figures: setup +6.4 ps, IR drop 1.42 % (limit 1.5 %), mutants 100 / 95 %.

Not checked: flat timing in shift mode; whether another extraction of the wide wires agrees with
the flow's (none is on this machine besides the two above).

R18
---

``make signoff`` of commit 58f66fa from a clean checkout took 36 minutes and gave the same
figures as R17: SIGNOFF PASS for ``bps_tile`` (28 checks, record included), SIGNOFF OPEN for
``sagitta_bps`` (27 passed; slack, clocks and electrical open as above), and every own check
passed. ``signoff run --release`` was not run, since the open items would fail it.
