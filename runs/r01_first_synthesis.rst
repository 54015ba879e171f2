R01: first synthesis and the choice of PHASES
=============================================

Run: ``make synth top-synth`` at commit e3b3c58 (RTL) with the flow of commit b32e836, slow
corner, RVT and LVT, register names kept. Both levels are the full design at PHASES = 16.

================================  ===========  ==========  ===========
Level                             Cells        Registers   Area (um²)
================================  ===========  ==========  ===========
``bps_tile``                      11,890       1,998       1,670.0
``sagitta_bps`` own logic         8,411        1,329       1,095.4
16 tiles and the top              198,651      33,297      27,815
================================  ===========  ==========  ===========

The plan's trial estimate was 26,000 cells a tile and 14,000 of the top's own, made before any
synthesis. The tile came out at less than half of that. We have not broken the difference down
by unit.

PHASES may be set from 12 to 16 so that PHASES tiles and the top come nearest to 430,000 cells.
Every allowed value falls short (12 gives 151,000, 14 gives 175,000, 16 gives 199,000), so
PHASES stays at 16, the value nearest the target. No logic is added to reach a size. The
latency stays at PHASES + 12 = 28 cycles and the phase spacing at 5.625 degrees.

The cell count after scan, clock trees and repair will be higher. The sign-off's planned sizes
(52,000 cells a tile, 28,000 at the top) bound the synthesized netlists at 1.5 times that, and
both levels are well inside.
