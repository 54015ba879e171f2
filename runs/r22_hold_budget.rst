R22 to R24: hop hold budget
===========================

Release 1.1 (R21) bought the hold of every hop at the receiver. The tile's west inputs had a
``-min`` input delay of 0 ps at the mean clock arrival, so each tile padded its hop inputs with
hold buffers, while the sender's clock-to-output delay went unused. We traced R21's 790 hold
buffers a tile by the worst hold path through each one, at FF on the routed tile:

==============================================  ========  ========================================
Class                                           Buffers   Worst slack without them (FF)
==============================================  ========  ========================================
west data inputs (metrics, symbols, feed, ...)  706       -13.0 ps
``scan_in`` to the first flop of each chain     32        -20.1 ps
``phase_index`` (north, from the top)           7         -13.6 ps
register to scan input inside the tile          6         -1.4 ps
register to register, clock gates               0         +20.6 ps
on no endpoint's worst hold path                39        \-
==============================================  ========  ========================================

So the tile's tree is the cause of none of them, and all but 6 of the traced ones serve port
budgets. The specification's new hop hold budget gives every east output a guarantee (``-min`` -36 ps)
and every west input a held time of 15 ps (see the specification, hop hold budget). A review of
the first draft of that budget found that it credited 16 ps that neither timer gives, and that a
rule on the neighbour step alone does not bound a hop (design review S17 to S21). The budget was
corrected before any build was judged on it, and flat timing now checks each hop's clock offset
against 16 ps.

R22: first rebuild
------------------

R22 was ``make all`` at commits 7c693c2 to 60ee24f in an integration build, with both
sign-offs and the flat timing. The tile's hold buffers fell to 283. Two failures followed.

Leakage recovery stopped on five endpoints that fell under the hold margin by 0.05 ps
(``u_phase_table.phase[0..3]`` from ``phase_index`` and ``u_rotator.sum_valid`` from
``scan_in[5]``). Both start at input ports, whose delay counts from the reference register's
clock arrival. A swap of flops on that register's leaf net had lowered the leaf's load, and the
reference clock came 0.05 ps earlier::

   before:  clkbuf_leaf_1__02004_/Y  20.295 fF  84.188 ps;  feed_data_out[0]/CLK  86.723 ps
   after:   clkbuf_leaf_1__02004_/Y  20.076 fF  84.155 ps;  feed_data_out[0]/CLK  86.671 ps

The take-back looks only at the path's own cells and its registers' leaves, so it could not find
the swap. Recovery now keeps the flavour of the 26 flops on the reference register's leaf net
(commit ed0bdab).

The top's sign-off then failed one item::

   FAIL  slack  min_period/func/SS: -0.000452 ns (at least 0), g_tile[0].u_tile/clk; 16 of 16 endpoints miss

The tile's SS view declared a minimum period of 943.45 ps (R21's: 941.55 ps). The tile's own
worst setup path was 15 ps clear, but the view's period comes from the window's gated adder paths
into ``u_window.inner_sum`` about 15 ps worse than the timer's own report: with those endpoints
set false, the view's period fell to 928.7 ps, which is the layout tool's
``report_clock_min_period``. The routing stage had stopped at 10.9 ps of setup (half its margin),
and recovery then took the paths down to its 15 ps margin. We did not find how the view writer
prices those paths. The routing repair now goes on to the whole setup margin, and recovery keeps
20 ps (commit 6b8700a). The view then declares 938.6 ps.

R23: second rebuild and record
------------------------------

R23 is the same build after commit 6b8700a, with the sign-off of both levels run with
``--record`` into ``runs/signoff.csv``, and the project's own checks. The tile was the same as
R22's up to routing, where one more setup round took it from 10.9 to 20.8 ps, and the top was
rebuilt on the new tile views. Both levels gave SIGNOFF PASS (27 and 29 checks, the record being
written), and every own check passed but the mean insertion delay.

The tile's hold buffers by the worst hold path through each one (R21's count leaves 39 buffers
that no worst path runs through):

==============================================  ==========  ==========
Where                                           R21         R23
==============================================  ==========  ==========
west data inputs (hops)                         706         136
``scan_in`` (scan hops)                         32          16
east outputs (the guarantee)                    0           123
``phase_index`` (north, from the top)           7           4
register to scan input inside the tile          6           4
register to register, clock gates               0           0
not attributed                                  39          0
total                                           790         283
==============================================  ==========  ==========

The top's hold buffers, by the same tracing:

==============================================  ==========  ==========
Where                                           R21         R23
==============================================  ==========  ==========
west strip: ``in_data``, ``in_valid``           518         562
west strip: ``scan_in`` and its chains          87          95
east block and ring: scan links, ring inputs    97          93
end hop into tile 0                             0           1
total                                           702         751
==============================================  ==========  ==========

The top did not gain. Its sample inputs keep a 0 ps hold budget at the mean arrival, which the
sign-off's timer starts at the reference register's early arrival while it captures at the late
one: 223.9 against 260.0 ps for ``in_data[93]`` at FF in R21. With the top's 16 ps margin the path
needs about 43 ps of delay, but the repair put six buffers (74 ps) on ``in_data[93]`` in R23, which
then holds by 48.5 ps at FF, and every ``in_data`` bit holds by at least 38.6 ps. A session with
both corners loaded, as the repair has them, reads the same 48.5 ps. A trial on R23's tree that
aimed the first hold round at half the margin (8 ps) inserted 557 buffers in that round, reached
12.9 ps, and needed 201 more to reach 16 ps, 758 in all, 540 of them on ``in_data`` (R23: 557). So
the excess on ``in_data`` does not come from the margin, and we did not find its cause. R22's top, with a different tree under
the west end tap, took 637. The count is left as it is.

R24: release 1.2
----------------

R24 is ``make signoff`` of commit 4cf62ef from a clean checkout, with four threads for the layout
and twelve jobs for the sign-off. Its netlists are identical to R23's, and so are its figures.
Both levels gave SIGNOFF PASS (``bps_tile`` 28 checks, ``sagitta_bps`` 30 with ``record`` and
``levels``), and ``signoff run --release`` then passed on both levels of the same build. Every own
check passed but the mean insertion delay. Lines from the reports are in ``r24_signoff.txt``.

Before and after
----------------

==================================================  =========================  =========================
Figure                                              R21 (release 1.1)          R24 (release 1.2)
==================================================  =========================  =========================
Hold buffers, tile / top / block                    790 / 702 / 13,342         283 / 751 / 5,279
Cells placed, tile / top                            13,991 / 11,149            13,442 / 11,266
Cell area, tile / top (um²)                         1,993.4 / 1,428.4          1,950.8 / 1,417.4
Routed utilization, tile / top                      61.9 / 76.3 %              60.6 / 76.3 %
Power in the workload run, tile / block (mW)        10.677 / 176.393           10.454 / 172.78
Leakage at TT, 25 C, tile before / after (uW)       15.66 / 6.70               17.24 / 6.77
Leakage, top's own before / after (uW)              13.65 / 2.44               5.96 / 2.55
Leakage, block after recovery (uW)                  109.6                      110.8
Vt mix after, tile RVT / LVT / SLVT                 77.4 / 20.8 / 1.8 %        76.0 / 21.9 / 2.1 %
Vt mix after, top RVT / LVT / SLVT                  93.5 / 6.4 / 0.1 %         92.3 / 7.5 / 0.2 %
Sign-off setup at SS, tile / top                    +15.0 / +20.6 ps           +20.5 / +25.6 ps
Sign-off hold at FF, tile / top                     +7.5 / +18.6 ps            +4.8 / +18.3 ps
Worst hop between tiles, setup SS / hold FF         +210.4 / +59.3 ps          +210.4 / +42.4 ps
West end hop hold at FF; east end                   +45.1; +40.4 ps            +28.3; +39.6 ps
Hop clock offset, worst (limit 16)                  \-                         13.0 SS, 9.8 FF (hop 7)
Skew SS / FF; neighbour step                        33.5 / 30.2; 10.4 ps       34.5 / 30.3; 10.4 ps
Port registers from the mean, SS / FF               7.6 / 6.4 ps               8.1 / 6.4 ps
IR drop, tile / top                                 0.29 / 1.27 %              0.29 / 1.26 %
Mean insertion, midway SS / FF                      356.5 / 237.7 ps           357.0 / 238.0 ps
Mean insertion, late SS / FF                        384.8 / 255.1 ps           385.4 / 255.5 ps
==================================================  =========================  =========================

The leakage before recovery rose at the tile because the routing stage now repairs setup to its
whole margin, and recovery keeps 20 ps instead of 15 ps, so a few more cells stay LVT. The tile's
sign-off hold fell to 4.8 ps, on ``phase_index[2]``, a north input whose budget did not change.

Not run: the candidate fix for the top's sample inputs (an earlier clock for the input stage),
for the reasons in the README.
