R15: release 1.0
================

Run: ``make signoff`` of commit 72a8df1 from a clean checkout, which built both levels through
leakage recovery to GDS and the hand-off views, ran the sign-off of the tile and then the top,
and ran the project's own checks. It took 36 minutes with four threads for the layout and
twelve jobs for the sign-off. Every figure matched R14's, which had been recorded into
``runs/signoff.csv``. Lines from the reports are in ``r15_signoff.txt``.

Both levels gave SIGNOFF PASS (``bps_tile`` 28 checks, ``sagitta_bps`` 30 with ``record`` and
``levels``). Every own check passed but the mean insertion delay, which stays in
``signoff/pending``. ``signoff run --release`` was then run on both levels of the same build::

   SIGNOFF PASS bps_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sagitta_bps: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release bars pass because the open item is one of the project's own checks, under a key
without a colon, which the sign-off does not judge. The design is still not signed off.

=============================================  ===============  ===============
Sign-off figure                                bps_tile         sagitta_bps
=============================================  ===============  ===============
Setup WNS at SS, func                          +18.5 ps         +59.2 ps
Hold WNS, worst corner (FF)                    +8.0 ps          +15.2 ps
Clock latency (mean), skew                     160.4, 12.6 ps   384.8, 11.4 ps
Static IR drop (limit)                         0.28 % (0.5 %)   1.28 % (1.5 %)
Placed cells, routed utilization               14,343, 62.9 %   11,439, 76.3 %
Die area (goal)                                3,569.4 (3,570)  78,594.6 (78,600) um²
Mutants, all / control                         100 / 100 %      100 / 95 %
=============================================  ===============  ===============

Flat timing in OpenSTA over all 33,072 main-clock registers: setup +55.1 ps at SS (worst hop
+251.7 ps), hold +27.6 / +13.3 ps at SS / FF (worst hop +61.3 ps at FF), skew 29.9 / 27.4 ps,
mean insertion 399.5 / 232.8 ps against 350 / 200 ps.

Recovery and leakage at TT, 25 C:

=====================  ========================  ========================  =========  =========
Level                  RVT / LVT / SLVT before   RVT / LVT / SLVT after    Before     After
=====================  ========================  ========================  =========  =========
``bps_tile``           50.7 / 31.2 / 18.2 %      69.5 / 25.2 / 5.3 %       24.51 uW   12.81 uW
top's own cells        70.6 / 19.1 / 10.2 %      90.9 / 8.9 / 0.2 %        11.85 uW   2.43 uW
whole block            51.6 / 30.6 / 17.8 %      70.5 / 24.4 / 5.1 %       404.0 uW   207.3 uW
=====================  ========================  ========================  =========  =========

Recovery swapped 3,536 tile cells and 2,943 of the top's. Clock insertion did not move (163.60 ps
in the tile and 367.59 ps at the top at SS, before and after), and no slew, load or fanout fault
appeared. The hops between tiles, the paths into ``u_unwrap``
and out of ``u_input`` kept their slack: the flat timing after recovery reads every hop at
+251.7 ps or more of setup at SS.

The top's hold buffers against R07:

=============================================  ===============  ===============
Figure                                         R07              R15
=============================================  ===============  ===============
Hold buffers at the top                        1,665            1,058
Ahead of u_unwrap (D) / u_input (D)            847 / 608        39 / 756
Top hold WNS at FF (sign-off)                  +10.5 ps         +15.2 ps
Top placed cells                               12,172           11,439
Top's own leakage at TT, routed                15.9 uW          11.85 uW
=============================================  ===============  ===============

The buffers ahead of ``u_unwrap`` went with the tile views' missing wires (R08). Those ahead of
``u_input`` grew with the top's hold margin (16 ps since R09): they buy the 0 ps hold budget of
``in_data`` against a clock tree of 250 to 300 ps with no path shared with the reference
register, and stay.

Not run or not checked: the sign-off's DRC covered 36 of 44 windows of the tile and 166 of 828
of the top; ASAP7's LVS traced metal and vias only. The margins of 45 and 55 ps were not lowered
after the flat timer was changed (``r11_margins.rst``).
