R08: extracted wires in the tile's timing, and the top's hold buffers
=====================================================================

Run: ``make all signoff-own`` at commit a5797e0, against the same flow at commit 301b452
(which repeats R07).

Hold repair at the top had put 1,665 buffers in chains, about 14 % of the top's cells, mostly
ahead of ``u_unwrap`` (847 on D pins, capturing tile 15) and ``u_input`` (608 on D pins, from
``in_data``). We read the FF hold paths three ways: the top alone with the tile's timing view,
flat timing with the tile's netlist, and the tile alone.

For ``u_unwrap``, the FF view gave tile 15's clock-to-output as 114.7 ps, where flat timing of
the same path gave 146.6 ps. The tile alone, timed as the view writer saw it, had no wire on any
net: 2.2 fF on the first clock buffer's output, 8.6 fF in flat timing. Extraction in this flow
reaches the timer only through a SPEF, and neither the view writer nor the tile's repair rounds
after routing read one back. So every tile view was 20 to 35 ps fast, the top repaired hold
against a tile that launched too early, and the tile's own post-route repair had run on pin
loads alone::

   view (FF)    g_tile[15].u_tile/best_metric_out[67]   114.7   -> slack  52.8 with 3 buffers
   flat (FF)    .../u_select.best_metric[67]/QN ... out  146.6   -> slack  84.9 with 3 buffers

The fix reads the extraction back (write_spef, read_spef for each corner) in the route stage and
in the view writer. For ``u_input`` the cause is different. ``in_data`` has a minimum input
delay of 0 ps at the mean clock arrival, taken from a register at the other end of the die, so
no clock path is shared and the 5 % derate on each of the two 250 to 300 ps clock paths costs
about 30 ps. With the capture registers 5 to 10 ps after the mean, the worst input missed hold
by 46 ps before repair. These buffers stay: they are the price of the interface's 0 ps hold
budget and of the insertion delay (R09, R10).

====================================================  ================  ================
Figure                                                Before (301b452)  After (a5797e0)
====================================================  ================  ================
Flat setup WNS at SS                                  +1.9 ps           +16.0 ps
Flat hold WNS at SS / FF                              +25.1 / +7.7 ps   +28.1 / +9.2 ps
Flat skew at SS / FF                                  47.2 / 30.7 ps    24.1 / 27.0 ps
Top hold buffers (u_unwrap D, u_input D)              1,665 (847, 608)  1,283 (514, 622)
Top cells, leakage at TT (own)                        12,172, 15.9 uW   11,857, 13.3 uW
Tile cells, leakage at TT                             13,915, 16.9 uW   14,007, 18.0 uW
Tile setup WNS at SS after routing (flow)             no wires read     +42.5 ps
====================================================  ================  ================

The tile grew by 92 cells, since its post-route repair now sees the wires. The remaining 514
buffers ahead of ``u_unwrap`` come from the top's repair before routing: with five setup misses
at global route it sized 2,000 cells (1,395 of them to a faster threshold), which shortened
hold paths that then needed buffers again. That was left as it is.
