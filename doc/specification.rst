==========================
SAGITTA-BPS specification
==========================

The design
==========

SAGITTA-BPS is the soft-output blind phase-search demapper of a 400ZR-class coherent DSP. It
receives eight equalized 16-QAM symbols per cycle of the main clock (``clk``, 943 ps), with
I and Q as signed 7-bit samples and the constellation levels at ±16 and ±48. For every symbol
it finds which of PHASES test phases (16, spread over a quarter turn) fits best over a window
of 32 symbols, removes the quarter-turn ambiguity by counting cycle slips, and delivers four
6-bit max-log LLRs. A byte-wide configuration ring on its own clock (``ring_clk``, 8 ns) sets
the LLR weights and the unwrapper, and reads back two status counters.

The block is built on ASAP7 as a row of PHASES identical hardened tiles (``bps_tile``), one per
test phase, and a top level (``sagitta_bps``) that owns the two ends of the row:

::

     west strip                       row of tiles                              east block
   +-----------+   +--------+   +--------+         +--------+   +--------------------------+
   | input     |-->| tile 0 |-->| tile 1 |-->...-->| tile   |-->| unwrapper -> LLR unit -->|--> out_llr
   | stage     |   | k = 0  |   | k = 1  |         | P - 1  |   |        ^                 |
   +-----------+   +--------+   +--------+         +--------+   | active configuration     |
     ^ in_data     samples, reset wave and chain go east         | ring node <--> ring      |
                   one register per tile                         +--------------------------+

Each tile rotates the eight symbols of a block by its own test phase, slices them, forms the
squared distances, sums them over the window, and compares its metric per symbol with the best
and second-best metric coming from the west. The winner's metric, phase index and rotated
symbol travel east with the second-best metric, beside the samples, which every tile
registers once for its eastern neighbour. At the east end the unwrapper turns the eight best
phase indices of each block into quadrant counts, and the LLR unit turns the winning symbol
back by its count and weights its LLRs by how clearly the best phase won.

Ports and register-level behaviour are given in *SAGITTA-BPS interface*. The reference model
``model/bps_model.py`` follows this document bit for bit.

Pipeline and latency
====================

Every stage runs in every cycle and the valid bit travels with its data, so nothing stalls and
the latency is fixed. It is counted from the cycle in which a block is on ``in_data`` with
``in_valid`` (cycle 0) to the cycle in which its LLRs are on ``out_llr`` with ``out_valid``.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Register holding block b
     - Cycle
     - At PHASES = 16
   * - Input stage register
     - 1
     - 1
   * - Tile k input (feed) register, drives ``feed_*_out``
     - k + 2
     - 2 .. 17
   * - Tile k rotate stage 1, stage 2
     - k + 3, k + 4
     -
   * - Tile k distance register
     - k + 5
     -
   * - Tile k look-ahead, two stages
     - k + 6, k + 7
     -
   * - Tile k window stage 1, stage 2 (eight metrics)
     - k + 8, k + 9
     -
   * - Tile k select register, drives ``best_*_out``
     - k + 10
     - 10 .. 25
   * - Unwrapper register
     - PHASES + 10
     - 26
   * - LLR stage 1
     - PHASES + 11
     - 27
   * - Output register (``out_valid``, ``out_llr``)
     - PHASES + 12
     - 28

The latency is PHASES + 12, which is 28 at PHASES = 16 against a limit of 31. The three spare
cycles are kept for timing fixes and are spent only with a run record that shows the need.

Inside a tile, the look-ahead waits for the two blocks after b, so that in the cycle after the
look-ahead the five-block distance store holds the distances of blocks b + 2 down to b - 2.
The rotated symbols of block b are delayed inside the tile so that they reach the select stage
together with the block's metrics. Tile k's select stage combines its own window stage 2
register with tile k-1's select register, which hold the same block in the same cycle. No
other register sits on a hop between tiles, because each one would add a cycle per tile.

Between valid blocks every output holds. ``out_llr`` keeps the LLRs of the last valid block,
a tile's ``feed_data_out`` keeps its last valid block, and its chain outputs keep the last
valid result. All of them are 0 after a reset until the first valid block arrives.

The tile
========

Phase table
-----------

Tile k tests the phase θk = (k - PHASES/2)·(π/2)/PHASES, so the phases run from -45 degrees in
steps of 90/PHASES degrees. Its coefficients are C = floor(128·cos θk + 0.5) and
S = floor(128·sin θk + 0.5), signed 9-bit. The strap ``phase_index`` is registered, and C and
S are looked up from the registered index and registered again, so the multipliers see only
flops. The RTL holds the three tables below as constants selected by PHASES. A strap value of
PHASES or more selects C = 128, S = 0.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - PHASES
     - (C, S) for k = 0, 1, ...
   * - 16
     - (91,-91) (99,-81) (106,-71) (113,-60) (118,-49) (122,-37) (126,-25) (127,-13) (128,0)
       (127,13) (126,25) (122,37) (118,49) (113,60) (106,71) (99,81)
   * - 14
     - (91,-91) (100,-80) (108,-68) (115,-56) (121,-42) (125,-28) (127,-14) (128,0) (127,14)
       (125,28) (121,42) (115,56) (108,68) (100,80)
   * - 12
     - (91,-91) (102,-78) (111,-64) (118,-49) (124,-33) (127,-17) (128,0) (127,17) (124,33)
       (118,49) (111,64) (102,78)

PHASES must be even. Nothing in the RTL may assume 16 except through PHASES.

Rotation
--------

The tile turns each symbol by -θk:

- I' = sat7((I·C + Q·S + 64) >> 7)
- Q' = sat7((Q·C - I·S + 64) >> 7)

The two products of each output are added exactly, and the exact sum is rounded half up once
(add 64, then an arithmetic shift right by 7, which floors). It is then saturated to
[-64, 63]. Each product is not rounded on its own, since that would add a second rounding
error. Rotation takes two pipeline stages.

For example, tile 0 (C = 91, S = -91) turns (63, 63) into (0, 63), since Q·C - I·S = 11466
and (11466 + 64) >> 7 = 90 saturates to 63. Tile PHASES/2 (C = 128, S = 0) passes every
sample unchanged.

Slicer and distance
-------------------

Each axis value x of the rotated symbol is sliced to the nearest level:

=================  =======
x                  level
=================  =======
32 .. 63           48
0 .. 31            16
-32 .. -1          -16
-64 .. -33         -48
=================  =======

With e = x - level on each axis (the magnitude of e is at most 16), the distance is d = eI² + eQ², exact, 0 to 512 in
10 bits. The boundary values 0 and ±32 go to the upper level. They lie exactly halfway, so
either choice gives the same distance. A symbol at (0, 0), (-64, -64) or (32, -32) has the
largest distance, 512.

Window
------

Slots are numbered n = 8·b + s for block b and lane s, and every cycle is a block of eight
slots, valid or not. The window metric of slot n is

  M(n) = d(n - 16) + ... + d(n + 15)   (32 slots, 0 to 16384, 15 bits)

where the slots of an invalid block, and every slot before the first block after a reset,
have d = 0. In block terms, the metric of lane s of block b is the sum of block b-2 lanes
s..7, all of blocks b-1, b and b+1, and block b+2 lanes 0..s-1.

For example, lane 3 of block 10 is slot 83, and its window runs from slot 67 to slot 98: lanes
3 to 7 of block 8 (5 slots), all of blocks 9, 10 and 11 (24 slots), and lanes 0 to 2 of block
12 (3 slots). Lane 0 of a block uses the full blocks b-2 to b+1, and lane 7 uses lane 7 of
block b-2 and lanes 0 to 6 of block b+2.

The tile keeps five blocks of distances in flops and forms the eight sums from block sums and
prefix sums within a block, in two register stages. The largest metric, 16384, is reached when
every distance of five blocks in a row is 512.

Select and tie rule
-------------------

Per lane, with the tile's own metric M, its own phase index k and its own rotated symbol, and
the chain from the west (best_in, second_in, phase_in, symbol_in):

- if M < best_in: best = M, phase = k, symbol = own; second = best_in
- otherwise: best, phase and symbol are passed on; second = min(second_in, M)

Only a strictly smaller metric wins, so among equal metrics the lowest phase index wins. For
example, if every tile's metric is 16384, tile 0 wins and both metrics leaving the last tile
are 16384. ``best_valid_out`` is the tile's own pipeline valid for the block, because the
chain carries no valid of its own.

The top ties tile 0's chain inputs to 32767 (15'h7fff) for both metrics, phase 0 and symbol 0.
No window reaches this value, so tile 0 always takes the best and passes 32767 on as the
second, and tile 1 replaces that with a real metric. A tie-off of 16384 would not do, because
a window can reach it and tile 0 would then lose the comparison to a value that no tile
produced.

The top
=======

Input stage
-----------

The input stage sits in the west strip. ``bps_reset_sync`` turns ``rst_n`` into the west
reset ``rst``. The input register captures ``in_valid`` and ``in_data`` in every cycle, and
captures an invalid block while ``rst`` is high. The data flops are enabled by ``in_valid``
(and by ``rst``), so they hold between valid blocks. The stage registers ``rst`` once and drives
tile 0's ``rst_in`` with it. This is the first register of the reset wave, which then runs east
beside the samples with one register per tile.

Unwrapper
---------

The unwrapper is one register stage. For a valid block it takes the best phase index idx[s]
of each lane and compares each with the one before it in time:

- prev[0] = ref_idx if ref_valid, else idx[0]; prev[s] = idx[s-1] for s = 1..7
- delta[s] = idx[s] - prev[s], signed
- u[s] = -1 if delta[s] > PHASES/2, +1 if delta[s] < -PHASES/2, else 0
- q[s] = (carry + u[0] + ... + u[s]) mod 4

A step of exactly ±PHASES/2 counts nothing. The reference ``ref_idx`` is the index of lane 7
of the last valid block, however long ago, and ``ref_valid`` is cleared by reset, so the first
valid symbol after a reset only sets the reference. On a valid block the stage loads
carry = q[7], ref_idx = idx[7] and ref_valid = 1. Invalid blocks leave all three unchanged.
Their enable includes the reset, so a reset clears them even behind a clock gate.

The eight counts and the carry must settle within one cycle, so the steps are formed in
parallel and summed by a prefix network, with no serial chain through the lanes. The stage
registers q[s] with the chain data (best symbol, best and second metric) and the valid.

When the unwrapper is disabled by the active configuration, every q is 0, so carry becomes 0
with the next valid block. The steps u are still formed and the reference is still tracked, so
enabling it again counts no false step.

The slip count is a 16-bit count of the valid blocks in which any u[s] is not 0, held at 0xFFFF.
It counts whether the unwrapper is enabled or not, so software can read the raw step rate before
it enables correction. Only q and the carry follow the enable. For example, take the unwrapper
disabled, ref_valid = 1 and ref_idx = 14, and a valid block whose best indices are 15, 0, 0, 0,
0, 0, 0, 0. Lane 0 has delta = 1 and u[0] = 0. Lane 1 has delta = 0 - 15 = -15, below -8, so
u[1] = +1. The other lanes have delta = 0. Every q[s] is 0, the carry stays 0, ref_idx becomes 0,
and the slip count goes up by one.

Releases 1.0 to 1.4 counted steps only while the unwrapper was enabled. Release 1.5 brought the
rule in as ECO 2, and from base 3 (release 1.6) on it is in the RTL (see *Engineering changes*).

Direction of the count
~~~~~~~~~~~~~~~~~~~~~~

The tiles derotate, so tile k wins when the carrier phase φ is closest to θk (modulo a quarter
turn). As φ drifts up through +45 degrees, the winner moves from tile PHASES-1 (θ near +45)
to tile 0 (θ = -45 degrees). The index steps from PHASES-1 to 0, so delta = -(PHASES-1), u = +1
and the count goes up by one. Tile 0 turns the received symbol by +45 degrees, so its winner is
the sent symbol turned by +90 degrees. The LLR unit must therefore turn the winner back by
-90 degrees for every count, which for count 1 takes (I, Q) to (Q, -I).

For example, a symbol sent as (+48, +16) with the carrier at about +50 degrees is won by tile 0
as about (-16, +48). With count 1 the LLR unit turns it to (+48, +16) and gives the sent bits
0 1 0 0. The model-generated case ``phase_ramp`` runs the carrier through all four quadrants
and back across one boundary, and its LLR signs match the sent bits.

LLR unit
--------

The LLR unit is two register stages, and its second stage is the output register.

Stage 1 turns each winning symbol back by its count q (a turn by -q·90 degrees). Negation
saturates, so -(-64) = 63.

=====  ============
q      (I'', Q'')
=====  ============
0      (I, Q)
1      (Q, -I)
2      (-I, -Q)
3      (-Q, I)
=====  ============

It then forms the raw max-log LLRs of x = I'' and y = Q'':

- L0(x) = x for -32 ≤ x ≤ 32, 2x - 32 for x > 32, 2x + 32 for x < -32 (range -96 to 94)
- L1(x) = 32 - abs(x) (range -32 to 32)
- b0 = L0(I''), b1 = L1(I''), b2 = L0(Q''), b3 = L1(Q'')

A positive LLR means that the bit is more likely 0. The Gray map on each axis is:

=======  ==========
Level    (b0, b1)
=======  ==========
+48      (0, 1)
+16      (0, 0)
-16      (1, 0)
-48      (1, 1)
=======  ==========

The same stage forms the gap between the second-best and the best metric, gap = second - best
(never negative), its bucket = min(15, gap >> shift) and the weight w = weight[bucket], 4 bits.
It registers the four raw LLRs and w of each lane, and the valid.

Stage 2 scales and rounds half up once, then clamps the sign LLRs (b0 and b2) symmetrically:

  llr = clamp((raw · w + 8) >> 4, -31, 31)

The FEC decoder reads each LLR as a sign and a 5-bit magnitude, so it has no code for -32. The
magnitude LLRs (b1 and b3) lie in [-30, 30] after scaling and never clamp. So weight 16 would be
unity, and the largest weight, 15, scales by 15/16. The saturation count is a 16-bit saturating
count of the valid blocks in which any of the 32 LLRs was clamped, held at 65535. A block whose
only clamp is a rounded -32 counts. For example:

=======  ====  ===============  ======  ===============  ========================
raw      w     (raw · w + 8)    >> 4    llr, counted     up to release 1.2
=======  ====  ===============  ======  ===============  ========================
-64      8     -504             -32     -31, yes         -32, not counted
-62      8     -488             -31     -31, no          -31, not counted
-96      15    -1432            -90     -31, yes         -32, counted
94       15    1418             88      31, yes          31, counted
=======  ====  ===============  ======  ===============  ========================

A raw sign LLR of -64 comes from a derotated axis value (I'' or Q'') of exactly -48
(L0(-48) = 2 · (-48) + 32). Releases 1.0 to 1.2 clamped the sign LLRs to [-32, 31] and did not
count a rounded -32. Release 1.3 made the change as ECO 1 (see engineering changes), and base 2
has it in the RTL.

The default weight table rises with the gap, because a clear winner is more likely the right
phase:

=======  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
bucket   0   1   2   3   4   5   6   7   8   9   10  11  12  13  14  15
weight   2   4   6   7   8   9   10  11  12  12  13  13  14  14  15  15
=======  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

With the default gap shift of 6, one bucket is 64 units of metric, about two symbols' worth
of a slicing error of 4 on both axes, and the top bucket starts at a gap of 960.

Only the LLR unit's clamps are counted. No pin carries saturations of the tiles' rotations
east, so they are not in the status.

Active configuration
--------------------

The active configuration lives in the main domain and is reset to its defaults by the east
reset:

=================  =================================  =========
Field              Used by                            Default
=================  =================================  =========
weight table       LLR stage 1                        above
gap shift (4 bit)  LLR stage 1                        6
unwrapper enable   unwrapper                          1
=================  =================================  =========

It changes only when a commit is loaded from the ring, and then all fields change at one clk
edge. Each unit uses the configuration that is active in the cycle before a block enters its
register, so every block sees one configuration in each unit. Because the unwrapper is one
stage ahead of LLR stage 1, the block that enters the unwrapper register at the loading edge
was unwrapped with the old enable and is weighted with the new gap shift and table. In the model, a load from cycle L means that the
unwrapper uses the new enable for blocks on ``in_data`` in cycle L - PHASES - 9 or later, and
LLR stage 1 uses the new table for blocks from cycle L - PHASES - 10 on.

Clock gating
============

Clock gates are ``bps_clock_gate`` wrappers around the kit's ICG, with ``scan_en`` on the test
enable. We gate only registers whose contents are dead while their valid is low:

- the input register, rotate stages, distance register and select register of every tile,
  and the input stage register, each enabled by its stage valid,
- the unwrapper's data, both LLR stages and the output register, each by its stage valid,
- the five-block distance store and the window registers, enabled while any block in them,
  or entering them, is valid. An invalid block enters the store as zero distance.

Every gate's enable includes the domain's synchronous reset (enable = valid | rst), so every
gated register still sees its reset. The same holds for the registers kept across invalid
blocks: the unwrapper's carry and reference, and the active configuration. Valid bits and the
reset wave are never gated.

Gating the distance store by the stage valid alone would be wrong. An invalid block would not
enter the store, and the blocks around a gap would be scored over shifted windows that miss
its zero distances.

Resets
======

There are two resets, both active low and asynchronous at the ports. ``bps_reset_sync`` turns
each into a synchronous active-high reset of its own domain. No flop has an asynchronous
reset. The commit transfer register, the status hold register, the flops of every synchronizer
(``bps_sync``, ``bps_sync_fall`` and ``bps_reset_sync``), the ring node's two delayed copies of
its reset (``rst_previous``, ``rst_older``) and the registers of the reset wave itself have no
reset. Neither have the tile's strap register and its C and S registers, which reload
in every cycle from the straps: a reset value would still stand in C and S when the first block
after a reset reaches the rotator. Every other register has a reset. The ring node's
``ring_reset_cut`` is cleared whenever the ring reset is low and is loaded only while it is high
(see *Handshakes and resets*).

Main reset and the reset wave
-----------------------------

The west reset leaves the input stage as a wave, one register per tile beside the samples, so
tile k enters and leaves reset one cycle after tile k-1. The east units (unwrapper, LLR unit
and the main side of the configuration) take the last tile's ``rst_out`` through one more
register, the east reset. So the main domain enters and leaves reset in data order, and the
east end follows the west register by PHASES + 1 cycles.

A main reset alone resets the whole main domain, including the active configuration (back to
the defaults), both counters and ``main_cut``. It keeps the ring's shadow, the snapshot
registers and the ring state. How a handshake in progress is cut and flagged is described
under *Handshakes and resets* below.

Blocks in flight are dropped where the wave overtakes them. If ``rst_n`` is low in cycle y
(sampled at the edge that ends cycle y, and high before), the last block whose LLRs come out
is the one on ``in_data`` in cycle y - 8. Its LLRs are on ``out_llr`` in cycle y + PHASES + 4,
and from cycle y + PHASES + 5 on, ``out_valid`` and ``out_llr`` are 0.

First block after a main reset
------------------------------

Take ``rst_n`` rising cleanly just after clk edge 0. Edges 1 and 2 fill the synchronizer, and
``rst`` is low after edge 2. The input register takes a block at edge 3, but tile 0 gets the
reset through two registers (the input stage's and its own), so it is still in reset in that
cycle and drops the block. The first block that is accepted, and whose LLRs come out, is
therefore the one on ``in_data`` in the fourth cycle after ``rst_n`` rises (cycle 3, captured
at edge 4). Its LLRs come out PHASES + 12 cycles later. If ``rst_n`` rises close to an edge,
everything moves one cycle later. Blocks before it are ignored.

Ring reset
----------

A ring reset alone returns the ring logic and the shadow to the defaults, clears the snapshot
registers and the sticky flags, and keeps the active configuration. After a ring reset a node
neither forwards nor executes anything (``ring_out_valid`` is 0) until it has seen
``ring_in_valid`` low for one cycle while out of reset, so a frame in progress at the release
is dropped. With ``ring_rst_n`` rising cleanly just after ring_clk edge 0, the reset is low
after edge 2, edge 3 samples ``ring_in_valid``, and the first frame accepted is one whose first
byte is on ``ring_in_data`` in the fourth ring_clk cycle (captured at edge 4), provided
``ring_in_valid`` was low in the cycle before. Otherwise it is the first frame that starts
after a low cycle. A ring reset therefore costs at most the frame it interrupts.

Handshakes and resets
---------------------

The reset state of each domain crosses to the other. The ring side takes ``rst_n`` from the pin
through ``bps_sync_fall``, a two-flop synchronizer whose first flop samples on the falling
ring_clk edge, and the east reset through ``bps_sync``. It sees the main domain in reset (flags
bit 2) from the rising ring_clk edge that follows the falling edge at which ``bps_sync_fall``
takes ``rst_n`` low, until ``bps_sync`` has taken the east reset low again. The main side takes
the ring reset and the ring node's ``ring_reset_cut`` through ``bps_sync``.

While the ring side sees the main domain in reset, it refuses COMMIT and SNAPSHOT with
REFUSED_RESET (status 0x03). Bit 2 is set before the east reset rises, so no COMMIT or SNAPSHOT
is accepted at a ring_clk edge at which the east reset is high. The east reset rises at the
(PHASES + 4)th clk edge after ``rst_n`` falls, which is at least PHASES + 3 clk periods after it.
The last ring_clk edge that can still accept comes at most one and a half ring_clk periods after
``rst_n`` falls, plus the delay from the pin to the falling-edge flop, which the constraints bound
to one clk period:

=====================  ==========================  ===========================  ========
``clk``, ``ring_clk``  East reset rises, earliest  Last accepting edge, latest  Margin
=====================  ==========================  ===========================  ========
943 ps, 8 ns           17.9 ns                     12.0 + 0.94 ns               5.0 ns
833 ps, 8 ns           15.8 ns                     12.0 + 0.83 ns               3.0 ns
10 ns, 10 ns           190 ns                      15 + 10 ns                   165 ns
=====================  ==========================  ===========================  ========

The early sample costs settling time. The falling-edge flop has half a ring_clk period
(4 ns less its clock-to-output and setup time) to resolve, against a full period in the other
synchronizers.

- A COMMIT or SNAPSHOT accepted before bit 2 was set goes on. The ring side cuts a handshake
  only when its synchronizer of the east reset shows the reset while the handshake is
  requesting or releasing. It then drops its request, sets that handshake's cut flag and waits
  in a drain state until the acknowledge is low. If the main side answers first, the handshake
  can also complete, and the main reset then returns the active configuration to the defaults.
  The main side holds its acknowledges at 0 during its reset, and the previous values of its
  synchronized requests reset to 1, so a request still high at the end of a main reset is not
  taken as new.
- A ring reset puts both ring-side handshakes in the drain state with the requests low. At the
  ring_clk edge at which the ring reset takes effect (the first edge with the node's internal
  reset high, normally the third after ``ring_rst_n`` falls), the node loads ``ring_reset_cut``
  with whether either handshake is busy (not idle, or its synchronized acknowledge still high),
  holds it for two ring_clk cycles and clears it. The two delayed copies of the reset,
  ``rst_previous`` and ``rst_older``, mark that edge and the end of the pulse. The main side sets
  ``main_cut`` on the synchronized ``ring_reset_cut``, unless it is in reset itself. It also sets
  ``main_cut`` when it sees the ring reset while its own synchronized request or its acknowledge
  is high. So a ring reset that takes effect while either handshake is busy sets ``main_cut``,
  which the next snapshot reports at 0x15. The main side drops its acknowledge when the request
  falls and still loads a commit whose request it has seen. A ring reset that takes effect after
  a snapshot has ended clears the snapshot registers with the rest of the ring state.

Minimum lengths
---------------

Both clocks must run during either reset. Outside a reset either clock may stop, and a
handshake in flight then waits for it, because both sides only follow levels of the other.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Low for at least
     - Why
   * - ``rst_n``
     - 40 clk cycles and 5 ring_clk cycles
     - Two clk cycles pass the synchronizer and the wave needs PHASES + 2 more to reach the
       east reset, so 40 cycles keep the whole main domain, input register to output
       register, in reset together for more than 20 cycles at PHASES = 16. The east reset
       must then be seen by the ring side: 5 ring_clk cycles give its two-flop synchronizer
       at least four samples and let a cut handshake drain before the main side leaves
       reset, so a request is never left high with nobody to answer it. At the nominal
       periods the ring_clk bound (40 ns, 43 clk cycles) is the longer.
   * - ``ring_rst_n``
     - 5 ring_clk cycles and 8 clk cycles
     - Two ring_clk cycles pass the synchronizer, and the request is low from the next edge.
       The main side needs two clk cycles to see the ring reset (to set ``main_cut``) and
       two to three more to drop its acknowledge, and the acknowledge needs up to three
       ring_clk cycles to cross back, so the drain has ended by the release. The clk bound
       is the longer one when clk is as slow as ring_clk (both 10 ns in scan shift).

Neither ``bps_sync_fall`` nor ``ring_reset_cut`` lengthens a minimum. ``ring_reset_cut`` needs
the ring reset high at two consecutive ring_clk edges, which 5 ring_clk cycles give. Flags bit 2
stays set without a gap through a main reset, because the ring side's synchronizer of the east
reset shows the east reset before ``bps_sync_fall`` can show ``rst_n`` high again. The first
happens at most PHASES + 4 clk periods, two wire delays of up to one clk period each (pin to
reset synchronizer, east reset to ring node) and two ring_clk periods after ``rst_n`` falls.
That is 36.7 ns at 943 ps, 34.3 ns at 833 ps and 240 ns with both clocks at 10 ns. The second
comes no earlier than the ``rst_n`` minimum plus half a ring_clk period, which is 44 ns with
``ring_clk`` at 8 ns and 405 ns with both clocks at 10 ns.

The ring side sees the main domain enter reset at most one and a half ring_clk cycles after
``rst_n`` falls, plus the delay from the pin (12.9 ns at 943 ps), and leave it PHASES + 4 clk
cycles plus up to three ring_clk cycles after ``rst_n`` rises. The controller should wait at
least 8 ring_clk cycles after ``rst_n`` rises, or poll flags bit 2, before it commits.

Configuration ring
==================

The ring is byte-wide and valid-qualified, with one register per node, so a frame passes each
demapper in one ring_clk cycle and the ring never stalls. Frames are five bytes (HOP, CMD,
ADDR, DATA, STATUS), addressed by hop count, and carry writes and reads of the shadow
registers, a commit, a status snapshot request and reads of the snapshot. The frame format,
commands, status byte, register map and the outcome of every case in which requests meet are
in *SAGITTA-BPS interface*.

The shadow holds the weight table, the gap shift and the unwrapper enable. A commit copies the
whole shadow into a ring-side transfer register in one ring_clk edge, so the shadow is writable
again at once. The transfer register crosses to the main domain by a four-phase request and
acknowledge through ``bps_sync``, one handshake for the commit and one for the snapshot:

- Ring side: idle, then request (req = 1) on accept, then release (req = 0) once the
  synchronized acknowledge is 1, then idle once it is 0. "Busy" is any state other than idle,
  or the synchronized acknowledge still at 1.
- Main side: on the rising edge of the synchronized request (outside reset), a commit loads
  the active configuration from the transfer register, once, and a snapshot loads the status
  hold register with ``main_cut``, the saturation count and the slip count and clears
  ``main_cut``. Either then raises its acknowledge, which falls when the synchronized request
  is low.
- Snapshot: the ring side loads its snapshot registers from the status hold register on the
  rising acknowledge.

Held data on either side (the transfer register, the status hold register) changes only in
those events and has no reset, so it is never sampled while it changes. Every other crossing
goes through ``bps_sync``, apart from ``rst_n`` into the ring domain, which goes through
``bps_sync_fall``. Each crossing, and each path from the ``rst_n`` pin, is bounded by
``set_max_delay`` of one main period.

Test
====

Full scan is inserted after synthesis. Each tile has 16 chains, stitched by location. The
top links tile k's chain outputs to tile k+1's inputs, puts its own west-strip flops between
``scan_in`` and tile 0 and its east-block flops of the main domain between the last tile and
``scan_out``, so every main chain runs west to east. The ring domain has one chain of its own,
from ``scan_ring_in`` to ``scan_ring_out``, shifted by ``ring_clk``. No chain ends on the first
stage of a synchronizer. Spare flops (see spare cells) are in no chain, and neither is the
falling-edge first stage of the ring node's ``rst_n`` synchronizer, which would shift on the
wrong edge in the ring chain. It feeds only its second stage, which is in the ring chain, and
is placed beside it, so that it keeps its half period to resolve.

``scan_en`` is the shift enable and drives the test enable of every clock gate, so the gates
are open during shift. It is held at 0 in functional mode. The modes are ``func`` and
``shift``, with both clocks at 10 ns in ``shift``. In the RTL, ``scan_in`` is not read and
``scan_out`` is 0.

Vt rules
========

Synthesis maps to RVT and LVT cells. SLVT cells are allowed only in timing repair and on the
clock network, whose buffers and clock gates are SLVT at both levels (see *Clock tree*). After
closure, a recovery step on the routed database swaps cells to a higher Vt wherever every mode
and corner keeps its slack, until each level has at most 28 % SLVT and at least 30 % RVT
cells. It leaves the clock tree's cells alone, so the tile's insertion delay, to which the top
is balanced, does not move. Cell leakage at TT, 25 C, is reported before and after recovery.

Timing margins
==============

The constraints give every clock of both levels 30 ps of setup and 8 ps of hold uncertainty. The
flow's repairs and recovery keep the margins below on top of that, because the flow's timing
differs a little from what the sign-off and the flat timing read.

=============================  ======  ======  ==============================================
Margin                         Tile    Top     Covers
=============================  ======  ======  ==============================================
setup, repair                  20 ps   20 ps   wire estimates before routing; the repair
                                               on extracted wires goes on to it
setup, recovery reserve        10 ps   10 ps   see below
hold, repair and recovery      8 ps    16 ps   extraction against the sign-off's at FF; at the
                                               top also flat timing's reading of the west
                                               inputs (up to 8 ps worse than the top alone)
=============================  ======  ======  ==============================================

The hold repair aims every end at its level's margin and pads nothing beyond it. Before base 3 the
tile's repair also padded 140 east outputs that already had 9.5 to 16.8 ps, and the top's padded
its inputs by about 24 ps on average. The margins count from the 8 ps hold uncertainty, so the
repair stages take each clock's value from the constraints as they are read and stop if any clock
has another value.

The hold margin is met in full on the clock tree stage's estimates. On extracted wires, a round of
repair after routing repairs hold only where the worst end is under half the margin, because rounds
that chased a few ps added over a hundred hold buffers to the tile (runs R16 and R22). So the
tile's ends may sit between 4 and 8 ps after routing (72 ends in base 3's first build, the worst at
5.2 ps), and the sign-off reads them with 8 ps of uncertainty already in.

The top times each tile through the tile's timing view, so each view must give what OpenSTA reads
on the tile itself with the same netlist, extracted wires and constraints. The view stage stops
where the view's minimum period, an input's setup or hold constraint or an output's delay from
``clk`` differs from OpenSTA's by more than 1 ps. A small difference remains, because the views
are written by the layout tool's timer, which read base 3's tile 0.17 ps above OpenSTA at SS
(933.22 against 933.05 ps), and because a view keeps each figure only at its tables' index
points, to 0.01 ps. Without the joint-input delay, base 3's views gave every input constraint
within 0.1 ps of OpenSTA and the SS period 0.04 ps under it (design review H1 and H2). The largest
difference seen is 0.87 ps, the period of release 1.5's TT view over OpenSTA's (0.35 ps at SS, in
the trials of run R28). The tolerance of 1 ps covers that, and it is the figure that the setup
reserve below allows for the top's minimum-period check through the view. The joint-input delay
had put up to 15.4 ps into the input constraints and up to 15 ps into the period (H1, run R22), so
a view written with it again would stop the stage. On run R28's tile the comparison found at most
0.67 ps, on an output's late delay at SS.

Setup reserve
-------------

Leakage recovery brings many paths down to its setup reserve, so the reserve must cover every
way in which the flow's extracted timing can read a path better than the checks that judge it:

==================================  ==========  ================================================
Check against the flow's figure     Read worse  Runs
==================================  ==========  ================================================
a level's own sign-off              up to 4 ps  R15; R27 and R28 read 2.2 to 2.4 ps better
the top's minimum-period check      up to 1 ps  R28, the tile's view against OpenSTA at SS and
                                                TT, since the check reads each ``clk`` pin
                                                through the view
flat timing across both levels      0.15 ps     R28
==================================  ==========  ================================================

These add up to about 5 ps. We keep 10 ps on both levels, because the sign-off's reading against
the flow's has moved by 6 ps between runs (4 ps worse in R15, 2.4 ps better in R28), and a path
that recovery leaves at the reserve is then still clear of it. Up to base 2 the view writer added
a delay for gate inputs that switch together on the window's adders, which put the view's period
up to 15 ps above the tile's own (run R22), and recovery kept 20 ps for it. The views are now
written without that delay.

Floorplan and clocking
======================

Outline
-------

The block sits between two sibling instances on its long edges, so it is a strip of about 6:1
with pins only on the short edges: samples on the west edge, LLRs and the ring on the east
edge. The tiles stand in one row along the long axis, all in orientation R0, with plain
channels of 8 um between them. The input stage is a strip of 10 um at the west end. The
unwrapper, the LLR unit, the ring and the output registers form a block of 30 um at the east
end. A corridor of about 6 um runs along the north edge, with rows for buffers. It carries the
top's west-to-east nets that cannot cross a tile, which are the clock trunk and ``scan_en``
(and the phase straps' tie cells), because M7 runs north to south and M8 is power.

Tile and die size
-----------------

The plan's first estimate was 2,900 um² of cells a tile. The first synthesis gave 1,670 um²
(11,890 cells, 1,998 of them flops), and the floorplan is sized from that. The tile's core must
hold 58 % of what will be placed in it, which is the synthesized area plus what the scan-flop
swap adds (145.7 um²) plus one port buffer on each port but the clock (75.4 um²), so 1,891 um²
in a core of 3,269 um². The width w and height h of the tile die are then solved together, with
a margin of 1.08 um (four rows) between the die and the core on each side:

- die width = 10 um (west strip) + 16·w + 15·8 um (channels) + 30 um (east block)
- die height = h + 6 um (corridor)
- (w - 2.16 um)·(h - 2.16 um) = 3,269 um², and die width = 6 · die height

This is a quadratic in w. Its root, rounded up to whole sites (0.054 um) and to an even number of
rows (0.27 um), so that a tile abuts the top's rails in either row parity, gives the sizes below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Size
     - Source
   * - Tile cells, synthesized
     - 1,670 um²
     - first synthesis
   * - Tile core, 394 rows
     - 30.726 × 106.380 um
     - 58 % of cells, swap and port buffers
   * - Tile die
     - 32.886 × 108.540 um
     - 1.08 um margin
   * - Channel between tiles
     - 8 um
     - at most 10 um
   * - West strip, east block
     - 10 um, 30 um
     - chosen
   * - North corridor
     - 6 um
     - chosen
   * - Die
     - 686.2 × 114.5 um (0.079 mm²)
     - 5.99:1

The sizes are computed by the floorplan script from the netlist, so a change in the synthesized
area moves them without an edit here being needed first. The figures above come from the flow's
trial run on the RTL at its first commit.

Hop pins
--------

Each tile's samples, reset wave and chain enter on its west edge and leave on its east edge on
M4, in the same order and at the same heights, so every hop is a straight M4 wire across one
channel. The eight lanes run west to east as horizontal bands of h/8 = 15.8 um, in the order
of their pins, and each lane's pins sit in its own band.

=======================================  ==========  ==========
Bus                                      West pins   East pins
=======================================  ==========  ==========
feed valid, feed data                    1 + 112     1 + 112
reset wave                               1           1
best metric, second metric               120 + 120   120 + 120
best phase, best symbol                  32 + 112    32 + 112
best valid                               0           1
scan chains                              16          16
total                                    514         515
=======================================  ==========  ==========

Only ``best_valid_out`` has no twin on the west edge. The chain has no valid, and only the last
tile's ``best_valid_out`` is used. The 515 pin slots of an edge are spread evenly over the core's
height (a pitch of 0.207 um), lane 0 at the south and lane 7 at the north, each lane with its
two scan chains at the ends of its band. The single-bit controls (feed valid, reset wave, best
valid) sit in the middle of the edge. ``clk``, ``scan_en`` and ``phase_index`` are on the tile's
north edge on M5, between the straps, opposite the corridor.

Layers and power
----------------

The tiles route on M1 to M6, and the top on M1 to M7, with M8 and M9 for power only.

The tile's grid uses the kit's M1 and M2 rails under the rows and straps on M5 and M6, with
its supply pins on M6. The top's own regions (west strip, east block and corridor) get the same
lower grid, except that the rows of the west strip and the east block take an M5 pair every
2.7 um, half the tile's pitch, and a row end more than 1.35 um from the nearest pair gets a pair
just inside it. The top adds M7 straps over the whole die, tiles included, to pick up the tiles'
M6 pins, and M8 and M9 straps above them. The chip feeds the M9 straps at bump sites (see
*SAGITTA-BPS integration notes*), which are the top's power sources in sign-off.

The static drop limit of 2 % per rail is shared between the levels, because the drops add:
0.5 % inside a tile, measured from its M6 pins, and 1.5 % at the top, from the bump sites to
the tiles' pins and to the top's own cells. At 0.7 V these are 3.5 mV and 10.5 mV. Strap
widths and pitches are set from the first power analysis.

Static drop of the top
~~~~~~~~~~~~~~~~~~~~~~

The top's worst points sit at its own clock leaf buffers. A BUFx12f leaf draws up to 25 uW in
the workload run, about ten times a register, and its current runs along the 18 nm M1 and M2
rails to the nearest M5 vias. In R28 the new placement put two leaves within 1.6 um of the east
block's west row ends. The last tile sets that end, and it lay 4.1 um from the first M5 pair, so
those rails were fed from one side only. Along the worst row VSS rose from 7.5 mV at the pair to
10.3 mV at ``clkbuf_leaf_0__09555_`` (1.48 %), and VDD from 4.8 to 7.8 mV.

The trials of run R29 rebuilt R28's top from the grid stage and ran the sign-off's power and
drop checks:

==================================================  ========  ========  ==========================
Grid of the top's own regions                       VDD       VSS       Worst VSS point
==================================================  ========  ========  ==========================
R28: M5 pairs at 5.4 um                             1.11 %    1.48 %    east block's west row end
Trial 1: R28 with a pair at that row end            0.87 %    1.28 %    leaf buffer at 680.2 um
Trial 2: pairs at 2.7 um, corridor included         0.81 %    1.18 %    east block, 681.4 um
Trial 3: pairs at 2.7 um beside the tiles (kept)    0.87 %    1.18 %    east block, 681.5 um
==================================================  ========  ========  ==========================

Trial 2's corridor pairs added 3.7 ps to the flow's insertion delay of ``clk`` at SS and were
left out, since the corridor is not where the drop peaks. With trial 3 the worst VDD point is a
group driver of the clock trunk in the corridor. Release 1.7's top, with trial 3's grid and the
SLVT clock trees, drops 0.88 % on VDD and 1.18 % on VSS (run R29).

VSS stays the higher rail by about 2.3 mV on average (R27 and R28 alike), for two reasons in the
bump plan that the trials left alone. The VSS sites at y = 17.5 um lie midway between two VSS M8
straps, so each carries 5.8 to 7.4 mA along about 1.6 um of M9 first (2.3 to 3.0 mV in R28),
where the VDD sites there stand on a VDD strap. The east block also takes its VSS along M8 from
the strap at 637.5 um, because the next site of the pitch would lie beyond the die.

Clock tree
----------

The main clock enters on the west edge next to the corridor. The top's tree runs along the
corridor and drops to a tap at each tile's north edge, and each tile has its own tree from its
``clk`` pin. The tree must meet three needs:

- skew of at most 100 ps over every register of both levels, as measured by the flat timing,
- a difference of at most 16 ps between the mean register arrivals of neighbouring tiles, which
  the hop hold budget below allows,
- a short uncommon clock path between neighbouring tiles, because on-chip variation on that
  path eats the hop's hold margin.

The registers on the sample and LLR ports must also stay within 30 ps of the mean arrival at
every corner, since their port budgets count from it.

The top's tree is a balanced tree of repeaters, drawn at the width that the kit's extraction
rules tabulate, so that the flow's extraction and the sign-off's price it alike. The tiles form
four groups of four. A group driver (SLVT BUFx16f) stands in the corridor at the middle of its
group and drives the group's four ``clk`` pins. Two hubs pair the groups up, a root hub at the
middle of the row drives the two hubs, and a repeater at the ``clk`` port feeds the root through
one more repeater halfway. Hubs and repeaters are SLVT BUFx12f. Every tile pin is five stages
from the port, and every path from the port to a tile pin has the same cells and about the same
wire, so the tile pins are clocked within a few ps of each other.

Every wire of the trunk is M6 (M7 for the short north-south jogs) at 0.032 um, with a rule that
widens its spacing to 0.24 um, the spacing beyond which the rules give no coupling. The tree
builder's own nets keep its double-spaced rule at the minimum widths, so no clock wire of either
level is wider than its layer's table. The project's clock-wire check holds every clock net of
both levels to that.

Run R29 looked again for a trunk with less resistance per um, with every drawn wire at its
layer's tabulated width, and found none that the layer plan and the sign-off allow:

- Parallel strands of 0.032 um M6, tied at each repeater, can't be priced as drawn. The
  sign-off's extraction orders each net's wires into a tree, so it opened the strands' loops
  into stubs in series (three strands doubled a stage's wire delay) or cut the net between
  driver and load (two strands). The flow's extraction merged the strands but priced their
  capacitance 28 to 43 % above the sign-off's.
- M8 at its tabulated 0.04 um extracts at 8.4 ohm per um against 11.9 on M6, and a lone 100 um
  wire at 6.2 fF against 9.5 fF, with the two extractions within 0.2 % on every trunk net. A
  trunk on M8, in a lane where the corridor's M8 strap stopped short, brought the mean insertion
  delay to 305.5 / 205.6 ps. But the top may route signals only up to M7, with M8 and M9 for
  power, and the sign-off's routing check failed that layout on the trunk's nine M8 nets. So
  the trunk stays on M6.

The top's own registers hang on an end tap at each end of the row, fed from the end group's
driver: the input stage in the west strip, and the unwrapper, the LLR unit, the configuration
unit and the east reset register in the east block. The builder builds each end tap's subtree in
a session where the tap is the source of a clock of its own, because it balances the branches
behind clock gates only in a tree that starts at a clock source. Run R09 built these subtrees from
a list of nets and left the east block's registers spread over 100 ps.

Repeater spacing
~~~~~~~~~~~~~~~~

At 0.032 um the trunk's M6 extracts at 13.1 ohm and 0.109 fF per um, vias included (run R19, the
flow's extraction with the kit's rules, which the sign-off reads too). Without a repeater, the
333 um from the port to the middle of the row would take 0.38 rcL\ :sup:`2` = 60 ps of wire alone
and reach the root with a slow edge. A wire of length L between two repeaters costs
about 0.38 rcL\ :sup:`2` + 0.69 rLC\ :sub:`in`, and the repeater its own delay t. Per um this is
least at L = sqrt(t / 0.38 rc), with t the repeater's delay into a load as small as its own
input, since the wire's share of its load is counted in the wire term. The SLVT BUFx12f has
2.3 fF of input and takes t = 17.1 ps at SS and 11.5 ps at FF there (from the kit's tables), so
the best spacing is 178 um at SS and 145 um at FF. The curve is flat near its optimum, so the
spacing is set by the floorplan instead. We take 170 um, which keeps one repeater on the 333 um
feed and none on the 164 um edges from the root to the hubs. A spacing of 145 um would add a
repeater on the feed and on each of those edges, for about 10 ps more on the mean at SS and 1 ps
at FF (a model of the trunk fitted to run R19). The rule in the tree builder is that no edge may
run longer than the spacing, and every edge of a level gets the same number of repeaters. On this floorplan that gives one repeater on the 333 um feed, none on the 164 um
edges from the root to the hubs or the 82 um edges from the hubs to the group drivers, and the
group drivers reach their outer pins over 61 um.

The expected arrivals (late, on extracted wires, trial C2 of run R19) follow stage by stage:

==================================  ==========  ==========
Point                               SS          FF
==================================  ==========  ==========
port repeater input                 10 ps       5 ps
feed repeater input (167 um)        51 ps       37 ps
root input (334 um)                 96 ps       72 ps
hub inputs (170 and 498 um)         148-150 ps  111-112 ps
group driver inputs                 186-188 ps  136-138 ps
tile pins                           226-241 ps  163-177 ps
west and east end tap inputs        247, 239    183, 175
==================================  ==========  ==========

A stage takes 25 to 30 ps of cell and 20 to 24 ps of wire at SS, and 15 to 17 ps of cell and
the same wire at FF, so the wire is more than half of the delay at FF. Tiles 0 and 15 are the
latest pins because their group drivers also carry the end taps' branches. So the tile pins
spread by 15 ps at SS and 14 ps at FF, the largest neighbour step is about 9 ps (tiles 0 and 1),
and the end taps reach their registers at about the tiles' own depth (see the split below).

Each tile's own tree is the builder's tree from the tile's ``clk`` pin, with a BUFx6f root, the
six clock gates and the leaf buffers, all SLVT. Half the tile's registers sit behind the window
store's gate. Shallower trees (no root, own roots, gates at their sinks, copied gates) were tried
in run R16 and none was faster. The sign-off's port limits keep a buffer at the ``clk`` port, so
the root stays. On release 1.6's routed tile, moving its 66 clock cells from LVT and RVT to SLVT
shortened the tree by 28 to 30 ps at SS and 8 to 9 ps at FF (run R29), which is why the trees
of both levels and the end taps' subtrees take SLVT cells since base 4. The clock cells are kept
out of leakage recovery, and they cost about 2 uW of leakage a tile at TT.

Tile port timing
----------------

The tile's port budgets come from the top's timing. A hop is the path from tile k's select
register to tile k+1's select register across one channel. A feed hop is the path from one feed
register to the next, and the reset wave is timed the same way. We give the period to the three
parts of a hop as follows, at SS:

===========================================  ========  ==========
Part                                         Budget    Of 943 ps
===========================================  ========  ==========
inside the sender (register to east pin)     330 ps    35 %
channel wire and skew between neighbours     94 ps     10 %
inside the receiver (west pin to register)   519 ps    55 %
===========================================  ========  ==========

The receiver gets the larger share because the select stage's compare and multiplexers sit
between its west pins and its select register, while the sender drives its pin from a register
through a port buffer. In the tile's constraints this becomes an input delay of 424 ps (45 %)
on every west-edge and north-edge input and an output delay of 613 ps (65 %) on every east-edge
output, counted from the mean clock arrival at the tile's registers. Each side is also checked
with its own 30 ps of setup uncertainty, which keeps another 30 ps in hand across the hop.

The ``clk`` pin takes the same BUFx2 driver as the data pins. Alone it gives the root an edge of
58 ps at SS, while the top's trunk delivers up to 78 ps (run R19), so the tile's constraints put
2.8 fF on the ``clk`` port, which slows the driver's edge to the trunk's slowest.

Hop hold budget
~~~~~~~~~~~~~~~

Hold across a hop is shared between the two tiles. The sender guarantees a minimum delay on every
east output, and the receiver relies on it at its west inputs, so the hold delay is built once,
by the sender's own register and port buffer, instead of again by buffers at the receiver. The
budget is worked at FF, where hold binds, with the routed tile and the top of run R21.

The tile's port delays count from its reference register, the register nearest the mean arrival.
In the sign-off's timer, a ``-min`` input or output delay starts at that register's early clock
arrival, with no reconvergence credit. So the sender's check proves that every east output changes
no earlier than the guarantee plus the hold uncertainty after its reference register's early
arrival, and the receiver's check holds if its west inputs change no earlier than the held time
after its own reference register's early arrival. The two reference points are the same register
of two identical tiles, so they differ only by the clocks of the two tiles' ``clk`` pins.

=======================================================  ==========  ============================
Term (FF)                                                Value       From
=======================================================  ==========  ============================
guarantee in the tile's constraints (``-min`` -36 ps)    36 ps       chosen, see below
hold uncertainty, which the sender's check adds          + 8 ps      constraints
output at the channel's load instead of 10 fF            - 12 ps     R21, 11.9 ps
receiver's port driver, which its check counts           - 1 ps      R21, 0.9 to 1.0 ps
guaranteed delay at the receiver's pin                   31 ps
clock offset of the hop                                  - 16 ps     limit, R24 9.8 ps
held time at the receiver's west inputs                  15 ps
=======================================================  ==========  ============================

The sender's check is made with 10 fF on the pin. A hop's pin carries 1.7 to 3.7 fF at the top
(R21's extraction), and at 1.5 fF the port buffer is 11.9 ps faster, so we count 12 ps less. The
receiver's check counts its port's BUFx2 driver, which the real hop does not have.

The clock offset of a hop is the receiver's late arrival at its tile's first clock cell, less the
sender's early arrival there, less the reconvergence credit of the trunk that both share. It holds
the neighbour step and the on-chip variation on the unshared path in one figure. At hop 7 the
unshared path starts at the root's output, and its offset is the largest: 9.8 ps at FF and 13.0 ps
at SS in run R24, at a step of about 0 ps. Inside a group only the group driver's net is
unshared, and the largest offset is hop 14's (9.6 ps at FF), where tile 15 is clocked about 8 ps
after tile 14. We allow 16 ps, which flat timing checks at every hop and both corners. The
neighbour rule of the clock tree is tightened from 40 to 16 ps, since no step beyond the offset's
limit can pass.

The hop's hold uncertainty is kept by the receiver's own check, which adds it at the capturing
register as the flat timing does, so it is not taken off the guaranteed delay a second time.

The guarantee of 36 ps was chosen on R21's tile. There the earliest east output changed 47.9 ps
after the check's point at a ``-min`` of 0 ps, as the layout tool reads it, and the flow's hold
repair keeps 8 ps above every check. The layout tool's timer is stricter on ``-min`` output delays
than the sign-off's, since it starts from the reference register's late arrival less a credit,
10 to 11 ps later. In the rebuild some east outputs came out faster, and the repair put 123
buffers on them (run R23), against 136 left on the west inputs.

The same budget holds in the shift mode. The chains cross the same channels on the same clock
tree, with every clock gate open, and ``scan_out`` is driven like the other east outputs. So the
shift constraints take the same guarantee and held time, and flat timing times the 272 scan links
in that mode. The north inputs (``phase_index`` and ``scan_en``) come from the top, not from a
neighbour, and keep a ``-min`` of 0 ps.

The end hops need no budget of their own, because the top times both directly through the tile's
view. Its hold arcs at the west pins include the west paths as built, so the top's hold repair
buffers the input stage's outputs if they change too early for tile 0, and tile 15's outputs carry
the guarantee into the east block. Flat timing reports both as the west and east end hops.

At SS the load term grows to 27 ps, and a tile that met both checks with no slack to spare could
miss a hop. The real delays at SS are far longer than the checks ask (the earliest east output has
55 ps of slack there, run R22), so SS holds by a wide margin, and the flat timing checks it at every hop.

The top's own ports take their budgets from the block's port limits: an input delay of 425 ps on
``in_*`` leaves 488 ps from the west pins to the input register, an output delay of 470 ps on
``out_*`` leaves 443 ps from the output register to the east pins, the ring ports have 3.2 ns
of the 8 ns ring period outside, and every other port has 40 % of its clock's period outside.
The input and output registers are placed next to their pins.

Insertion-delay budget
----------------------

Port budgets count from the mean clock arrival at the registers. So the top's port constraints
assume that the neighbours (the equalizer that launches ``in_*`` and the decoder that captures
``out_*``) clock their registers with the same insertion delay as ours. We therefore fix a
budget for the mean insertion delay of the main clock, from the ``clk`` port to the registers,
of 350 ps at SS and 200 ps at FF. Its split between the levels is given below.

This budget is the neighbours' clock latency in the top's port constraints, and the integration
notes give it as the value to which the chip must balance the equalizer's and the decoder's
clocks. It is checked after clock tree synthesis at both corners. A measured mean above the
budget is a change of the interface and goes back to the chip team. The registers on port
paths are held within 30 ps of the mean at every corner.

The budget was set before the first tree, against a trunk of wide (0.16 um) M6. The kit's
extraction rules tabulate M6 at 0.032 um only, and the sign-off's extraction prices a wider
wire at that width, so the trunk now stays at 0.032 um, and the budget no longer holds at FF.
We check it against the floor that the outline puts under any balanced tree. A balanced tree
clocks every tile no earlier than its edge can reach the farthest tile pin, and each tile's
registers then sit behind the tile's own tree. The farthest ``clk`` pin (tile 15) lies 640 um
east of the port. At the spacing above, a straight line of repeaters from the port covers that
in four stages of 40 to 50 ps at SS and 32 to 37 ps at FF, plus the port's edge, so about 186 ps
at SS and 145 ps at FF (late). Late arrivals on the trunk lie 6.2 to 6.5 % above the midway ones
(trial C2 of run R19). The tile's own tree, from its ``clk`` pin to the mean of its registers,
took 142 ps at SS and 78 ps at FF in flat timing (run R18, midway). Midway, the floor is then:

=======  ==========================  =========  ===========  ========
Corner   Port to farthest tile pin   Tile tree  Floor        Budget
=======  ==========================  =========  ===========  ========
SS       175 ps                      142 ps     about 317    350 ps
FF       136 ps                      78 ps      about 214    200 ps
=======  ==========================  =========  ===========  ========

At FF the floor lies above the budget, because half of each stage is wire, and the wire is as
slow at FF as at SS. At SS the floor lies 33 ps under the budget, but a balanced tree pays for
its branching: the short stages from the root down (164, 82 and 61 um) put the tile pins about
40 ps after the straight line's arrival at the farthest pin. So no balanced tree on wires that
the sign-off prices as drawn met the budget at either corner with the tiles' LVT trees. The
built tree missed it by 6.4 ps at SS and 37.7 ps at FF (run R20), and by 12.6 and 40.9 ps in
release 1.6 (run R28).

Base 4 makes every clock buffer and clock gate of both levels SLVT. That takes the mean to
345.9 ps at SS, 4.1 ps inside the budget, and to 239.4 ps at FF, only 1.5 ps less than before,
since the SLVT cells gain little over LVT at FF while the trunk's wire, half of the FF delay, is
unchanged (run R29). The FF miss of 39.4 ps stays open (see the integration notes). A lower
resistance per um is what the FF budget needs, and the trunks of run R29 that had it could not be
used (see *Clock tree*). Larger or smaller trunk cells, two groups of eight, a wider spacing and a
repeater spacing of 140 um were all slower at SS, and none was more than 1 ps faster at FF (runs
R19 and R20).

The skew limit would allow a tree that clocks the middle tiles first, but the outward chains
then add stages and make the outer tiles later than in the balanced tree. Three such trees,
modelled with the same cells and wire, lowered the mean by 16 to 21 ps at SS and 6 to 14 ps at
FF, and spread the tile pins over 116 to 137 ps at SS, beyond the skew limit of 100 ps on their
own, with neighbour steps of 41 to 62 ps, far beyond the neighbour rule. We keep the balanced tree, which
leaves the skew and neighbour rules far from their limits and the hops' clocks nearly equal.

A register's arrival is taken midway between its early and its late arrival, as for the port
budgets' reference register and for the sign-off's clock latency. The late arrival carries the
late derate of 5 % on every cell and wire of the clock path, so the late mean lies 7 to 8 % above
the midway one in flat timing. Both means are reported.

Split of the budget
~~~~~~~~~~~~~~~~~~~

The expected figures come from routed trial trees (run R19), with the tiles' part from the flat
timing of run R18. The built tree's figures are in run R20. Means are midway:

=====================================================  ===================  ===================
Part                                                   SS, budget (expect)  FF, budget (expect)
=====================================================  ===================  ===================
Top's tree, port to tile pins, mean                    200 ps (216)         115 ps (157)
Spread of the tile pins' arrivals                      50 ps (15)           40 ps (14)
Tile's tree, ``clk`` pin to its registers, mean        150 ps (142)         85 ps (78)
Tile's tree, spread of its registers                   25 ps (12)           25 ps (13)
Top's own registers, from the block's mean             30 ps                30 ps
Mean over every register                               350 ps (358)         200 ps (235)
=====================================================  ===================  ===================

The top's part is the trial's midway tile pin arrivals (226 to 241 ps at SS and 163 to 177 ps
at FF, late). It exceeds its share at both corners, by 16 ps at SS and 42 ps at FF, and that is
the whole of the expected miss of the mean. The built tree measured 356.4 ps at SS and 237.7 ps
at FF (run R20).

The split keeps the rules:

- Skew, latest late arrival less earliest late arrival: the tile pins spread by about 15 ps and
  each tile's registers by about 12 ps more, and the top's own registers lie inside the tiles'
  span. So the skew should stay under 40 ps, against the limit of 100 ps.
- Neighbours: the steps between tile pins are under 10 ps, so the step between neighbours' mean
  register arrivals stays under the 16 ps rule.
- Port registers: the input stage hangs on the west group's driver and the LLR unit on the east
  group's, each behind a tap and a subtree that the builder balances at about the tiles' own
  depth. The flat timing measures their offset from the mean against 30 ps.

Hops lose what the clock gives the other side, with the on-chip variation of the part of the
clock path that the two tiles do not share, and with the tiles' own trees, which they never
share. Within a group the top's unshared part is only the group driver's net. At hops 3 and 11
it starts at a hub's output, and at hop 7 at the root's, 105 ps at SS and 78 ps at FF of clock
path (the wire is as slow at FF), which costs hop 7 about 9 to 11 ps at SS and 7 to 9 ps at FF
against a hop inside a group (trial C2: hop 7's feed hold 60.4 ps at FF against 69.1 at hop 5,
its chain setup 209.1 ps at SS against 220.5). With the neighbours' pins within 10 ps, the worst
hop hold stays near 60 ps at FF and the worst hop setup near 209 ps at SS (C2). The two end hops,
from the input stage into tile 0 and from tile 15 into the east block, have their own rows. The flat timing checks every hop, the neighbour steps and the port registers at both
corners, in the functional and the shift mode.

The trunk's edges at the tile pins are 48 to 78 ps at SS, well within the 311 ps that the tile's
view allows at its ``clk`` pin. The tile's constraints model the slowest of them (see *Tile port
timing*).

Speed grades
============

The block is built in two speed grades. The 1.06 GHz grade runs ``clk`` at 943 ps. It is the
default grade, in which releases 1.0 to 1.8 are built and which the sections above describe. The
1.2 GHz grade runs ``clk`` at 833 ps. Both grades are the same design, with the same RTL
(PHASES = 16), the same ports, the same pins and the same outlines of both levels (tile die
32.886 × 108.540 um, top die 686.176 × 114.540 um). The latency of 28 cycles and the cycle
behaviour given in *SAGITTA-BPS interface* hold for both. The 1.2 GHz grade takes its speed from
the implementation alone: the Vt mix within its limits, sizing, placement, the clock tree and
repair.

Grades and the slot
-------------------

Each grade has its own constraints by mode, flow settings, design descriptions (which carry the
clock periods), sign-off configurations and limits, build folder and hand-off views. The files of
the 1.2 GHz grade carry ``_1200`` in their names, as its limits do
(``signoff/bps_tile_1200.limits.toml`` and ``signoff/sagitta_bps_1200.limits.toml``). The grade's
top is built on the grade's tile views. The two grades give the tile different port budgets (see
*Hop budget at 833 ps*), so a row never mixes tiles of the two grades.

Either grade must drop into the same slot of the chip. So the 1.2 GHz grade's abstract of each
level has the same outline, pin names, pin layers and pin positions as the 1.06 GHz grade's, and
a project check compares the two abstracts of each level, supply pins included, and fails on any
difference. Blockages inside a level may differ between the grades and are not compared.

The grade's limits are the 1.06 GHz grade's with ``clk`` at 833 ps, and none of them is looser. The
1.06 GHz grade's die areas are the 1.2 GHz grade's maxima (3,570 um² a tile, 78,600 um² the top).
Figures given in ns stay in ns, so only their count of clk cycles changes. The ring_clk bound of
the ``rst_n`` minimum (5 ring_clk cycles, 40 ns) is 49 clk cycles at 833 ps, against 43 at 943 ps,
and the crossings and the reset ports are bounded to one main period, 833 ps.

The grade keeps the 1.06 GHz grade's tile core, which is sized for 58 % of the 1.06 GHz grade's
netlist (*Tile and die size*). The grade's netlist is larger (1,736.4 against 1,670.0 um² from
synthesis), so with its scan swap and port buffers it fills 59.9 % of that core by the floorplan's
count (run R31). The floorplan check therefore judges the grade's placed tile against 60 % with the
same 3 % either way, where the 1.06 GHz grade is judged against 58 %: the band still bounds what
placement adds over what the core holds, and the routed tile's sign-off (routing, DRC) judges
whether the fuller rows route (design review G2). The grade's placed tile filled 62.0 % of its rows
in the check, against 59.3 % at 1.06 GHz. Synthesis at its highest effort made the netlist 2.2 %
smaller at the same estimated speed (61.1 % in the check), which is not used: the default effort's
netlist is the one that was measured and closed.

Margins at 833 ps
-----------------

The uncertainty comes from the limits, and every margin of the repair and recovery steps from a
difference between two tools or two extractions. None of them comes from the period, so the grade
keeps each one in ps:

- The setup and hold uncertainty, 30 ps and 8 ps, are given in ps by the limits of both grades.
  At 833 ps the setup uncertainty is 3.6 % of the period, against 3.2 % at 943 ps.
- The setup repair margin of 20 ps covers the wire estimates before routing. Their error grows
  with a path's wire, and the grade's paths are the same logic on the same floorplan. Taken as a
  share of the period (2.1 %), it would be 17.7 ps at 833 ps, which is looser, so it stays 20 ps.
- The recovery reserve of 10 ps covers the ways in which the flow's extracted timing reads a path
  better than the checks that judge it (up to 4, 1 and 0.15 ps, see *Setup reserve*) and the drift
  of 6 ps between runs. None of these depends on the period. As a share it would be 8.8 ps, so it
  stays 10 ps.
- The hold margins (8 ps in the tile, 16 ps at the top) cover the extraction against the
  sign-off's at FF and flat timing's reading of the west inputs. A hold check compares a launch and
  a capture at the same clock edge, so no hold margin has the period in it.

=============================  ==========  ==========  ==============================
Margin                         943 ps      833 ps      Share of the period, 943 / 833
=============================  ==========  ==========  ==============================
setup uncertainty              30 ps       30 ps       3.2 / 3.6 %
hold uncertainty               8 ps        8 ps        none
setup, repair                  20 ps       20 ps       2.1 / 2.4 %
setup, recovery reserve        10 ps       10 ps       1.1 / 1.2 %
hold, tile / top               8 / 16 ps   8 / 16 ps   none
=============================  ==========  ==========  ==============================

A register-to-register path at SS thus has 833 - 30 - 20 = 783 ps at repair and may sit at
833 - 30 - 10 = 793 ps after recovery, against 893 and 903 ps in the 1.06 GHz grade. A path
between registers loses the whole 110 ps of the shorter period. The tile's port delays are shares
of the period, so a path from a west input loses 61 ps (55 % of it) and a path to an east output
39 ps (35 %); the top's port budgets are in ps, so its port paths lose the whole 110 ps (design
review G4).

Hop budget at 833 ps
--------------------

The hop keeps its split of the period:

===========================================  =====  ==========  ==========
Part                                         Share  At 943 ps   At 833 ps
===========================================  =====  ==========  ==========
inside the sender (register to east pin)     35 %   330 ps      291.55 ps
channel wire and skew between neighbours     10 %   94 ps       83.3 ps
inside the receiver (west pin to register)   55 %   519 ps      458.15 ps
===========================================  =====  ==========  ==========

In the tile's constraints the input delay is 45 % of the period (374.85 ps) and the output delay
65 % (541.45 ps). Both are rounded up to whole ps, to 375 and 542 ps. A larger input delay leaves
the receiver less time (458 ps) and a larger output delay leaves the sender less (291 ps), so
neither tile's check is looser than its share, and the 0.7 ps that the two give up goes to the
channel (84 ps). The 1.06 GHz grade's constraints are 424 and 613 ps. The north inputs take the
same input delay, and the shift mode keeps 4.0 ns on both sides.

The channel's 83.3 ps must cover the M4 wire across the 8 um channel, the neighbour step of the
clock (up to 16 ps) and the on-chip variation on the part of the clock path that the two tiles do
not share. The last two are the hop's clock offset, which is limited to 16 ps (12.9 ps at SS in
run R30). That leaves about 67 ps for 8 um of wire into 1.7 to 3.7 fF, which takes a few ps. In
the 1.06 GHz grade the worst hop had +211.1 ps of setup at SS and +46.2 ps of hold at FF (run R30).
The same hop keeps about 101 ps of setup at 833 ps, so the hops are not where the grade is tight.

The hop hold budget does not change. Its terms (*Hop hold budget*) are the guarantee of 36 ps, the
hold uncertainty of 8 ps, the load term of 12 ps, the receiver's driver of 1 ps and the hop's clock
offset of 16 ps, so 36 + 8 - 12 - 1 = 31 ps reach the receiver's pin and 31 - 16 = 15 ps are held.
Each term is a delay at FF or a clock offset between two tiles at one edge, and none holds the
period. The grade keeps the guarantee of 36 ps and the held time of 15 ps. Faster cells on an east
output make it change earlier, and the sender's hold repair then buys the guarantee back with
buffers on those outputs. The load term belongs to the port buffer as built, so it is measured
again on the grade's tile.

The review of this plan (design review G1) timed release 1.8's tile with the grade's constraints:
its select compares the west metric inputs in a ripple that misses the 375 ps input delay by
52.8 ps, and by 13.3 ps with every logic cell SLVT, and it proposed moving 5 % of the period from
the channel to the receiver. The grade's own synthesis built a faster compare: the same inputs
missed by 32.9 ps at placement (run R31), and the routed tile meets every input path, with +11.2 ps
at SS for the whole tile in the grade's sign-off (run R32). So the grade keeps the split above.

Top port budgets at 833 ps
--------------------------

The top's port budgets are the same in ps as in the 1.06 GHz grade and count from the mean clock
arrival. What is left inside is the period less the outside budget less the 30 ps of setup
uncertainty, as in *Tile port timing*. For ``in_*`` the period less the budget is
833 - 425 = 408 ps, and 378 ps are left from the west pins to the input register. For ``out_*``
it is 833 - 470 = 363 ps, and 333 ps are left from the output register to the east pins:

================================  ===============  =============  =============
Ports                             Outside          Inside, 943    Inside, 833
================================  ===============  =============  =============
``in_*`` to the input register    425 ps           488 ps         378 ps
output register to ``out_*``      470 ps           443 ps         333 ps
main scan ports                   40 %, 333.2 ps   535.8 ps       469.8 ps
ring ports                        3.2 ns           4,770 ps       4,770 ps
every port in scan shift          4 ns             5,970 ps       5,970 ps
================================  ===============  =============  =============

The outside budgets do not move with the period, so the whole 110 ps comes off the inside. The
LLR outputs are where the grade is tightest at the top's ports, with 40 % of the period left
inside against 47 % at 943 ps. A port register may sit up to 30 ps from the mean arrival (21.7 ps
at SS in run R30), which at worst leaves 348 ps on the input side and 303 ps on the output side.
Both paths are short, a register and a port buffer next to their pins. On release 1.8's routed top
at SS with the grade's constraints, ``in_*`` has +127.9 ps and ``out_*`` +75.6 ps.

Vt rules of the grade
---------------------

The grade keeps the 1.06 GHz grade's rules (*Vt rules*). Synthesis maps to RVT and LVT, the clock
network's buffers and gates are SLVT, and SLVT is freed for logic cells only in the repairs from the
clock tree stage on, which give it to cells on paths that miss their setup margin. Synthesis does
not map SLVT, because its timing has no wires and charges the clock tree's latency to every output
path, so it would put SLVT on paths that meet once the tree is built.

The plan that was reviewed freed SLVT from a new repair after placement and capped SLVT at 40 % of
a level's cells before recovery. The grade's first placement (run R31) missed by 33.3 ps in the
tile and 0.2 ps at the top, on 977 and 18 cells, which the clock tree stage's repair closes, so no
repair was added to the placement stage, and no cap before recovery is kept, since no stage would
hold it (design review G5). Before recovery the grade's routed tile had 16.8 % SLVT cells and its
top 17.8 % (run R32). Recovery brings each level to at most 28 % SLVT and at least 30 % RVT, with
every mode and corner meeting timing afterwards. The clock network's SLVT cells count in these
shares. On release 1.8's cell counts this gives:

=====  ======  ===============  ===================  =================
Level  Cells   SLVT, after      RVT, after           Of these, clock
               recovery (28 %)  recovery (30 %)      network (SLVT)
=====  ======  ===============  ===================  =================
tile   13,415  at most 3,756    at least 4,025       68
top    10,930  at most 3,060    at least 3,279       72
=====  ======  ===============  ===================  =================

The 1.06 GHz grade's figures for comparison (run R30):

==================  ==========================  ==========================
Level               RVT / LVT / SLVT before     RVT / LVT / SLVT after
==================  ==========================  ==========================
tile, 13,415 cells  49.7 / 40.1 / 10.2 %        77.2 / 21.0 / 1.8 %
top, 10,930 cells   66.9 / 18.4 / 14.8 %        92.0 / 7.4 / 0.7 %
==================  ==========================  ==========================

The tile had +20.9 ps of setup at SS before recovery and +10.0 ps after it in the flow, and
recovery refused 2,692 swaps from LVT to RVT on setup, so that many LVT cells already sat on paths
that needed them at 943 ps.

The critical cone is the set of cells with an output on a path that would miss at 833 ps. It was
measured on release 1.8's routed tile at SS, and on its routed top, with their extracted wires,
propagated clocks and the grade's constraints. In the tile the worst slack is -100.0 ps and the
total -31.8 ns, and 7,490 of 13,405 timed cells (55.9 %) lie on missing paths: 4,624 RVT, 2,660
LVT and 206 SLVT. In the top the worst slack is -100.0 ps and the total -9.9 ns, and 3,885 of
10,451 cells (37.2 %) lie on missing paths: 3,126 RVT, 730 LVT and 29 SLVT.

=====  =============================================  ===========
Level  Paths                                          Worst slack
=====  =============================================  ===========
tile   inside the window                              -100.0 ps
tile   phase table to rotator                         -100.0 ps
tile   feed registers to rotator                      -100.0 ps
tile   distance to window                             -99.8 ps
tile   west metric inputs to select                   -52.8 ps
tile   ``feed_data_out`` register to its pins         -26.5 ps
tile   select to ``second_metric_out``                -12.6 ps
top    inside the LLR unit                            -100.0 ps
top    unwrapper to LLR unit                          -99.9 ps
top    tile to unwrapper                              -99.9 ps
top    configuration to LLR unit                      -99.6 ps
top    hops, through the tile's views                 +99.9 ps
=====  =============================================  ===========

A worst slack of -100.0 ps is the recovery reserve of 10 ps less the 110 ps of the shorter period.
Recovery at 943 ps had slowed these paths to its reserve, so the cone is larger than that of a
layout built for 833 ps, and most of it is RVT that recovery put there. The cone is about twice the
tile's SLVT allowance (7,490 against 3,756 cells) and above the top's (3,885 against 3,060), so
SLVT can't go to the whole cone. LVT in place of RVT must close most of it, and SLVT is kept for
the paths that LVT can't close. In the kit's tables at SS a NAND2x1 is about 20 % faster as LVT
than as RVT and about 15 % faster as SLVT than as LVT. On release 1.8's tile before recovery,
timed at 833 ps, the worst path is between registers at -71.0 ps (+39.0 ps at 943 ps), and the
input path that had +19.1 ps at 943 ps has -41.9 ps (design review G4), so the flavour mix of the
1.06 GHz grade's closure alone does not reach the grade's period. Synthesis for 833 ps, sizing and
the repairs must find the rest. They did: the grade's own netlist missed by 33.3 ps at placement on
6.9 % of the tile's cells (run R31), and closed with the flow's repairs (run R32).

Static drop at the grade
------------------------

The static drop scales with the current at a fixed supply and grid. The dynamic power scales with
the frequency, by 943 / 833 = 1.132. The leakage scales with the Vt mix. By the kit's typical
Liberty (TT, 0.7 V, 25 C) an INVx1 leaks 51.2 pW as RVT, 503.1 pW as LVT and 5,103.7 pW as SLVT,
so 1 : 9.8 : 99.8. Weighting release 1.8's mixes after recovery by these ratios and moving them to
the leakiest mix that the rules allow (30 % RVT, 42 % LVT, 28 % SLVT) multiplies the tile's leakage
by 7.0 and the top's own by 13.8. That gives 52.5 uW a tile, 58.2 uW for the top's own cells and
0.90 mW for the block. The same weighting from the tile's mix after recovery to its mix before
gives 23.7 uW against the 17.96 uW measured, so the figures are a bound.

=====================================  ==================  ==================
Figure                                 Tile                Top (block)
=====================================  ==================  ==================
workload power, run R30                10.460 mW           172.77 mW
leakage in it at TT, run R30           7.52 uW             124.6 uW
dynamic power at 833 ps (× 1.132)      11.833 mW           195.44 mW
leakage at the Vt rules' bound         52.5 uW             0.90 mW
power at 833 ps                        11.885 mW           196.35 mW
against run R30                        × 1.136             × 1.136
static drop, run R30                   0.33 %              1.18 %
expected static drop at 833 ps         0.375 % (2.6 mV)    1.34 % (9.4 mV)
limit                                  0.5 % (3.5 mV)      1.5 % (10.5 mV)
margin to the limit                    0.125 % (0.9 mV)    0.16 % (1.1 mV)
power at which the limit is reached    15.85 mW (+33 %)    219.6 mW (+12 %)
=====================================  ==================  ==================

The estimate takes the grade's cells as switching like release 1.8's. Larger cells and more hold
buffers add power that it leaves out, and the top, with 12 % in hand, is the level to watch. Its
worst point is at the east block's clock leaf buffers (*Static drop of the top*), whose power
scales with the frequency alone.

The grade's first routed build (run R32) measured 12.19 mW a tile and 201.32 mW for the block in
the workload run, and a static drop of 0.366 % (2.56 mV) in the tile and 1.337 % (9.36 mV) at the
top, inside the estimate's range once the faster flavours' own power is counted (design review G3).

Clocking at the grade
---------------------

The clock rules are the same in ps as in the 1.06 GHz grade:

.. list-table::
   :header-rows: 1
   :widths: 20 12 38 15 15

   * - Rule
     - Limit
     - Why it does not scale with the period
     - Share of 943 / 833 ps
     - Run R30, SS / FF
   * - skew over both levels
     - 100 ps
     - the block's limit, given in ps
     - 10.6 / 12.0 %
     - 43.0 / 25.0 ps
   * - neighbour step
     - 16 ps
     - set by the hop hold budget at FF, which has no period term
     - 1.7 / 1.9 %
     - 9.6 / 9.3 ps
   * - port registers from the mean
     - 30 ps
     - the top's port budgets are given in ps from the mean arrival
     - 3.2 / 3.6 %
     - 21.7 / 9.1 ps
   * - mean insertion delay, SS / FF
     - 350 / 200 ps
     - the latency to which the chip balances the equalizer and the decoder, the same for
       either grade in the slot
     - 37.1 / 42.0 % at SS
     - 345.9 / 239.4 ps

The skew and the insertion delay are a larger share of the shorter period. Within a level the
insertion delay is common to launch and capture, and costs setup only through the 5 % derate on
the part of the clock path that two registers don't share. The clock cells are SLVT already, so
the grade can't shorten the trees by their flavour. The trunk's wire is the same in both grades,
so the FF miss of the insertion-delay budget (239.4 ps in run R30) stays open in the grade. The
chip balances to the FF mean given in *SAGITTA-BPS integration notes*, so a grade whose FF mean is
later than 239.4 ps does not fit the same balance, and its own figure must go to the chip.

At FF the grade costs hold, although no hold figure has the period in it. More LVT and SLVT cells
make the short paths faster as well, so we expect more hold buffers than the 1.06 GHz grade's aims
of 200 a tile and 350 at the top (77 and 176 in run R30).

The grades side by side
-----------------------

=============================================  ========================  ========================
Figure                                         1.06 GHz grade            1.2 GHz grade
=============================================  ========================  ========================
``clk``, ``ring_clk``, shift                   943 ps, 8 ns, 10 ns       833 ps, 8 ns, 10 ns
setup / hold uncertainty                       30 / 8 ps                 30 / 8 ps
setup repair margin, recovery reserve          20 ps, 10 ps              20 ps, 10 ps
hold margin, tile / top                        8 / 16 ps                 8 / 16 ps
register-to-register time at repair, SS        893 ps                    783 ps
hop: sender / channel / receiver               330 / 94 / 519 ps         291.55 / 83.3 / 458.15 ps
tile input / output delay                      424 / 613 ps              375 / 542 ps
hop guarantee, held time                       36 ps, 15 ps              36 ps, 15 ps
``in_*`` / ``out_*`` outside                   425 / 470 ps              425 / 470 ps
``in_*`` / ``out_*`` inside                    488 / 443 ps              378 / 333 ps
main scan ports outside (40 %)                 377.2 ps                  333.2 ps
ring ports, shift ports outside                3.2 ns, 4 ns              3.2 ns, 4 ns
``rst_n`` minimum                              43 clk cycles             49 clk cycles
SLVT after recovery                            at most 28 %              at most 28 %
RVT after recovery                             at least 30 %             at least 30 %
SLVT cells after recovery, tile / top          at most 3,756 / 3,060     at most 3,756 / 3,060
static drop limit, tile / top                  0.5 / 1.5 %               0.5 / 1.5 %
static drop, tile / top                        0.33 / 1.18 % (R30)       0.375 / 1.34 % expected
skew, neighbour step, port registers           100, 16, 30 ps            100, 16, 30 ps
mean insertion delay budget, SS / FF           350 / 200 ps              350 / 200 ps
latency (limit)                                28 cycles (31)            28 cycles (31)
throughput                                     8 symbols a cycle         8 symbols a cycle
die area, tile / top (maximum)                 3,570 / 78,600 um²        3,570 / 78,600 um²
tile placed utilization, floorplan check       58 ± 3 %                  60 ± 3 %
=============================================  ========================  ========================

Spare cells
===========

Every level carries clusters of unused cells, so that a fix found after tape-out can be made in
the metal and via layers alone. A metal-only change can't add a cell or swap a flavour, so the
clusters hold what such a fix of this design would need, and some of it fast.

Content of a cluster
--------------------

The likely fixes are small changes to shared control and compare logic: the saturation count's
enable, a step condition or the carry of the unwrapper, a tie rule in the select chain, or a
window's enable. Each takes a gate or two of compare and count logic, a mux, sometimes a new
state bit, and a buffer where a net becomes long. For example, a changed count enable is an
inverter and a NAND2 on the count's one shared enable net, and a new state bit with an enable
and a reset is the flop and four gates. The kit has no mux cell, so a mux is an AO22 with an
inverter on its select. A change to the per-lane datapath can't be made from spares: a clamp
bound exists sixteen times (eight lanes, two sign LLRs), and moving the upper bound alone takes
six gates for each copy. Such a change, like ECO 1, stays a full-layer ECO.

=========  =======  ========  ===============================================================
Cell       Count    Flavour   Used for
=========  =======  ========  ===============================================================
TIELOx1    1        RVT       ties every input of the cluster; a constant 1 is its inverse
NAND2x1    2        RVT, LVT  enables, carries of a count, compares
NOR2x1     2        RVT, LVT  zero detects, enables, resets
INVx1/x2   2        RVT, LVT  polarity, mux selects
AOI21x1    1        RVT       compare terms, saturation
OAI21x1    1        RVT       compare terms, saturation
AOI22x1    1        RVT       inverting mux, rotation and select terms
AO22x1     1        LVT       mux, with an inverter on the select
XOR2x1     1        RVT       sum bits of a count, sign compares, unwrap steps
XNOR2x1    1        RVT       equality compares
BUFx2/x4   2        RVT, LVT  a long new net, or hold delay on a short one
SDFHx1     1        RVT       a new state bit
=========  =======  ========  ===============================================================

So a cluster has 16 cells. Five of them are LVT, the gates that most often land on a late path,
since the flavour of a spare can't change after tape-out. No spare is SLVT, because the Vt rules
allow SLVT only in timing repair. The corridor holds no register, only the tiles' strap ties and
the clock trunk, so its clusters are a tie cell, an inverter and a buffer, enough to turn a
strap tie high or low. A trunk stage is a BUFx12f or larger, which no spare can replace, so a
trunk fix is not a metal-only change.

Share and placement
-------------------

The clusters stand on a grid in every placement region, and the grid follows the rows that the
floorplan gives each region:

==============  =============  =============  ========  ======  ===============================
Level, region   Rows (um)      Grid (x by y)  Clusters  Cells   Farthest point from a cluster
==============  =============  =============  ========  ======  ===============================
tile core       30.7 by 106.4  2 by 5         10        160     7.7 + 10.6 = 18.3 um
top west strip  7.8 by 107.5   1 by 3         3         48      3.9 + 17.9 = 21.8 um
top east block  27.8 by 107.5  3 by 4         12        192     4.6 + 13.4 = 18.1 um
top corridor    684.0 by 4.6   16 by 1        16        48      21.4 + 2.3 = 23.7 um
==============  =============  =============  ========  ======  ===============================

The east block holds most of the top's logic (the LLR unit, the unwrapper and the ring), so it
has the densest grid, one cluster for each 249 um² of rows against 279 um² in the west strip and
327 um² in the tile. The top row of its clusters lies among the ring's registers, so their flops
hang on ``ring_clk`` and a fix of the configuration or the status can add a state bit without a
new crossing. The other spare flops are on ``clk``.

That is 1.2 % of a tile's cells and 2.6 % of the top's own (run R26). A share of 1 to 2 % covers a
few separate fixes of the size above at every place in a level, while the tile keeps its
utilization inside the floorplan's band (58 ± 3 %) in the outline fixed at RTL freeze. The top
goes above 2 % because its regions are long and narrow for the little logic that they hold, and
the reach below, not the cell count, sets how many clusters they need.

The reach is a chosen figure of 25 um, measured along x plus along y from a cluster's middle to
every register of the level, and in the corridor to every strap tie. At SS an RVT NAND2x1 into
25 um of M2 or M3 wire (about 4.3 fF) and one gate pin (0.9 fF) takes 57 to 72 ps on its rising
arc (input transitions of 40 to 80 ps) and 40 to 50 ps falling, with an output transition near
90 ps. The kit's limit is 320 ps, which even 50 um of wire doesn't reach, so a spare never needs
a repeater within the reach, and what binds is delay. With the wire from the cut driver out to
the cluster, a spare gate at the reach adds about 80 to 100 ps to its path. That fits the paths
that a late fix usually touches (enables and compares with a cycle to spare). A fix on a path
with less slack takes the LVT spares or stays a full-layer change.

Connection
----------

Every input of a cluster, the flop's D, SI and SE included, is tied low by the cluster's tie
cell, and every output is left open. The spare flop hangs on the level's clock from the port, so
the clock tree gives it a leaf, and it is in no scan chain. Spares are named
``spare_REGION_CLUSTER_CELL`` (for example ``spare_east_3_nand2_fast``) and the tie net
``spare_REGION_CLUSTER_low``.

The clusters are placed as fixed cells before global placement. The gates and the tie nets are
don't-touch. The flop is not, since the tree builder stops at a don't-touch register, so Vt
recovery passes over spares by name. Repair, recovery, resizing and fill leave them as placed,
and the floorplan and scan check holds the final layout to the spares stage's report. A chip's
ECO uses a spare by cutting the tie net at the pins that it takes and routing the new nets to
them. The sign-off's structure, equivalence and gate-level checks take the spares with no entry of
their own, and the floorplan and scan check and the scan shift run leave the spare flops out of the
chains by name.

Engineering changes
===================

Each change below was first made on a released routed top and then taken into the RTL with the
next base. Every release is built at its own commit.

======  ==========================================  =======  ==============================  ==============
Change  Rule                                        Release  Made as                         In the RTL
======  ==========================================  =======  ==============================  ==============
ECO 1   sign LLRs -31..31, saturation count         1.3      functional ECO on release       base 2
        (*LLR unit*)                                         1.2's routed top                (release 1.4)
ECO 2   slip count while the unwrapper is           1.5      metal-only ECO on base 2's      base 3
        disabled (*Unwrapper*)                               routed top                      (release 1.6)
======  ==========================================  =======  ==============================  ==============

ECO 1 (release 1.3)
-------------------

ECO 1 changed the sign LLRs' clamp and the saturation count rule (see LLR unit). Release 1.3
made it as a functional ECO on the routed top of release 1.2, with the tile untouched. Only the
lowest bit of a sign LLR can differ between the two rules (-32 is ``100000``, -31 is
``100001``), so the equivalence of the two netlists failed at those 16 register bits and at the
16 bits of the saturation count, and nowhere else. Base 2 has the change in the RTL, and
release 1.3 is built at its own commit.

ECO 2 (release 1.5)
-------------------

ECO 2 brought in the slip count rule of the unwrapper, so that software can measure the raw step
rate with correction off. Up to release 1.4 the count moved only while the unwrapper was enabled,
and for the example in *Unwrapper* release 1.4 left it unchanged. Base 3 has the rule in the RTL,
and release 1.5 is built at its own commit.

Release 1.5 made ECO 2 as a metal-only change on base 2's routed top. In base 2's netlist the
enable reached the slip count's logic at one gate only: the AO221 cell ``_18050_`` formed the
count's hold term, and its input C was the enable register's inverted output. With C at 0 the
cell gives exactly the new rule, so the patch moved that one pin onto the tie net of the nearest
spare cluster, ``spare_east_7`` (its TIELO cell, 9.5 um away, within the 25 um reach). The pin
then sat on a constant, so the change added no delay to any path. No cell was added, removed,
resized or moved, and of the two nets that changed, the enable's lost its branch to the pin and
the tie's gained one on M2 to M4. The pin's own via and its first M2 wire passed from one net to
the other unchanged, so the masks of M2, V2, M3, V3 and M4 changed and no other. The logic
difference named two nets, well within the 16 nets that the ECO's sign-off allows to be rerouted.

The equivalence of the synthesized netlists failed at the 16 bits of ``u_unwrap.slip_count`` and
nowhere else. The ECO top was proved equal to the patched RTL. Compared register by register
with base 2's routed netlist, it differed at those 16 registers alone, and base 2's netlist is
itself proved equal to base 2's RTL. Compared with base 2's RTL directly, the only points that
failed beyond those that fail for any netlist (status copies, which no name pairs) were the same
16.

Metal-only ECO on spare cells
-----------------------------

A change that spares can carry is made on the released routed top without touching the base
layers. The stages below made ECO 2, and ``make eco ECO=NAME`` runs them for a later change, given
as the patches ``eco/NAME_*.patch`` and the ECO's own sign-off configuration
``signoff/sagitta_bps_NAME.toml``. Metal only (``ECO_KIND=metal``) is the default. With no ``ECO``
set, the build has no ECO stage.

1. Synthesis of the patched copy and the logic difference, as for a functional ECO (below).
2. The patch. Both cones are simulated on the same 32,768 random values of their leaves. Every
   input pin of an old cone cell whose output reaches only the differing registers is tried at 0
   and at 1; a pin that gives the new next states of every differing register is a candidate.
   The nearest spare cluster of the allowed regions gives the 0 from its tie net. A 1 would take
   a spare inverter on that net and a wider patch would take spare gates; neither is built by
   these stages yet, and the patch builder stops with a message when only such a patch serves.
   The patched netlist is proved equal to the new one before the database is touched.
3. The net that loses a pin is cut back to the pins it keeps: the branch to the lost pin goes,
   and every other wire and via of the net keeps its exact shape.
4. The pins are moved inside one incremental routing session, and the detailed route adds the
   new branches on M2 to M4 alone, with every other wire loaded as it stands. The stage fails if
   a touched net is left open, if the router's check or the wiring check finds a fault, or if a
   cell moved. The result is then compared with the start as DEF text, and any change to a cell,
   a pin, the supplies or a net other than the touched ones fails it.
5. Netlist and parasitics, the GDS merged with the released tile, and the mask list: a
   layer-by-layer XOR of the released and the ECO GDS, which fails on a change outside the
   ECO's layers (beneath M1 too) or on a moved cell.
6. The spare use report: the spares taken, with their cluster and function, and the spares left
   in each region.

Functional ECO on a released layout
-----------------------------------

The stages below made ECO 1, and ``make eco ECO=NAME ECO_KIND=all`` runs them for a later change
that needs new cells. The frozen design's RTL, constraints and scripts stay as they are, so that
the build still makes the released database, which is the ECO's start. The RTL, model and
testbench changes are patches (``eco/NAME_*.patch``) that the build applies to a copy of the
frozen sources, and the layout change is a sequence of scripted stages on the released routed
top, each saving its database:

1. Synthesis of the patched copy with the frozen synthesis script and settings.
2. The logic difference. The equivalence checker compares the released top's synthesized
   netlist with the new one, register by register, and lists the failing registers. The fan-in
   cones of those registers are taken from the new netlist and from the routed one, back to
   registers, clock gates, ports and tile pins, which both netlists share by name.
3. The patch. Both cones are simulated on the same values of their leaves. A new net whose
   values an old net (or its complement) already gives is taken from the routed netlist, and
   only the new cells behind the rest are added; old cells that then drive only the failing
   registers' data pins are removed. The patched netlist is proved equal to the new one before
   the database is touched, and the checker's counterexamples go back into the simulation until
   it is.
4. The patch in the database. The removed cells go, the new cells are created under new names
   and connected to the same-named nets and registers, and every other cell keeps its place. The
   new cells are placed legally near their fan-in and fan-out with every start cell locked. Fill
   is taken out only under the new cells' start places and goes back under its own name in the
   final stage wherever no new cell stands.
5. Routing of the touched nets alone: incremental global route, then detailed route. Where the
   router stops, or leaves a fault on a net that was not touched, that net's wires are destroyed
   as well and the round is repeated, as a scripted step.
6. Repair of the touched paths alone: setup at SS and hold at FF, every other cell and net held
   as it is. New cells start as RVT. Cells on the touched paths take a faster twin of the same
   outline (RVT to LVT, LVT to SLVT) where the setup margin needs it, and then go back a step at a
   time while the margin holds, so the Vt mix moves as little as the timing allows. The repair
   cells are routed incrementally as in step 5.
7. Fill, extraction, GDS merge with the released tile, the equivalence proof of the ECO top
   against the patched RTL, and the hand-off views of the ECO top.

The ECO's own sign-off configuration takes the top's limits unchanged, reads the patched copy as
design and bench, the ECO database as layout and the released tile views, and holds the ports,
pins, pin order, outline, clock tree and placement of the released top frozen. Only the removed
cells are excepted from the placement keep.
