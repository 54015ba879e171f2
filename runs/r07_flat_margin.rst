R07: setup margin inside the tile for flat timing
=================================================

Run: ``make all signoff-own`` with eight threads from the routed levels of R04 and R05, then the
same after the change below, followed by a whole sign-off of both levels with ``--record``.

With the top's routed netlist and SPEF in place of the placement estimates of R06, flat timing
at SS missed setup by 11.4 ps (TNS -73.3 ps) inside tile 11, on the window's inner sum::

   463.3  clock network delay (propagated)            launch, store[1][69]/CLK
  1353.9  data arrival time
   398.6  clock network delay (propagated)            capture, inner_sum[12]/CLK
    54.5  clock reconvergence pessimism
  -11.4   slack (VIOLATED)

The same path has more than 22 ps in the tile alone. In the flat view each tile register sits
behind about 300 ps of the top's tree as well as the tile's own 166 ps, and the 5 % derate on
the part of that path that launch and capture do not share costs about 10 ps more than in the
tile alone. The tile's repair aimed at 15 ps of setup margin, which routing halves. We raised the
margin of the clock tree and route stages to 45 ps, so that the tile keeps about 25 ps on
extracted wires. The top's repair reads the same setting, where it changes nothing that fails.

=============================================  ===============  ===============
Figure                                         Margin 15 ps     Margin 45 ps
=============================================  ===============  ===============
Tile alone, setup WNS at SS (flow)             +22.0 ps         +27.3 ps
Tile alone, hold WNS at FF (flow)              +6.6 ps          +8.0 ps
Flat setup WNS at SS                           -11.4 ps         +1.9 ps
Flat hold WNS at SS / FF                       +24.9 / +7.0 ps  +25.1 / +7.7 ps
Flat skew at SS / FF                           47.1 / 30.1 ps   47.2 / 30.7 ps
Mean insertion delay at SS / FF                458.1 / 287.7    471.8 / 295.3 ps
Tile Vt mix, RVT / SLVT                        53.4 / 9.7 %     54.2 / 9.7 %
Top Vt mix, RVT / SLVT                         75.4 / 9.9 %     71.8 / 12.4 %
Leakage at TT, tile / top's own                14.1 / 12.0 uW   16.9 / 15.9 uW
=============================================  ===============  ===============

The mean insertion delay stays over the specification's budget of 350 ps at SS and 200 ps at FF,
as it was in R04 and R05, where larger buffers, other cluster sizes, a clock on M6 and M7 and a
trunk fed from the middle were tried. It stays listed in signoff/pending.

The whole sign-off was then run on both levels of this commit with ``--record``: SIGNOFF PASS for
``bps_tile`` (26 checks) and for ``sagitta_bps`` (29 checks, its ``levels`` check on the tile's
run). Lines from the reports are in ``r07_signoff.txt``.

=============================================  ===============  ===============
Sign-off figure                                bps_tile         sagitta_bps
=============================================  ===============  ===============
Setup WNS at SS, func                          +25.3 ps         +147.9 ps
Hold WNS, worst corner (FF)                    +7.9 ps          +10.5 ps
Clock latency (mean), skew                     166.4 ps, 12.6   411.8 ps, 13.7
Static IR drop (limit)                         0.30 % (0.5 %)   1.32 % (1.5 %)
Placed cells, utilization                      13,915, 61.8 %   12,172, 76.4 %
=============================================  ===============  ===============

The top's clock latency and skew count only its own registers, and the tile's only its own; the
flat check above counts every register of both levels.
