R13 and R14: release candidates with leakage recovery
=======================================================

Run: ``make signoff`` at commit 7033b4e with the tile closed with a modeled clock edge (the first
R13, in a build that was not kept), then at commit 26456c3 (R13), and ``make top-gds views`` with
the sign-off of both levels run with ``--record`` at commit ad6cc34 (R14).

The first whole sign-off after the recovery stage failed the tile's ``sdc`` check on ``clk``::

   FAIL  sdc          18 of 20 items passed
         fail driver/func: clk: no set_driving_cell for both edges, min and max

The port limits give every port a BUFx2 driver, clocks too, and a named entry may only tighten
it, so the transitions measured at the tile pins could not stand in for it. With the driver
back (R13), both levels passed but the top's ``record`` check, since its figures had moved from
R07's. Flat timing then read a mean insertion delay of 498.5 ps at SS: the BUFx2 gave the tile's
BUFx16f root a 75 ps edge at SS, and the tile's own tree grew to 177 ps inside the block. A BUFx6f
root (R14) takes a sharp edge from the same driver.

=============================================  ===============  ===============
Figure                                         R13              R14
=============================================  ===============  ===============
Tile setup / hold WNS (sign-off, SS / FF)      +8.9 / +12.2 ps  +18.5 / +8.0 ps
Top setup / hold WNS (sign-off, SS / FF)       +52.3 / +11.1    +59.2 / +15.2 ps
Tile clock latency (sign-off, SS)              173.7 ps         160.4 ps
Mean insertion, flat, SS / FF                  498.5 / 296.3    399.5 / 232.8 ps
Skew, flat, SS / FF                            58.1 / 36.0      29.9 / 27.4 ps
Flat setup at SS                               +6.1 ps          +55.1 ps
Flat hold at SS / FF                           +33.4 / +9.1     +27.6 / +13.3
Flat timer                                     layout tool      OpenSTA
IR drop, tile / top                            0.32 / 1.27 %    0.28 / 1.28 %
=============================================  ===============  ===============

R14 is the first run whose flat timing ran in OpenSTA (``r11_margins.rst``). Both levels gave
SIGNOFF PASS in R14, and ``runs/signoff.csv`` holds its figures. The mean insertion delay is
still over the budget. The release run (R15) repeats R14 from a clean checkout.
