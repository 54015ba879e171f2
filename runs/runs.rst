Runs
====

One row a run that decided something. Slacks are in ps at SS with OCV and uncertainty. Up to
placement the clocks are ideal and hold is at SS. From the clock tree on, hold is the worst over
the corners (FF where marked). Overflow is the global route's, and DRC counts the router's
violations after detailed routing.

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
====  =============  ==========  ==================  ========  =======  ========  ========  =====  ===========

Records: ``r01_first_synthesis.rst``, ``r02_tile_placement.rst``, ``r03_top_placement.rst``, ``r04_tile_route.rst``,
``r05_top_route.rst``, ``r06_own_checks.rst``,
``r07_flat_margin.rst``.
