Runs
====

One row a run that decided something. Slacks are in ps at SS with OCV and uncertainty, before
any clock tree (ideal clocks), so hold is at SS only. Overflow and DRC need routing, which has
not been run yet.

====  =============  ==========  ==================  ========  =======  ========  ========  =====  ===========
Run   Level          Commit      Stage reached       WNS       TNS      Hold      Overflow  DRC    Cell area
====  =============  ==========  ==================  ========  =======  ========  ========  =====  ===========
R01   both           e3b3c58     synthesis           \-        \-       \-        \-        \-     1,670 um² tile, 1,095 um² top
R02   bps_tile       b32e836     global placement    -8.7      -8.7     +15.0     \-        \-     58.8 % of rows
R03   sagitta_bps    cf9d389     placement           +34.8     0        +15.0     \-        \-     9,520 cells
====  =============  ==========  ==================  ========  =======  ========  ========  =====  ===========

Records: ``r01_first_synthesis.rst``, ``r02_tile_placement.rst``, ``r03_top_placement.rst``.
