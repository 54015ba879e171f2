=========================
SAGITTA-BPS interface
=========================

SAGITTA-BPS takes one block of eight 16-QAM symbols per main clock cycle on its west edge
and returns four soft bits for each symbol on its east edge, a fixed number of cycles later.
A byte-wide configuration ring on its own clock, also on the east edge, writes the LLR
weight table and the unwrapper settings and reads back status. This document describes
everything that can be seen at the ports of the top (``sagitta_bps``) and of the tile
(``bps_tile``), and through the ring's registers. The function behind the ports is in the
specification, *SAGITTA-BPS specification*.

Ports of the top
================

Every input is sampled on the rising edge of its clock, and every output except the scan
outputs comes straight from a register.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 6 10 54

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - west
     - (clock)
     - Main clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - west
     - async
     - Main reset, active low, synchronized inside
   * - ``in_valid``
     - in
     - 1
     - west
     - ``clk``
     - The eight symbols on ``in_data`` are a block
   * - ``in_data``
     - in
     - 112
     - west
     - ``clk``
     - Eight symbols, format below
   * - ``out_valid``
     - out
     - 1
     - east
     - ``clk``
     - ``out_llr`` holds the LLRs of a new block
   * - ``out_llr``
     - out
     - 192
     - east
     - ``clk``
     - 32 LLRs, format below
   * - ``ring_clk``
     - in
     - 1
     - east
     - (clock)
     - Ring clock, 8 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - east
     - async
     - Ring reset, active low, synchronized inside
   * - ``ring_in_valid``
     - in
     - 1
     - east
     - ``ring_clk``
     - A frame byte is on ``ring_in_data``
   * - ``ring_in_data``
     - in
     - 8
     - east
     - ``ring_clk``
     - Frame byte from the previous node
   * - ``ring_out_valid``
     - out
     - 1
     - east
     - ``ring_clk``
     - A frame byte is on ``ring_out_data``
   * - ``ring_out_data``
     - out
     - 8
     - east
     - ``ring_clk``
     - Frame byte to the next node, 0 while ``ring_out_valid`` is low
   * - ``scan_en``
     - in
     - 1
     - west
     - static
     - Scan shift enable and test enable of every clock gate, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - west
     - ``clk``
     - Main-domain scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - east
     - ``clk``
     - Main-domain scan chain outputs
   * - ``scan_ring_in``
     - in
     - 1
     - east
     - ``ring_clk``
     - Ring-domain scan chain input
   * - ``scan_ring_out``
     - out
     - 1
     - east
     - ``ring_clk``
     - Ring-domain scan chain output

Nothing is placed on the north and south edges. The scan ports carry data only in scan
shift. In the RTL, before scan insertion, ``scan_out`` and ``scan_ring_out`` are 0.

Sample and LLR streams
======================

Formats
-------

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Field
     - Bits
     - Format
   * - I of symbol s (s = 0..7)
     - ``in_data[14s+6:14s]``
     - two's complement, -64..63
   * - Q of symbol s
     - ``in_data[14s+13:14s+7]``
     - two's complement, -64..63
   * - LLR b of symbol s (b = 0..3)
     - ``out_llr[24s+6b+5:24s+6b]``
     - two's complement, range by release below

The range of each LLR on ``out_llr`` depends on the release:

=======================  =====================  =====================
Release                  Sign LLRs (b0, b2)     Magnitude LLRs (b1, b3)
=======================  =====================  =====================
1.0 to 1.2               -32..31                -30..30
1.3 (ECO 1)              -31..31                -30..30
1.4 (base 2)             -31..31                -30..30
1.5 (ECO 2)              -31..31                -30..30
1.6 on                   -31..31                -30..30
=======================  =====================  =====================

From release 1.3 on, no LLR is ever ``100000``, so a decoder that reads sign and magnitude can
take every code. The saturation count from release 1.3 on also counts a block whose only clamp
was a rounded -32 (specification, *LLR unit*).

Symbol 0 is the earliest in time. The four LLRs of a symbol are, in order, the I sign bit
(b0), the I magnitude bit (b1), the Q sign bit (b2) and the Q magnitude bit (b3), with the
Gray map of the specification (section *LLR unit*). A positive LLR means that the bit is
more likely 0.

Timing
------

The input is valid-qualified. A block is taken in every cycle in which ``in_valid`` is high,
with no back-pressure, so the full rate is eight symbols per cycle. ``in_data`` is ignored
while ``in_valid`` is low, but the cycle still counts as a block of eight symbols with zero
distance in the windows of its neighbours (a gap changes the LLRs of the valid symbols within
32 symbol slots of it).

The LLRs of the block that is on ``in_data`` with ``in_valid`` in cycle t are on ``out_llr``
with ``out_valid`` in cycle t + PHASES + 12, which is t + 28 at PHASES = 16. The latency never
varies, and ``out_valid`` is ``in_valid`` delayed by exactly that much (outside resets). While
``out_valid`` is low, ``out_llr`` holds the LLRs of the last valid block, or 0 if there was
none since the end of the last main reset. For example:

=====  ============  ===========  =============  =============
Cycle  ``in_valid``  ``in_data``  ``out_valid``  ``out_llr``
=====  ============  ===========  =============  =============
100    1             A            0              0
101    0             (ignored)    0              0
102    1             B            0              0
128    0             (ignored)    1              LLR(A)
129    0             (ignored)    0              LLR(A)
130    0             (ignored)    1              LLR(B)
131    0             (ignored)    0              LLR(B)
=====  ============  ===========  =============  =============

Here LLR(A) depends on the gap in cycle 101, which counts as eight zero distances.

Ports of the tile
=================

The tile is hardened once and placed PHASES times in a row. Its west pins and east pins
carry the same buses at the same heights, so tile k's outputs drive tile k+1's inputs
directly. The chain buses are packed per lane s like ``in_data``.

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 7 56

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - north
     - Main clock
   * - ``scan_en``
     - in
     - 1
     - north
     - Scan shift enable and clock-gate test enable
   * - ``phase_index``
     - in
     - 4
     - north
     - Strap, the tile's test phase k (tied by the top); values of PHASES and above select C = 128, S = 0
   * - ``feed_valid_in``, ``feed_data_in``
     - in
     - 1, 112
     - west
     - Sample feed, format of ``in_valid``, ``in_data``
   * - ``rst_in``
     - in
     - 1
     - west
     - Reset wave, active high, synchronous
   * - ``best_metric_in``
     - in
     - 120
     - west
     - Best window metric so far, lane s at ``[15s+14:15s]``
   * - ``second_metric_in``
     - in
     - 120
     - west
     - Second-best metric so far, same packing
   * - ``best_phase_in``
     - in
     - 32
     - west
     - Phase index of the best metric, lane s at ``[4s+3:4s]``
   * - ``best_symbol_in``
     - in
     - 112
     - west
     - Rotated symbol of the best metric, packed like ``in_data``
   * - ``scan_in``
     - in
     - 16
     - west
     - Scan chain inputs
   * - ``feed_valid_out``, ``feed_data_out``
     - out
     - 1, 112
     - east
     - Sample feed, one cycle after the input
   * - ``rst_out``
     - out
     - 1
     - east
     - Reset wave, one cycle after ``rst_in``
   * - ``best_valid_out``
     - out
     - 1
     - east
     - The chain outputs hold a new block
   * - ``best_metric_out``, ``second_metric_out``, ``best_phase_out``, ``best_symbol_out``
     - out
     - 120, 120, 32, 112
     - east
     - Chain after this tile's test phase
   * - ``scan_out``
     - out
     - 16
     - east
     - Scan chain outputs

The chain inputs carry no valid. A tile uses its own pipeline valid, and the top ties tile
0's chain inputs to 32767 for both metrics, phase 0 and symbol 0.

Tile timing, counted from the cycle x in which a block is on ``feed_*_in``:

- ``feed_*_out`` shows the block in cycle x + 1.
- The chain inputs for the same block must be on ``best_*_in`` and ``second_metric_in`` in
  cycle x + 8. In the row this is what tile k-1's ``best_*_out`` shows in that cycle.
- ``best_valid_out`` and the chain outputs show the block in cycle x + 9.
- ``feed_data_out`` holds while ``feed_valid_out`` is low, and the chain outputs hold while
  ``best_valid_out`` is low. All are 0 after a reset until the first valid block.
- If ``rst_in`` is high in cycle x, ``rst_out`` is high in cycle x + 1, every other output is
  0 from cycle x + 2, and a block on ``feed_*_in`` in cycle x + 1 is dropped. The first block
  taken after ``rst_in`` falls is the one on ``feed_*_in`` in the second cycle with ``rst_in``
  low.

Configuration ring
==================

The chip strings its demappers on one ring. The ring controller sends frames into the first
node and receives them back from the last one. Each node has one register stage, so a byte
on ``ring_in_*`` in ring cycle n is on ``ring_out_*`` in cycle n + 1, possibly changed.

Framing
-------

A frame is a run of consecutive cycles with ``ring_in_valid`` high. ``ring_in_valid`` must
stay high for the whole frame and must be low for at least one cycle between two frames.
Every frame has five bytes.

=====  ========  =================  ==========================================================
Byte   Name      Sent as            What the node forwards
=====  ========  =================  ==========================================================
0      HOP       distance in nodes  HOP - 1 (mod 256). The node is the target if HOP = 0
1      CMD       command            unchanged
2      ADDR      register           unchanged
3      DATA      write data         read data if the frame is a READ for this node (also in a
                                    frame that ends before byte 4), else unchanged
4      STATUS    0x00               the status byte if the node is the target, else unchanged
=====  ========  =================  ==========================================================

The controller addresses the node n places down the ring (the first node is 0) with HOP = n.
After passing N nodes, a frame comes back with HOP - N (mod 256), so a NOP sent with HOP =
255 returns 255 - N and counts the nodes. A frame whose STATUS comes back as 0x00 was
executed by no node.

Only the target executes the frame, in the cycle that it takes byte 4. A frame of more than
five bytes is executed on its first five, and the rest passes unchanged. A frame of fewer
than five bytes is forwarded (with HOP decremented) and executed by no node. The node sends
byte 3 before it can see whether byte 4 follows, which is why a short READ still returns its
data. A read has no side effects, so nothing else happens. Two frames with no low cycle between
them are one long frame.

Commands
--------

=====  ============  ==========================================================
CMD    Name          Effect at the target
=====  ============  ==========================================================
0x00   NOP           none (status only)
0x01   WRITE         writes DATA to register ADDR
0x02   READ          returns register ADDR in place of DATA
0x03   COMMIT        copies the whole shadow configuration to the main domain
0x04   SNAPSHOT      copies the main domain's status counters to the snapshot
other  (BAD)         none, status BAD
=====  ============  ==========================================================

COMMIT and SNAPSHOT ignore ADDR and DATA.

Status byte
-----------

===  ===============  ==============================================================
Bit  Name             Set when
===  ===============  ==============================================================
0    DONE             always, by the target
1    REFUSED_RESET    COMMIT or SNAPSHOT refused because the main domain is in reset
2    REFUSED_BUSY     COMMIT or SNAPSHOT refused because its handshake is not idle
3    BAD              unknown command, or a WRITE or READ of an address that does
                      not allow it
4    CUT              ``commit_cut`` or ``snapshot_cut`` is set after this frame's own
                      effect
7:5  (zero)
===  ===============  ==============================================================

REFUSED_RESET takes priority over REFUSED_BUSY, so at most one of them is set. The usual
values are 0x01 (done), 0x03 (refused, main in reset), 0x05 (refused, busy) and 0x09 (bad),
each with 0x10 added while a cut flag is set.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 11 22 9 9 49

   * - ADDR
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00..0x07
     - shadow weight table
     - RW
     - see below
     - Byte i holds weight 2i in [3:0] and weight 2i+1 in [7:4]
   * - 0x08
     - shadow control
     - RW
     - 0x16
     - [3:0] gap shift, [4] unwrapper enable, [7:5] read 0 and ignore writes
   * - 0x10, 0x11
     - snapshot slip count
     - RO
     - 0x00
     - Slip count [7:0], [15:8] from the last snapshot; rule by release below
   * - 0x12, 0x13
     - snapshot saturation count
     - RO
     - 0x00
     - Saturation count [7:0], [15:8] from the last snapshot
   * - 0x14
     - flags
     - mixed
     - 0x00
     - See the next table
   * - 0x15
     - snapshot main cut
     - RO
     - 0x00
     - [0] ``main_cut`` from the last snapshot, [7:1] read 0
   * - other
     - (none)
     -
     -
     - READ returns 0 with BAD, WRITE is ignored with BAD

The slip count counts valid blocks in which the winning phase stepped across a quarter-turn
boundary in any lane, whether the unwrapper is enabled or not, and stops at 0xFFFF
(specification, *Unwrapper*). Software can therefore read the raw step rate with the unwrapper
disabled before it decides to enable it. Only the quadrant correction follows the enable. The
rule came in with release 1.5:

=======================  ==================================================  ====================================
Release                  Blocks counted                                      Where the rule is
=======================  ==================================================  ====================================
1.0 to 1.4               those with a step, only while the unwrapper is      RTL
                         enabled
1.5                      those with a step, whether the unwrapper is         ECO 2, metal only on base 2's
                         enabled or not                                      routed top
1.6 on                   the same as 1.5                                     RTL, from base 3
=======================  ==================================================  ====================================

The shadow resets to the default configuration, which is also what the main domain's active
configuration resets to. The weight table bytes 0x00 to 0x07 reset to 0x42, 0x76, 0x98, 0xBA,
0xCC, 0xDD, 0xEE and 0xFF (entries 2 4 6 7 8 9 10 11 12 12 13 13 14 14 15 15). A WRITE to a
read-only address (0x10 to 0x13, 0x15) is ignored with BAD. The shadow is read back as written
and does not show the active configuration.

Flags register (0x14):

===  ===================  ======  =============================================================
Bit  Name                 Access  Meaning
===  ===================  ======  =============================================================
0    ``commit_cut``       W1C     A main reset cut a commit handshake. Sticky
1    ``snapshot_cut``     W1C     A main reset cut a snapshot handshake. Sticky
2    main in reset        RO      The ring side sees the main domain in reset, from shortly after
                                  ``rst_n`` falls until the east reset is seen low again
                                  (specification, *Handshakes and resets*)
3    commit busy          RO      The commit handshake is not idle
4    snapshot busy        RO      The snapshot handshake is not idle
7:5  (zero)               RO
===  ===================  ======  =============================================================

A WRITE to 0x14 clears bit 0 and bit 1 where DATA has a 1, ignores the other bits and is not
BAD. Reads have no side effects on any register.

Commit and snapshot as seen from the ring
=========================================

A COMMIT at its target is refused with REFUSED_RESET while the ring side sees the main domain
in reset (flags bit 2), and refused with REFUSED_BUSY while the commit handshake is busy
(flags bit 3). Otherwise it is accepted. In the ring_clk edge that takes byte 4, the whole
shadow (weight table, gap shift, unwrapper enable) is copied into a transfer register and the
handshake starts. The shadow is writable again from the next frame on, and later writes do
not change the copy in flight. The main domain loads the copy into its active configuration
at one clk edge, and all fields change together between two blocks.

A SNAPSHOT follows the same refusal rules with its own busy bit (flags bit 4). When it is
accepted, the main domain takes its slip count, its saturation count and ``main_cut`` at one
clk edge, clears ``main_cut``, and the ring side loads them into registers 0x10 to 0x13 and
0x15 before the busy bit clears. The two counts and the cut bit always come from the same clk
edge.

The two handshakes are independent and can be in flight together. With the clocks at their
nominal periods, a handshake runs as follows, counted in ring_clk edges from the accepting
edge R0:

======  ==============================================================================
Edge    Event
======  ==============================================================================
R0      Accepted. Busy from here on
R0+     The main domain loads (commit) or takes the counts (snapshot), 2 to 3 clk cycles
        after R0
R3      The acknowledge is seen by the ring side. Snapshot registers load
R6      Last edge at which the handshake is busy. An accept is possible from R7 on
======  ==============================================================================

These edges follow from the two-flop synchronizers and are given for orientation only.
Verification must take the status byte and the busy bits as the record of what happened,
because the outcome at the boundary depends on the phase of the two clocks. Frames sent at
the shortest spacing (five bytes and one idle cycle) put byte 4 of consecutive frames six
cycles apart, so with these nominal edges every second COMMIT in such a burst is refused.

Resets as seen at the ports
===========================

The minimum lengths of ``rst_n`` and ``ring_rst_n`` and the first cycle in which each
interface accepts a transfer after its reset are given in the specification (section
*Resets*). Their effects at the ports are:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Seen at
     - ``rst_n`` low (main reset)
     - ``ring_rst_n`` low (ring reset)
   * - ``out_valid``, ``out_llr``
     - The blocks still in the pipeline are dropped, then both are 0 until the first block
       taken after the reset comes out
     - Not affected
   * - Active configuration
     - Back to the default
     - Kept
   * - Slip and saturation counts, ``main_cut``
     - Cleared
     - Kept (``main_cut`` can be set, see below)
   * - ``ring_out_*``
     - Not affected. Frames are forwarded and executed. COMMIT and SNAPSHOT are refused with
       REFUSED_RESET while flags bit 2 is set
     - ``ring_out_valid`` is 0. No byte is forwarded or executed
   * - Shadow, snapshot registers, flags 0 and 1
     - Kept
     - Back to their reset values
   * - Handshake in flight
     - Cut, with ``commit_cut`` or ``snapshot_cut`` set, if the ring side sees the east reset
       before the handshake ends. The active configuration is the default after the reset
       either way
     - Dropped on the ring side. ``main_cut`` is set if either handshake is busy when the
       ring reset takes effect. The main side completes a commit whose request it has seen,
       and a snapshot in flight is lost with the snapshot registers

After a main reset the software must commit again to restore a configuration other than the
default. Flags bit 2 is set within one and a half ring_clk cycles of ``rst_n`` reaching the
node, before the east reset rises, and clears up to three ring_clk cycles after the main domain
leaves reset. The delays are derived in the specification (*Handshakes and resets*).

Where requests meet
===================

A node handles one frame at a time, so two frames never meet in one cycle at one node. The
cases below are those where a frame meets a handshake in flight, a reset, or activity in the
main domain.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - WRITE to the shadow, then COMMIT
     - The commit carries the shadow as left by every earlier frame.
   * - COMMIT, then WRITE in the next frame
     - The commit carries the shadow as it was at its own byte 4. The write changes only the
       shadow, and a read-back returns the new value.
   * - COMMIT while a commit is busy
     - Refused with REFUSED_BUSY. The transfer register and the handshake in flight are not
       changed.
   * - COMMITs at the shortest frame spacing
     - Each one is either accepted (status 0x01) or refused (status 0x05). Once the bursts
       settle, the active configuration is the shadow as it was at the last accepted one.
   * - COMMIT and SNAPSHOT in flight together
     - Independent. The order in which their main-side loads happen is free.
   * - SNAPSHOT while the main domain counts
     - The counts are taken at one clk edge after the accepting ring_clk edge and before the
       busy bit clears. A block is counted at the edge that loads it into the unwrapper
       register (slip count) or into the output register (saturation count). A block counted
       at the taking edge or later is in the next snapshot.
   * - SNAPSHOT while a snapshot is busy
     - Refused with REFUSED_BUSY.
   * - READ of 0x10..0x13 or 0x15 while a snapshot is busy
     - Returns either the previous or the new snapshot. Once the busy bit reads 0, every read
       returns the new one, and both bytes of a count come from the same snapshot.
   * - READ of the flags register
     - Bits 0 and 1 are the sticky flags, bits 2 to 4 are live, all as of the cycle that
       takes byte 3. The CUT bit in the same frame's status is taken one cycle later, after
       the frame's own effect.
   * - WRITE 1 to clear a cut flag in the cycle that a new cut sets it
     - The set wins. The flag stays 1, and CUT is 1 in that frame's status.
   * - COMMIT or SNAPSHOT during a main reset
     - Refused with REFUSED_RESET (status 0x03) while flags bit 2 is set. Bit 2 is set before
       the east reset rises, so none is accepted at a ring_clk edge at which the east reset is
       high. One accepted shortly before bit 2 is set goes on and meets the reset as a
       handshake in flight (below).
   * - COMMIT or SNAPSHOT at the end of a main reset
     - Refused with REFUSED_RESET until flags bit 2 clears, up to three ring_clk cycles after
       the main domain leaves reset.
   * - Main reset while a handshake is in flight
     - The ring side cuts a handshake that is requesting or releasing when it sees the east
       reset, not on flags bit 2 alone. It drops its request, sets ``commit_cut`` or
       ``snapshot_cut`` and waits for the acknowledge to fall. A handshake that the main side
       has already answered can also end normally. Either way the active configuration is the
       default after the reset.
   * - Ring reset while a handshake is in flight
     - The ring side drops both requests with the rest of its state and returns to idle once
       the acknowledges are low. If either handshake is busy (R0 to R6 in *Commit and
       snapshot as seen from the ring*) at the edge at which the ring reset takes effect, the
       node passes this to the main side, which sets ``main_cut`` unless it is in reset
       itself. The main side also sets ``main_cut`` if it sees the ring
       reset while its own synchronized request or its acknowledge is high. It finishes a
       commit whose request it has seen (the active configuration changes). The next snapshot
       reports ``main_cut`` at 0x15. A ring reset after both handshakes have ended only clears
       the snapshot registers with the rest of the ring state.
   * - Frame during a main reset
     - Forwarded and executed as usual, except for the refusals above.
   * - Frame during a ring reset
     - Not forwarded and not executed.
   * - Ring reset in mid-frame
     - The node stops forwarding within three ring_clk cycles of ``ring_rst_n`` falling, so
       the next node sees a short frame and does not execute it. The rest of the frame after
       the release is dropped. At most this one frame is lost, and the controller sees it
       come back short or not at all.
   * - Frame of fewer or more than five bytes
     - Fewer: forwarded with HOP decremented, executed by no node. More: executed on the first
       five bytes.
   * - Unknown command, or WRITE or READ of a disallowed address
     - No effect, status 0x09 (plus CUT).
   * - Commit load in the main domain while blocks stream
     - The new configuration applies between two blocks in each unit. The unwrapper uses the
       new enable one block before the LLR unit uses the new gap shift and table.

Worked examples
===============

All bytes are hexadecimal. The node is the first on the ring, at its reset values, and every
frame is followed by one idle cycle.

A READ of weight byte 0 (entries 0 and 1) and the byte-level timing. The node's output is
one cycle behind its input. Position 0 is the first valid byte after a low cycle.

=====  =================  =========  ===================  ====================================
Cycle  ``ring_in_*``      Position   ``ring_out_*``       Note
=====  =================  =========  ===================  ====================================
0      0, any             idle       0, 00
1      1, 00              0          0, 00                HOP 0: this node is the target
2      1, 02              1          1, FF                HOP - 1
3      1, 00              2          1, 02
4      1, 00              3          1, 00
5      1, 00              4          1, 42                read data in place of DATA
6      0, any             idle       1, 01                status DONE
7      0, any             idle       0, 00
=====  =================  =========  ===================  ====================================

Frames in and out of the target node (HOP = 00 on arrival):

=========================================  ================  ================  ==========================
Request                                    In                Out               Note
=========================================  ================  ================  ==========================
WRITE control, gap shift 5, unwrap on      00 01 08 15 00    FF 01 08 15 01
READ control                               00 02 08 00 00    FF 02 08 15 01
COMMIT                                     00 03 00 00 00    FF 03 00 00 01    accepted
READ flags in the next frame               00 02 14 00 00    FF 02 14 08 01    commit busy
COMMIT six cycles after the first          00 03 00 00 00    FF 03 00 00 05    refused, busy
SNAPSHOT                                   00 04 00 00 00    FF 04 00 00 01    accepted
READ slip count [7:0] after it settles     00 02 10 00 00    FF 02 10 05 01    a count of 5 
WRITE to a read-only address               00 01 10 AA 00    FF 01 10 AA 09    BAD
Unknown command                            00 07 00 00 00    FF 07 00 00 09    BAD
COMMIT during a main reset                 00 03 00 00 00    FF 03 00 00 03    refused, reset
READ flags after a cut commit              00 02 14 00 00    FF 02 14 05 11    cut, main in reset, CUT
Clear ``commit_cut``                       00 01 14 01 00    FF 01 14 01 01    CUT now 0
=========================================  ================  ================  ==========================

A frame on its way to the third node (HOP = 02) passes this node as 01 and is not changed
otherwise: ``02 01 08 15 00`` leaves as ``01 01 08 15 00``. The third node receives it with
HOP 00 and returns ``FF 01 08 15 01``, and every later node decrements HOP again.

A frame cut short by a reset upstream, ``00 01 08`` followed by a low cycle, leaves this node
as ``FF 01 08`` and is not executed.
