Runs
====

One row a run that decided something. Slacks are in ps at SS with OCV and uncertainty. Up to
placement the clocks are ideal and hold is at SS. From the clock tree on, hold is the worst over
the corners (FF where marked). Overflow is the global route's, and DRC counts the router's
violations after detailed routing. From R08 on, overflow is the count of tracks that the last
round of global routing leaves over, tile / top; the detailed router clears them. R04 to R07
give 0, although the logs of the same flow (rebuilt at commit 301b452) show 2 and 6 tracks.

====  =============  ==========  ==================  ========  =======  ========  ========  =====  ===========
Run   Level          Commit      Stage reached       WNS       TNS      Hold      Overflow  DRC    Cell area
====  =============  ==========  ==================  ========  =======  ========  ========  =====  ===========
R01   both           e3b3c58     synthesis           \-        \-       \-        \-        \-     1,670 um² tile, 1,095 um² top
R02   bps_tile       b32e836     global placement    -8.7      -8.7     +15.0     \-        \-     58.8 % of rows
R03   sagitta_bps    cf9d389     placement           +34.8     0        +15.0     \-        \-     9,520 cells
R04   bps_tile       510882c     routed, sign-off    +22.0     0        +6.6 FF   0         0      1,979 um², 13,793 cells
R05   sagitta_bps    510882c     routed, sign-off    +119.2    0        +10.8 FF  0         0      1,490 um², 12,098 cells
R06   both           bccfa6e     routed, flat        -3.3      -11.3    +6.1 FF   \-        \-     13,798 cells tile, 11,884 top
R07   both           2a07ee5     sign-off, flat      +1.9      0        +7.7 FF   0         0      13,915 cells tile, 12,172 top
R08   both           a5797e0     routed, flat        +16.0     0        +9.2 FF   2 / 5     \-     14,007 cells tile, 11,857 top
R09   both           3fc0bf0     routed, flat        +31.3     0        +2.0 FF   2 / 2     \-     corridor tree, 2,767 hold buffers
R10   both           3fc0bf0     routed, flat        +31.1     0        +0.9 FF   2 / 6     \-     tree with wide trunk, tile estimated
R11   both           27fa0cb     routed, flat        +18.9     0        +8.7 FF   1 / 1     \-     tile setup margin 25 ps
R12   both           27fa0cb     recovered, flat     -22.2     -76.3    +8.1 FF   2 / 1     \-     recovery at 45 ps, tile estimated
R13   both           26456c3     sign-off, flat      +6.1      0        +9.1 FF   1 / 5     0      14,372 cells tile, 11,236 top
R14   both           ad6cc34     sign-off, flat      +55.1     0        +13.3 FF  1 / 1     0      14,343 cells tile, 11,439 top
R15   both           72a8df1     release, sign-off   +55.1     0        +13.3 FF  1 / 1     0      14,343 cells tile, 11,439 top
R16   top            72a8df1     routed, flat        \-        \-       \-        \-        \-     trial trees, no sign-off
R17   both           8bb85cb     sign-off, flat      +15.1     0        +8.1 FF   \-        0      13,970 cells tile, 10,827 top
R18   both           58f66fa     sign-off, flat      +15.1     0        +8.1 FF   \-        0      13,970 cells tile, 10,827 top
R19   top            \-          routed              \-        \-       \-        \-        \-     trial trunks at the rules' width, no sign-off
R20   both           f203b0a     sign-off, flat      +15.2     0        +8.0 FF   \-        0      13,991 cells tile, 11,149 top
R21   both           5e5f953     release, sign-off   +15.2     0        +8.0 FF   \-        0      13,991 cells tile, 11,149 top
R22   both           60ee24f     sign-off, flat      +15.3     0        +8.1 FF   \-        0      13,442 cells tile, 11,095 top; top failed min_period
R23   both           6b8700a     sign-off, flat      +20.1     0        +8.2 FF   \-        0      13,442 cells tile, 11,266 top
R24   both           4cf62ef     release, sign-off   +20.1     0        +8.2 FF   \-        0      13,442 cells tile, 11,266 top
R25   ECO 1 top      14cdb8a     release, sign-off   +20.1     0        +8.2 FF   \-        0      11,633 cells top (+447, -80); ECO trials on R24's build
R26   both           52a8837     release, sign-off   +20.0     0        +10.8 FF  \-        0      13,628 cells tile, 10,989 top; spares, 293 top hold buffers
R27   ECO 2 top      e4bcbe9     release, sign-off   +20.0     0        +10.8 FF  \-        0      10,989 cells top (0 changed), 2 nets rerouted; masks M2 to M4, V2, V3
R28   both           9f7c825     release, sign-off   +10.0     0        +10.0 FF  \-        0      13,488 cells tile, 10,990 top; 168 / 180 hold buffers, 10 ps reserve
R29   both           4ea7eb9     release, sign-off   +10.0     0        +8.8 FF   \-        0      13,415 cells tile, 10,930 top; SLVT clock trees, 77 / 176 hold buffers
R30   both           e421cb0     release, sign-off   +10.0     0        +8.8 FF   \-        0      13,415 cells tile, 10,930 top; R29's layout, benches at the minimum resets
R31   both, 1.2 GHz  29de593     placement           -33.3     -3,147   +15.9     \-        \-     1.2 GHz grade: 12,548 cells tile synthesized (1,736 um²), 977 tile cells on missing paths
R32   both, 1.2 GHz  29de593     routed, sign-off    +10.0     0        +7.4 FF   1 / 2     0      14,331 cells tile, 11,157 top; release 1.8's flow, sign-off PASS, own checks but FF insertion
R33   both grades    95c66a5     release, sign-off   +10.0     0        +7.4 FF   \-        0      1.2 GHz: 14,331 cells tile, 11,157 top; 1.06 GHz: R30's layout byte for byte (+10.0, +8.8 FF)
R34   both grades    7a784ff     sign-off            +11.2     0        +15.1 FF  \-        0      ring node repairs, tops rebuilt (tops' sign-off slacks, no own checks); 1.06 GHz top: rst_n port buffer, both tops' record fail
R35   both grades    ff04c19     release, sign-off   +10.0     0        +2.3 FF   \-        0      release 2.1: tops 10,980 / 11,204 cells; tiles release 2.0's byte for byte
====  =============  ==========  ==================  ========  =======  ========  ========  =====  ===========

Records: ``r01_first_synthesis.rst``, ``r02_tile_placement.rst``, ``r03_top_placement.rst``, ``r04_tile_route.rst``,
``r05_top_route.rst``, ``r06_own_checks.rst``,
``r07_flat_margin.rst``, ``r08_extracted_views.rst``, ``r09_clock_trunk.rst`` (R09 and R10),
``r11_margins.rst`` (R11, R12 and R14's flat timer), ``r13_release_candidates.rst`` (R13 and R14), ``r15_release.rst``, ``r16_clock_trials.rst``,
``r17_spine_tree.rst`` (R17 and R18),
``r19_repeated_trunk.rst`` (R19 and R20), ``r21_release.rst``, ``r22_hold_budget.rst`` (R22 to R24),
``r25_eco1.rst`` (R25 and the ECO trials before it), with ``r25_signoff.txt``, ``r26_base2.rst`` (R26 and
the base 2 trials before it), with ``r26_signoff.txt``, ``r27_eco2.rst`` (R27 and the ECO 2 trials
before it), with ``r27_signoff.txt``, ``r28_base3.rst`` (R28 and the base 3 trials before it), with
``r28_signoff.txt``, ``r29_base4.rst`` (R29 and the base 4 trials before it), with
``r29_signoff.txt``, ``r30_release18.rst`` (R30), with ``r30_signoff.txt``,
``r31_grade1200_measure.rst`` (R31), ``r32_grade1200_first.rst`` (R32), ``r33_release20.rst``
(R33), with ``r33_signoff.txt`` and ``r33_signoff_1200.txt``, ``r35_release21.rst`` (R34 and R35), with
``r35_signoff.txt`` and ``r35_signoff_1200.txt``.
