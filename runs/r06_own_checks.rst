R06: own checks on the routed tile and top
==========================================

The sign-off judges each level on its own, so a few targets of the specification are measured by
our own checks: flat timing of the top with all sixteen tiles, the Vt mix and the leakage of each
level, and the floorplan, scan and layer targets of each layout. ``make signoff-own`` runs all four
and lists what fails. This record gives their first results, on the placed databases of R02 and R03
and then on the first routed tile and top.

Run: ``make BUILD=build/own THREADS=8 CHECKED_TILE=... CHECKED_TOP=... signoff-own``, eight threads,
with the two level folders pointing at the builds of the tile's and the top's back ends. The tile
was read from its routed views (netlist and extracted SPEF), the top from its routed netlist. The
top has no SPEF yet, so its parasitics were estimated from its placement, and the flat figures
below are estimates to that extent. The whole run took 23 s, of which each flat timing session
(both levels linked, about 232,000 cells) took 10 s.

Results on the routed levels
----------------------------

=============================================  ===================  ==================  ======
Check                                          Result               Target              Status
=============================================  ===================  ==================  ======
Flat setup WNS / TNS at SS                     -3.3 / -11.3 ps      not negative        miss
Flat hold WNS at SS                            +22.3 ps             not negative        met
Flat hold WNS at FF                            +6.1 ps              not negative        met
Skew over 33,072 registers of clk, SS / FF     36.9 / 25.2 ps       at most 100 ps      met
Worst hop, setup at SS (hop 7, chain)          +261.1 ps            not negative        met
Worst hop, hold at FF (hop 7, chain)           +43.2 ps             not negative        met
Tile Vt mix (13,798 cells)                     54.6 % RVT, 7.7 %    RVT ≥ 30 %,         met
                                               SLVT                 SLVT ≤ 28 %
Top Vt mix (11,884 cells)                      75.4 % RVT, 9.9 %    RVT ≥ 30 %,         met
                                               SLVT                 SLVT ≤ 28 %
Leakage at TT, 25 C, tile / top's own          14.11 / 12.02 uW     reported            \-
Leakage of the block (top and 16 tiles)        237.7 uW             reported            \-
Layout targets, tile / top                     8 / 13 passed        no failure          met
=============================================  ===================  ==================  ======

The one miss is inside tile 8, from ``u_phase_table.cosine[3]`` to ``u_rotator.i_sum[4][9]``:

.. code-block:: text

                         550.8  550.8   clock network delay (propagated)
                               1416.2   data arrival time
                         477.2 1420.2   clock network delay (propagated)
                         -30.0 1390.2   clock uncertainty
                          52.6 1442.8   clock reconvergence pessimism
                         -29.9 1412.9   library setup time
                                 -3.3   slack (VIOLATED)

The same path has +1.2 ps in the tile's own timing after routing, so flat timing reads it 4.5 ps
worse. Tile 8 sits at the latest point of the top's tree (mean register arrival 551.3 ps at SS,
against 542.6 to 550.1 ps for the others), and the tile sees the top's clock slew at its ``clk``
pin instead of the ideal driver of its own constraints. We have not split the 4.5 ps between the
slew and the top's estimated parasitics. The tile keeps 8 ps of hold margin for the same effect,
and the worst flat hold at FF (+6.1 ps, inside tile 15, against +8.1 ps alone) shows that margin at
work. Setup inside the tile has no such margin yet. The miss stands in the pending list as
``flat_timing_setup_ss``.

The mean register arrivals of neighbouring tiles differ by 5.6 ps at most (tiles 7 and 8), well
inside the 40 ps that the hop budget assumes. The middle hop (7) has the least hold margin, as the
clock plan expected from a trunk fed from the middle of the row. The spread between the latest late
and the earliest early arrival, which includes the 5 % derate on the whole tree, is 105.0 ps at SS.
The skew target is judged on the late arrivals alone (36.9 ps), since the derate on the common part
of the tree is not skew.

Results on the placed levels
----------------------------

The placed netlists have no clock tree, so with propagated clocks the arrival spread was 17.2 ns
and flat setup, hold and skew all failed, as they must. With ideal clocks (``FLAT_CLOCKS=ideal``)
setup was -43.1 ps inside tile 11 (``u_window``), and every hop came out within 0.2 ps of the
figures that R03 took from the tile's views (chain +253.8 ps against +253.6 ps), which checks the
hop search against an independent result. A run with ideal clocks never passes, because skew is not
measured there.

==================================  ======================  ======================
Level (placed)                      Vt mix                  Leakage at TT, 25 C
==================================  ======================  ======================
``bps_tile``, 13,147 cells          53.0 % RVT, 0 % SLVT    6.25 uW
``sagitta_bps``, 9,520 cells        76.6 % RVT, 0 % SLVT    2.35 uW
==================================  ======================  ======================

Leakage more than doubled from placement to routing in both levels (6.25 to 14.11 uW in the tile),
mostly from the SLVT cells that repair added. This is the baseline before Vt recovery.

What a failing input does
-------------------------

Each check was run once on a broken input, by the same commands as the make targets:

=================  ====================================================  =================================
Check              Input                                                 Result
=================  ====================================================  =================================
Flat timing        tile netlist with one INVx1 renamed to INVx9          link stopped, exit 1
Flat timing        tile SPEF path that does not exist                    read_spef error, exit 1
Flat timing        the tile's SPEF given as the top's                    5,939 drivers unannotated, exit 1
Vt mix             routed tile with every RVT cell swapped for SLVT      62.2 % SLVT, 0 % RVT, exit 1
Vt mix             one cell of an unknown library; a missing netlist     exit 1 each
Leakage            kit folder that does not exist (``FLOW_HOME``)        no Liberty file, exit 1
Leakage            tile netlist with one INVx9 (no Liberty)              1 master without Liberty, exit 1
Layout targets     placed tile DEF with one signal net routed on M8      ``signal_layers`` fails, exit 1
Layout targets     placed top DEF with one signal net routed on M8       ``signal_layers`` fails, exit 1
=================  ====================================================  =================================

Not checked
-----------

The top's parasitics are estimates until its SPEF is written, and the tile's SPEF comes from one
extraction, so SS and FF are timed on the same wires. Scan shift is not timed flat. The clock
slew at the tree's pins is not measured by these checks. The leakage is taken with Liberty's
default state probabilities, and the figures after Vt recovery do not exist yet, because recovery
has not run. Wire layers and utilization are judged on placed layouts only: the routed wires are
held to their layers by the sign-off's routing check, and the utilization target sizes the core
for the placed netlist (the routed tile fills 60.3 % of its rows).
