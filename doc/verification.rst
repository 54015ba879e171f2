Verification
============

Both levels have a self-checking testbench, written from the specification apart from the RTL.
Each carries its own SystemVerilog model of the design (``tb/bps_ref_pkg.sv``), which is
independent of the Python reference model. The two models meet in the ``vectors`` run, which
replays the cases that ``model/make_cases.py`` writes into ``tests/cases``. Every output is
compared in every cycle, valid or not, so the hold behaviour between valid blocks is checked too.

Top-level runs
--------------

The top's bench toggles ``clk`` at the period that the sign-off passes in and ``ring_clk`` at
8 ns. It offsets ``ring_clk`` by 0.3 ps so that no two edges of the two clocks meet, and its
model follows the synchronizers cycle by cycle, including the ring node's sample of ``rst_n`` on
the falling ``ring_clk`` edge.

==================  ===================================================================
Run                 What it covers
==================  ===================================================================
``workload``        a sustained stream at eight symbols a cycle with no gap; prints
                    ``FIGURE symbols_per_cycle`` and ``FIGURE latency_cycles``; asserts a
                    latency of exactly PHASES + 12; a burst with every distance at its
                    maximum
``gaps``            single invalid blocks, short and long idles, symbol by symbol
``main_reset``      a main reset in mid-traffic with a non-zero quadrant count, ten
                    times; the last block before it and the first after it; in every
                    trial a COMMIT aimed at the first ring edge after it ends, or in
                    every third trial at the last ring edge before (see Main reset run);
                    then the ``reset_refusal`` trials
``ring_reset``      a ring reset in mid-traffic and in mid-frame, 24 times; frames from the
                    first cycle after it ends; shadow back to defaults, active copy kept;
                    then the ``ring_reset_cut`` trials
``reset_commit``    each reset alone and both together at their minimum lengths, started
                    in every cycle of a commit (main reset at 114 starts, ring reset at 14,
                    both together at 29)
``reset_snapshot``  the same sweep over a snapshot
``ring``            the register map, unknown commands and addresses, frames for other
                    nodes, short and long frames, a commit followed at once by a write, a
                    commit during a main reset, counters through a snapshot
``busy``            back-to-back commits at the shortest frame spacing; the active table
                    must be the one that the statuses imply
``extremes``        samples of -64 and +63 on every lane, blocks at maximum distance with
                    a gap shift of 0, the saturation count
``ramp``            a carrier ramp up through all four quadrants and back, every LLR sign
                    against the transmitted bits, the slip count, the unwrapper disabled
``vectors``         the three cases of the Python model, cycle by cycle with the counts
``config``          random configurations committed during traffic with gaps, mixed
                    with resets and snapshots, with each reset held at its minimum at
                    least once and both together at the end (seed 2)
``reset_refusal``   (also alone) a COMMIT, a SNAPSHOT and a READ of the flags register whose last
                    byte lands at each of the three ring edges before the rise of the
                    east reset and the two after it, in 40 minimum main resets with no
                    gaps in the stream. A command taken with the east reset high must
                    be refused with 0x03, and every status and flags bit 2 must follow
                    the node's sample of ``rst_n``
``ring_reset_cut``  (also alone) a minimum ring reset falling in each ring cycle from three before to
                    six after the edge that takes byte 4 of a COMMIT, and of a SNAPSHOT.
                    The next SNAPSHOT must report ``main_cut`` at 0x15 wherever the
                    reset acted while a handshake was busy, also after a snapshot that
                    took a set ``main_cut`` and was cut in turn
==================  ===================================================================

The sign-off takes twelve runs of the bench at most, so the ``reset_refusal`` and
``ring_reset_cut`` trials run at the end of ``main_reset`` and ``ring_reset``. Each can also be
run alone by its name.

Reset lengths
~~~~~~~~~~~~~

The bench takes the minimum length of each reset from the specification (*Resets*, *Minimum
lengths*) and the periods that it drives. It measures the clk period at the start of each run,
before any reset is released. For ``rst_n`` it rounds the longer of 40 clk cycles and 5 ring_clk
cycles up to whole clk cycles, and for ``ring_rst_n`` the longer of 5 ring_clk cycles and 8 clk
cycles up to whole ring_clk cycles. It takes one millionth of a cycle off before rounding up,
because a minimum of exactly whole cycles otherwise rounds up once more. At 0.8 ns, for example,
the measured period makes 40 ns slightly more than 50 periods, and without the margin the bench
held 51 cycles. Each run prints the two counts first::

  reset minimums: rst_n 43 clk cycles, ring_rst_n 5 ring_clk cycles

Every reset that a run means to be short is held for exactly these counts. A longer reset is the
larger of its own length and the minimum, so it keeps its length at 943 ps and never falls below
the minimum at another period. At 943 ps the runs hold the following lengths:

=========================  ====================================  ==============================
Run                        ``rst_n`` low (clk cycles)            ``ring_rst_n`` low (ring_clk
                                                                 cycles)
=========================  ====================================  ==============================
start of a run             51 (50, then to the next falling      6
                           ring edge and clk edge)
start of an extra run      60 (54, then the same)                7
``main_reset``             43 in trials 0, 3, 6, 8 and 9, 47
                           and 54 in the others
``ring_reset``                                                   5 in every third trial, 6 and
                                                                 7 in the others
``reset_commit``,          43                                    5
``reset_snapshot``
``reset_refusal``          43
``ring_reset_cut``                                               5
``ring``                   440
``vectors``                43 before each case
``config``                 43 for the first, 40 to 70 drawn      5 for the first, 5 to 8 for
                           and raised to 43 for the others, 43   the others, 5 at the end
                           at the end
``aimed_commit`` (extra    43 in trials 0, 3, 6, 9, 12 and 15,
bench)                     44 to 64 in the others, then up to
                           two ring cycles while they aim
=========================  ====================================  ==============================

The ``config`` run draws a length for every reset of its eight rounds, but it holds the first
main reset and the first ring reset at exactly the minimum. The length is drawn all the same, so
the random numbers of the run come in the same order as before. A run that drew no reset of one
kind holds one at the minimum after the rounds, and every run then holds both resets together at
the minimum, which the rounds never do. These closing resets come while traffic still runs and are
followed by the same waits as in the rounds. Besides the count check below, the run fails unless
it held at least one pulse of each reset at the minimum. Over seeds 1 to 40 in the simulator it
held two or three of ``rst_n`` and two to four of ``ring_rst_n``, where before 34 of those seeds
held no ``rst_n`` at the minimum. On a copy whose rounds kept every drawn length and had no closing resets, seed 2 failed
with::

  ERROR cycle 8495 ring cycle 1001 resets at the minimum: 0 of rst_n, 1 of ring_rst_n, not one of each

In the simulator every later reset of the rounds kept its length at seeds 1 to 40, because each
process draws from its own stream. The sign-off's simulator draws the traffic and the rounds from
one stream, so there a shorter first reset moves the later draws, and 26 of those 40 seeds ran
other rounds than before (seed 2 now takes one snapshot where it took none).

The sweeps of ``reset_commit`` and ``reset_snapshot`` start the command frame 60 clk cycles into
each start. The main reset sweeps begin at an offset of minus the reset's length (-43), where the
first reset ends as the frame starts, as the 40-cycle resets did at -40. From -40, the first
43-cycle reset was still seen by the ring side when byte 4 arrived and its commit was refused, so
the sweep lost the case of a reset that ends just before the command. The ring reset sweep keeps
its range, since its length is unchanged.

The bench also times every low pulse of both resets against the minimum at the periods that it
measures. A pulse shorter than the minimum fails the run. A pulse asked for at the minimum count
fails as well unless it ends less than one period of its own clock after the minimum, which
catches a count rounded up too far. On a copy of the bench whose ``main_reset`` task held
``rst_n`` one cycle short, ``vectors`` failed with::

  ERROR cycle 144 ring cycle 17 rst_n low for 39.6060 ns, shorter than its minimum of 40.0000 ns

With the count one cycle too high, ``main_reset`` failed with ``rst_n low for 41.4920 ns, not
within one period of its minimum of 40.0000 ns``. With the ring reset one cycle short,
``ring_reset`` failed at 32 ns, and with the extra bench's minimum trials one cycle short,
``aimed_commit`` failed at 39.6060 ns.

The timing alone does not catch a run that asks for a longer reset where it means the minimum,
because such a pulse is only held to the lower bound. So each run also counts the resets that it
means to hold at the minimum, where it chooses them and apart from the length that it then asks
for, and the pulse checks count the pulses asked for at the minimum that ended within one period
of it. The two counts must be equal at the end of the run, for ``rst_n`` and ``ring_rst_n``
apart. A longer reset raised to the minimum counts on both sides, as a drawn length of 40 to 43
cycles in ``config`` does at 943 ps. At 943 ps the runs hold these counts at every seed:

======================================  ===========  ==============
Run                                     ``rst_n``    ``ring_rst_n``
======================================  ===========  ==============
``main_reset``                          45           0
``ring_reset``                          0            29
``reset_commit``, ``reset_snapshot``    143          43
``reset_refusal``                       40           0
``ring_reset_cut``                      0            21
``vectors``                             3            0
``config``                              as drawn     as drawn
``aimed_commit`` (extra bench)          6            0
======================================  ===========  ==============

The top's runs print both counts at the end::

  resets at the minimum: 143 of rst_n and 43 of ring_rst_n, 143 and 43 meant

On a copy whose sweeps asked for ``rst_n`` one cycle over the minimum, ``reset_commit`` and
``reset_snapshot`` failed at seed 1 with the line below (cycle 129542 in ``reset_snapshot``). The
bench before the count passed ``reset_commit`` with the same change. With the ring reset sweep one
cycle over, both failed with ``ring_rst_n held at the minimum 0 times, 43 meant``, and with the
minimum trials of ``main_reset`` one cycle over, that run failed with ``0 times, 5 meant``::

  ERROR cycle 89465 ring cycle 10546 rst_n held at the minimum 0 times, 143 meant

The extra bench marks its minimum trials itself rather than from the length, so a minimum trial
held one cycle over fails at once on its timing (``rst_n low for 41.4920 ns``), as well as on
its aim.

A design that needs a longer reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification's minimum of ``rst_n`` rests on the ring side seeing the east reset in enough
ring_clk samples to drop a handshake that the reset cuts (*Resets*, *Minimum lengths*). The fault
``tests/faults/late_request_drop.patch`` breaks that part of the derivation: its ring node drops a
request in flight at a main reset only at the sixth ring_clk sample of the east reset, and takes
the cut flag from the first sample only. A 43-cycle reset at 943 ps gives five samples at most
phases and six at a few, so the node keeps such a request high, the main side leaves reset with
the synchronized request high and its previous value at 1, loads nothing and never acknowledges,
and the handshake stays busy for good. The top's sign-off plants it as a fault (``fails =
"bench"``), and its own ``reset_commit`` run fails with::

  ERROR cycle 19894 ring cycle 2345 ring_out_data: design 08, model 00000000

which is the flags register read after the sweep's cut commit, with the commit still busy. Its
``reset_snapshot`` fails the same way (cycle 39737, ``design 10``). ``main_reset`` passes on it,
since no handshake is in flight when its resets start. In the simulator the same two runs fail at
seeds 1 to 3, and the top bench's other ten runs and ``aimed_commit`` pass. On a copy of the bench whose minimum was raised
to 52 clk cycles (six ring_clk samples at every phase), ``main_reset``, ``ring_reset``,
``reset_commit``, ``reset_snapshot``, ``vectors`` and ``config`` passed on the fault at seeds 1 to 3, so it is
the reset's length that the copy needs. It still failed at 44, 46, 48 and 50 cycles and passed at
51. Two other copies drawn from the derivation were run before this one. A third synchronizer flop
on the ring side's view of the east reset fails ``main_reset`` and ``reset_commit`` at every reset
length, because it moves the refusal by one ring edge, not because the reset is short. A drain that
ends one ring_clk cycle later passed ``main_reset``, ``reset_commit`` and ``reset_snapshot``, since
the drain ends long before the ring side sees the main domain leave reset (see *Known gaps*).

Main reset run
~~~~~~~~~~~~~~

Each of the ten trials of ``main_reset`` sends one COMMIT aimed at the end of its main reset.
In seven trials byte 4 reaches the node at the first ring edge that sees the main domain out of
reset, and the COMMIT must be accepted. Trials 2, 5 and 8 aim one ring edge early, at the last
edge that still sees the main domain in reset, and the COMMIT must be refused. The two kinds run
at every seed, so the run covers both sides of the edge. The delays from ``rst_n`` to that edge
are counted as in *Aimed commit* below. The bench drives ``rst_n`` itself, so it plans the frame
when the reset starts. From the time at which ``rst_n`` will rise and the clk period that it
measures, it finds the clk edge at which the east reset will end, and on each falling ring edge
it counts the ring edges up to the target. The frame starts when the target is the fifth rising
edge ahead (the sixth for an early trial), which is before ``rst_n`` rises where the east reset
ends less than 1.6 ns ahead of the ring edge that samples it. Trials 1, 5 and 9 choose the clk
edge at which their reset starts so that the east reset ends less than one clk period ahead of a
ring edge, and fail if no such edge comes within 3000 clk cycles. The other trials start the
reset in the cycle after the quadrant count is seen to be non-zero. Trials 0, 3, 6, 8 and 9
hold ``rst_n`` low for the minimum, and the frame is planned from that length. Trial 8 is an early
trial, so a COMMIT is refused at the end of a minimum reset as well as accepted.

Each trial checks the following:

=============================  ===================  ===================  ====================
Check                          Aimed at the edge    One edge early       Read from
=============================  ===================  ===================  ====================
end of the east reset          the planned clk      the planned clk      the model
                               edge                 edge
ring edge of byte 4            first out of reset   last in reset        the model
status of the reply            0x01                 0x03                 the design, and the
                                                                         model's status
loads of the shadow            one                  none                 the model
active configuration           the shadow           the defaults         the model
=============================  ===================  ===================  ====================

At the end the run also counts the commits that the model accepted at the first edge out of
reset, which must equal the seven aimed trials. Only the status reads the design. The other checks
read the model alone, so they hold the bench to its aim and cannot fail on a fault of the design.
The design's own load is seen through ``out_llr``. A main reset puts the defaults back into the
active configuration, and the run commits a random configuration before its first trial, so a
design that loads a refused COMMIT, or misses an accepted one, gives other LLRs than the model.

Every trial hit its edge at seeds 1 to 40, both in the simulator and in the sign-off's simulator
with the bench built as the sign-off builds it. Over those runs the east reset ended between
2.8 ps and 8.0 ns before the ring edge that sampled it.

On a copy of the sources whose bench aimed every trial one ring edge late, ``make seeds SEEDS=1
SEED_RUNS=sagitta_bps_tb:main_reset`` failed each trial until the bench stopped at its tenth
error (in trial 5), the first line being::

  ERROR cycle 967 ring cycle 114 aimed commit, trial 0: byte 4 at ring edge 108, first edge out of main reset 107

A copy of the sources whose ring node takes the main reset as the AND of its synchronizer's
output and first flop ends the refusal one ring edge early. Its early COMMIT is accepted, so the
same command failed at seeds 1 and 2 in trial 2, the first early trial. With the resets at their
minimum length, seed 1 failed with::

  ERROR cycle 1408 ring cycle 166 ring_out_data: design 01, model 00000003

and ``out_llr`` differed from the next clk cycle on, as the design loaded the configuration.
A copy of the bench whose short-lead trials asked for a lead below zero failed with
``trial 1: no reset start with a lead under one clk period in 3000 cycles``.

Tile runs
---------

The tile's bench drives the strap pins, the feed, the reset wave and the chain inputs directly.
Its ``workload`` run measures a latency of 9 cycles, from the cycle a block is on ``feed_*_in``
to the cycle its result is on ``best_*_out``. The other runs are ``gaps``, ``reset`` (the wave
in mid-traffic), ``straps`` (all 16 values), ``extremes``, ``ties`` (equal metrics against
arbitrary incoming best and second metrics) and ``mixed`` with two seeds.

Extra top-level bench
---------------------

A second bench of the top (``tb/sagitta_bps_extra_tb.sv``) aims commits at the end of main
resets in traffic with gaps, and reaches the slip count's saturation, which the first bench does
not. It is written from the specification and the interface in the same way, steps the same model
and compares every output in every cycle. The sign-off runs it as an extra bench of the top:

=====================  ===================================================================
Run                    What it covers
=====================  ===================================================================
``aimed_commit``       sixteen main resets in traffic with gaps, six of them at the minimum
                       length, each followed by a COMMIT that reaches the node at the first
                       ring edge that sees the main domain out of reset (seeds 1, 2 and 3)
``slip_saturation``    70,236 valid blocks with the unwrapper disabled, each with a quadrant
                       step; the slip count through four snapshots, before and after it
                       reaches 0xFFFF
=====================  ===================================================================

The four runs took 2.4 s together before the reset change and were not timed again. The
sign-off's time for the twelve runs of the top's own bench was 6.8 s in run R30 (5.9 s in R29),
well inside the sign-off's 40 s for all runs together.

Aimed commit
~~~~~~~~~~~~

The release of a main reset passes PHASES + 4 registers on clk: two synchronizer flops, the input
stage's register, one register per tile and the east reset itself. So the east reset ends at clk
edge 20 at PHASES = 16, counting the first edge that samples ``rst_n`` high as edge 1. The ring side samples the east reset at the first ring edge
after that clk edge and passes it through its second flop at the next one, so the third ring edge
is the first at which a COMMIT is not refused. A frame takes its byte 4 at the fifth rising ring
edge after the falling edge on which it starts.

The bench aims from the reset state of its model. On each falling ring edge it finds how far the
released level has come along those registers, turns the clk edges that remain into a time from
the clock periods it drives, and counts the ring edges up to the target. The frame starts on the
falling edge five rising edges ahead of it. After a release in the first 1.6 ns of a ring cycle
that falling edge comes before ``rst_n`` rises, so the bench then counts from the planned release,
while the whole main domain is still in reset. Each reset is released at a random clk edge within
a ring cycle, and every fourth trial takes the clk edge that ends the east reset closest ahead of
a ring edge. Trials 0, 3, 6, 9, 12 and 15 hold ``rst_n`` low for exactly the minimum. They choose
the release edge first, one minimum ahead, and pull ``rst_n`` low that many cycles before it. They
begin to plan the frame once the model shows the whole main domain in reset, which at 943 ps came
two or three ring cycles before the frame had to start (seeds 1 to 6). The other trials hold
``rst_n`` low for 44 cycles, or the minimum if that is longer, and a drawn 0 to 20 cycles more
before they choose the release edge. Every trial draws that number and the minimum trials ignore
it, so at 943 ps the other trials hold the same drawn lengths as before there were minimum trials.
At seed 1 their whole pulses, which also take the wait for the ring edge, matched the earlier ones
in eight of ten trials and were one cycle shorter in trials 8 and 11, because the shorter minimum
trials before them moved the phase of ``ring_clk``. Over seeds 1 to 40 the east reset ended
between 2.8 ps and 8.0 ns before the ring edge that sampled it.

Each trial checks that byte 4 was taken at the first ring edge at which the model's ring side sees
the main domain out of reset, that the design returned status 0x01, that the shadow was loaded
once, and that the outputs then match the model with the new configuration. All 16 trials hit at
seeds 1 to 40, both in the simulator and in the sign-off's simulator with the bench built as the
sign-off builds the top's own. Copies of the bench that aimed one ring cycle late or early failed.
The late one failed every trial, the first with::

  ERROR cycle 1010 ring cycle 119 aimed commit, trial 0: byte 4 at ring edge 117, first edge out of main reset 116

The early one failed with ``byte 4 at ring edge 115, first edge out of main reset 116`` and
``status 03, 01 expected``, because the design refused the commit while it still saw the reset.

Slip count saturation
~~~~~~~~~~~~~~~~~~~~~

The count can only be seen to hold at 0xFFFF after 65,535 stepping blocks, so the run needs a
stream in which every valid block steps. Three blocks repeat with no gap between them, made of
three symbols: X = (7, 63), which is (48, 48) turned by about 38.7 degrees and is won by tile 15,
Y = (0, 63), which tile 0 wins, and N = (0, 0), which lies at distance 512 in every tile.

=====  =================
Block  Lanes 0 to 7
=====  =================
1      Y X N X Y N X Y
2      X Y N Y Y N X X
3      X Y N Y X N X Y
=====  =================

A window of 32 symbols holds one whole period of 24 and eight more, so the winner follows the
balance of X and Y among those eight. In this order it moves between index 15 and index 0 at least
once in every block, between two of its lanes or against the last lane of the block before, and
the best metric leads the second by at least 42 everywhere. We found the order with the Python
model, which counts a slip for every block of a stream of 3,000, and the bench's model confirms
that every block of the run stepped. The stream stops only after a whole period, because a first
block with nothing after it does not step.

The run disables the unwrapper through a commit and takes one snapshot before the stream and three
while it runs. It fails unless the count matches the blocks sent up to the second snapshot (within
the pipeline's 28 cycles) and reads 0xFFFF at the last two:

=======================  ==========  ================
Blocks before snapshot   Sources     Count that wraps
=======================  ==========  ================
0                        0x0000      0x0000
60,233                   0xEA73      0xEA73
65,832                   0xFFFF      0x0052
70,235                   0xFFFF      0x1185
=======================  ==========  ================

The wrapping count of design review Q2 is the patch ``tests/faults/slip_count_wraps.patch``. On it
the top's own bench passes all twelve runs, ``aimed_commit`` passes, and ``slip_saturation`` fails
at the third snapshot, first at the ring byte and then at its own check::

  ERROR cycle 66800 ring cycle 7874 ring_out_data: design 52, model 000000ff
  ERROR cycle 71330 ring cycle 8408 slip count 0052 after 65832 stepping blocks, ffff expected

A fault's ``fails`` names a sign-off check, and the sign-off's bench check runs the top's own bench
alone, so ``fails = "bench"`` does not catch this patch. Its coverage check runs the extra bench
too, but it counts the failing run as an error and not as a catch. The top's configuration
therefore runs the patch as a fault with a command of its own, ``make seeds SEEDS=1
SEED_RUNS=sagitta_bps_extra_tb:slip_saturation``, which passes on the sources and fails on the
patch, printing ``slip_saturation seed 1: ERROR``.

Seed sweep
----------

``make seeds`` runs every run of the top's and the tile's benches and of the extra bench at seeds
1 to 20 in the simulator, four at a time, each from a start of zeros as in the sign-off's runs. A
run that has a seed of its own in the sign-off's list is run at each of the 20 seeds instead. The
target writes a table of pass and fail for each run and seed, with the first error line of each
failure, to ``build/sim/seeds/table.txt``, and fails if any run failed. The simulator draws other
random numbers than the sign-off's for the same seed, so a seed does not repeat the sign-off's
run.

From the sources, ``make seeds THREADS=4 SEED_JOBS=4`` passed all 420 runs in 8.0 minutes:

=================  ====  ======  ======
Bench              Runs  Passed  Failed
=================  ====  ======  ======
the top's own      12    240     0
the tile's         7     140     0
the extra bench    2     40      0
=================  ====  ======  ======

``main_reset`` hit its ring edge in all 10 trials (three of them one edge early and refused) and
``aimed_commit`` in all 16 at every seed.

Clock gate check
----------------

A clock gate that opens more often than the specification allows changes no output, because an
invalid block enters the distance store as zero distance and every other gated register only
reloads what it holds. So both benches hold each gate to the rule of the specification (section
Clock gating) directly. A gate may pass an edge only while a valid block is in or entering the
registers behind it, or while its domain is in reset. The configuration gate may pass an edge
only in the east reset or at a commit load, and the status gate only at a snapshot capture.

The bench follows the valid blocks itself, from ``in_valid`` and ``rst_n`` at the top (or
``feed_valid_in`` and ``rst_in`` at the tile) and the latencies of the pipeline table, and drops
a block where the reset wave overtakes it. Until the first reset has reached a register, its
block counts as possibly valid, so a run from a random start is not judged too early. Commit
loads and snapshot captures come from the bench's model.

The gates are reached through a ``bind`` into every instance of the kit's clock gate cell
(``ICGx1_ASAP7_75t_R``), in ``tb/bps_gate_check.sv``. Each bound checker finds its gate and tile
from its instance name. A run fails when a gate's clock rises at an edge at which the rule holds
the gate closed. With the plusarg ``gate_check`` it also fails unless every gate of the rule is
found exactly once and every ``bps_clock_gate`` of the RTL holds a checked cell, so that a
renamed gate or a lost binding cannot silence the check.

The sign-off does not let a bench reach inside the design, and a ``bind`` does, so the check is
one of the project's own simulations (``make gate-check``, in CI). It runs the two benches on
the RTL with the bind file added:

===============  ==============================  =======================
Level            Runs with ``+gate_check``       Gate cells
===============  ==============================  =======================
``bps_tile``     ``gaps``, ``mixed`` (seed 1)    6
``sagitta_bps``  ``gaps``, ``config`` (seed 2)   102 (96 in the tiles)
===============  ==============================  =======================

All four runs take under 3 s together. With the window store's enable tied to 1, the top's
``gaps`` run failed at cycle 56 on tile 0's store gate. On the tile with the select gate's
enable widened by one cycle, and on the top with the output register's gate opened one cycle
early or the configuration gate held open during a commit request, the runs failed at the gate.
On a tile whose wrapper held a plain latch instead of the cell, and in a build without the bind
file, ``+gate_check`` failed the run on the missing cells.

Four-state reset simulation
---------------------------

``make xcheck`` runs a short bench of the top in the four-state simulator, once with every
register at X and once from a random two-state start. It checks that ``out_valid`` and
``ring_out_valid`` are never unknown once both resets have had their minimum length, and that
both outputs then match the model. From X the outputs are unknown for the first 20 cycles of
the reset and never after. On a copy of the RTL with the reset of ``out_valid`` removed, the run
from X failed from cycle 42 and the target exited with an error. The run from a random start does
not see that fault, since it has no X.

Scan shift simulation
---------------------

``make scan-sim`` shifts through every scan chain of the placed netlists, once for the tile
(``4_place.v`` of ``bps_tile``) and once for the top (``4_place.v`` of ``sagitta_bps``, with all
sixteen tiles as the tile's placed netlist). The cells are the kit's behavioural models, read
without delays. The kit only has models of its RVT cells, so the LVT and SLVT cells are
wrapped around the RVT model of the same name, which has the same function.

The bench (``tb/bps_scan_tb.sv``) holds ``scan_en`` at 1 and both resets inactive, runs both
clocks at the 10 ns of the ``shift`` mode and feeds each chain its own pseudo-random stream. A
chain passes when its stream comes out at its ``scan_out`` exactly L shifts later, where L is the
chain's length in the stitching report, and in every bit after that. Each scan flop has only
QN, so a chain of odd length returns the stream inverted, and the bench expects that. At the top
a main chain is its west flops, sixteen times the tile's chain of the same index and its east
flops. The ring chain is shifted by ``ring_clk``, which runs a quarter period behind ``clk``, so a
flop of the wrong domain in any chain shortens it by one and fails it. Before each run the target
checks that the stitching report lists every scan flop of the netlist, so the chains together
hold every flop.

On the current placement every chain shifts as stitched:

================  ========  ======================================  ==========
Level             Chains    Length (flops)                          Simulation
================  ========  ======================================  ==========
``bps_tile``      16        124 (chains 7 and 15) or 125            under 1 s
``sagitta_bps``   16 + 1    2052 to 2070, ring chain 225            about 2 s
================  ========  ======================================  ==========

From an empty build folder ``make scan-sim`` took 37 s with 8 threads, nearly all of it
synthesis and layout of both levels, and about 3 s once both levels are placed, so it is part
of ``make ci``.

A chain that fails prints the length at which its stream does come out, if any. On a copy of
the tile's netlist with the scan inputs of two flops in chains 0 and 1 swapped, both chains
failed and their streams came out at no length. On a copy of the top's netlist with one link of
the ring chain and one of main chain 5 left open, those two chains failed in the same way. Given
a length one short for the tile's chain 0, the bench reported "the stream comes out after 125
shifts, inverted". Each time the run exited with an error.

Flat timing
-----------

``make flat-timing`` times the routed top with all sixteen tiles linked from the tile's final
netlist and SPEF, in OpenSTA with the propagated clock trees (``flow/flat_timing.tcl``). It runs
four sessions, one corner and one mode each: the functional mode at SS and FF
(``build/checks/flat_timing/ss`` and ``ff``) and the scan shift mode at SS and FF (``shift_ss``
and ``shift_ff``). Each session reads only the top's SDC of its mode, whose clocks and
``scan_en`` case reach the tiles through the netlist. Every session reports the worst setup and
hold of the whole design and of each hop: the chain, feed and scan hops between neighbouring
tiles and the two end hops. In the shift mode the scan hops come from the netlists: a link is a
path through buffers and inverters only from a register or an input port to a scan input in
another block. That gives 272 links, 16 into tile 0 from the top's chains, 16 between each pair
of neighbouring tiles and 16 from tile 15 into the top's chains, each with its own row.

A session fails on setup below 0 ps at SS, on hold below 0 ps at either corner, and on a missing
file, a Tcl error or a line that it cannot parse. The functional sessions also hold the clock
tree to the specification's rules (insertion delay, skew, neighbour steps and port registers).
Both modes also hold each hop between tiles to the hop hold budget's clock offset: the receiving
tile's late arrival at its first clock cell, less the sending tile's early arrival there, less the
reconvergence credit at the last trunk driver that both share, must stay within 16 ps. The
summary lists the offset of every hop. The shift sessions also fail on a hop without a timed path or with other than 16 links,
on a link between blocks that are not neighbours, on a flop at a link's end that is not held in
shift, on a register that gets no rising clock edge, and on a negative slack at any hop. The
kit's clock gates pass no rising edge while ``scan_en`` holds them open (the condition on a
falling-only arc disables the arc that carries the rise). So the shift sessions read the kit's
sequential Liberty with that condition removed, as the sign-off does. Without it, 32,557 of the
33,297 registers lost their clock, and the whole design still showed positive slack.

The figures below are from run R26 (release 1.4):

===========  =========  ========  =================  ===================  ================
Mode         Setup, SS  Hold, FF  Hop setup, SS      Hop hold, FF         Hop clock offset
===========  =========  ========  =================  ===================  ================
functional   +20.0 ps   +10.8 ps  +22.0, east end    +22.6, west end      12.8 SS, 9.9 FF
shift        +677.2 ps  +10.8 ps  +9079.0, east end  +22.6, west end      12.8 SS, 9.9 FF
===========  =========  ========  =================  ===================  ================

In the shift mode the worst hold is a scan link inside a tile, and the worst scan hop, from the
top's chains into tile 0, holds by 22.6 ps at FF. The worst hop between two tiles holds by
49.0 ps at FF (hop 14, scan). Release 1.2 (run R24) read +28.3 ps at the west end, where the
top's hold repair then padded the inputs of the west strip (runs table, R26).
When the shift sessions were first
run, on run R18's build, the worst shift setup was a crossing from ``clk`` to ``ring_clk``, which
the shift SDC bounds to 943 ps. On a copy of the shift SDC that gave tile
12's ``clk`` pin a clock latency of 100 ps, the shift session at FF failed with -43.7 ps of hold on
hop 12, and on a copy of the script without the Liberty change it failed on the registers without
a clock edge and on 31 hops without a timed path.

Tile timing views against OpenSTA
---------------------------------

``make views``, and so ``make all``, compares each of the tile's timing views (SS, TT and FF) with
OpenSTA's timing of the tile itself. The view session keeps the SPEF that it extracts, and an
OpenSTA session (``flow/tile_view_compare.tcl``) reads it with the tile's routed netlist and the
view's constraints. It times every port at zero delay from ``clk`` and without the clock
uncertainty, which the top adds to the view. For each corner it writes:

- the least period of ``clk`` from register to register,
- each input's setup and hold constraint for a rising and a falling input, from the slack that
  the input leaves at zero delay (the period less the setup slack, and the hold slack negated),
- each output's late and early delay from ``clk``, rising and falling.

``scripts/view_compare.py`` then reads the view's tables at the slews that OpenSTA has at the ports,
and at the constraints' output load plus the view's own pin capacitance, which the top's timer adds
to the load. The view's output arcs carry no derate, because the top's timer derates them as it
derates its own cells, so OpenSTA times the outputs with the derates removed. Timed through run
R28's SS view in a one-instance wrapper with the same constraints, OpenSTA read ``best_valid_out``
at 353.24 ps late and 305.04 ps early, against 352.99 and 305.28 ps on the netlist, which bears out
both rules. The report is ``build/bps_tile/views/bps_tile_CORNER.compare.txt``. It fails on a difference
above the tolerance of the specification (section Timing margins) and lists each one. It also fails
on a port that one side lacks or that only one side times, on a table or an arc that it can't read,
and on an OpenSTA report that is missing or ends early. The OpenSTA session stops on an input port
or a loaded driver without extracted wires.

On run R28's tile every view passed. The worst differences, view less OpenSTA, were:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Item
     - SS
     - TT
     - FF
   * - Period
     - -0.03 ps (933.01 against 933.05 ps)
     - +0.10 ps
     - +0.10 ps
   * - Input setup
     - +0.12 ps, ``second_metric_in[108]`` rising
     - +0.12 ps, ``feed_data_in[21]`` falling
     - +0.06 ps, ``phase_index[0]`` falling
   * - Input hold
     - -0.09 ps, ``second_metric_in[70]`` rising
     - +0.05 ps, ``scan_in[2]`` rising
     - +0.08 ps, ``second_metric_in[54]`` falling
   * - Output, late
     - +0.67 ps, ``feed_data_out[11]`` falling
     - +0.50 ps, ``best_metric_out[83]`` falling
     - +0.36 ps, ``best_metric_out[51]`` rising
   * - Output, early
     - -0.29 ps, ``second_metric_out[119]`` rising
     - -0.26 ps, ``feed_data_out[41]`` falling
     - -0.17 ps, ``second_metric_out[49]`` rising

``scan_en``, which the constraints hold at 0, has no path in OpenSTA and no arc in the view. Each
OpenSTA session takes about 26 s with 4 threads. On a copy of the SS view with the hold table of
``best_phase_in[15]`` for a rising input raised by 5 ps, the rule failed with::

  input hold       best_phase_in[15]          rise  view     72.73  OpenSTA     67.74     +4.99

It also failed on a copy of the view cut short, on one without ``best_valid_out``, on an OpenSTA
report without its end line or without ``rst_in``, and the session stopped on a SPEF cut after
200,000 lines (10,157 loaded drivers without parasitics). The comparison reads each table at one
point only, the constraints' slews (0 ps) and load. The minimum pulse width, the clock tree path
arcs, the output transitions and the pin capacitances of the views are not compared.

Hand-off views
--------------

``make handoff-check`` checks the views that ``make handoff`` writes for each level. One layout
session per level loads the LEF files, the Liberty views at SS, TT and FF, the netlist (linked
against the cells and the tile's views), the SPEF and both modes' SDC, and times each mode at
each corner. A Python script then opens the GDS in KLayout and checks its top cell (and the 16
tiles at the top), each Liberty view's library name, operating conditions and pins against the
netlist, the LEF's pins, supplies and pin edges, the supply netlist, the SPEF header, the SDC
text and the list of views. It fails on a missing file, a line it cannot parse, an error in the
session, or a warning outside four listed ones. It was seen to fail with the top's SPEF moved
away, with the last 2,000 lines cut from the tile's FF view (the top's check failed too, finding
no FF model of the tile), and with the SS view copied over the TT one (wrong library name,
voltage and temperature). ``make signoff`` runs it.

Coverage
--------

The sign-off counts the lines and branches of the RTL that the runs of a level reach together,
with every instance of a module counted as one. Both levels reach every counted line and branch
with the runs above, so no run was changed for coverage and nothing is excluded. The points that
the sign-off does not count lie in constant functions and in code that the constants switch
off, such as the phase tables for other values of PHASES.

===============  ===================  ===================  ===========
Level            Lines                Branches             Not counted
===============  ===================  ===================  ===========
``bps_tile``     176 of 176 (100 %)   41 of 41 (100 %)     5 points
``sagitta_bps``  539 of 539 (100 %)   185 of 185 (100 %)   9 points
===============  ===================  ===================  ===========

The figures come from ``signoff run signoff/NAME.toml --only coverage`` on the benches as they are
described above. ``make ci`` runs the coverage check with the bench and the mutants at both levels,
so a run that loses coverage fails there.

Mutants
-------

The sign-off draws mutants from the RTL and runs the design's own bench on each. A mutant that
only opens a clock gate too often changes no output, so no bench that sees only the ports can
catch it. The top's draw holds one (the window store's enable stuck at 1), which the sign-off's
analysis sets aside as a clock gate change in some runs and leaves as a survivor in others. The
clock gate check above catches it (run with the mutant's change in the RTL), but the sign-off's
mutant runs don't include that check, since it reaches inside the design. The bars (26 of 30
over all modules and 14 of 20 in control logic) pass with that survivor. The figures of the
released run are in the runs table.

LLR clamp and count rule
------------------------

The extremes run starts with directed blocks that steer each worked example of the
specification's LLR unit section through a flat weight table, and compare the 32 LLRs and the
saturation count's step with stated values:

=====================  =============================================  ======================
Case                   Stimulus                                       Expected
=====================  =============================================  ======================
raw -64 at weight 8    every lane (-48, -48), table all 8             sign LLRs -31, count +1
raw -62 at weight 8    every lane (-47, -47), table all 8             sign LLRs -31, count +0
raw -96 at weight 15   lanes 0 and 7 at -64, others (16, -16)         -31 there, count +1
raw 94 at weight 15    lanes 0 and 7 at 63, others (16, -16)          31 there, count +1
=====================  =============================================  ======================

The top's sign-off has a fault that puts the release 1.2 clamp back, and the bench then fails
on the -64 and -96 cases. The -62 and 94 cases pass under both rules and guard against clamping
or counting too much. These cases came with ECO 1 (release 1.3), which verified the same change
on a patched copy of the sources, with three proofs of its layout patch (runs table, R25).

Slip count with the unwrapper disabled (ECO 2)
----------------------------------------------

The slip count counts steps whether the unwrapper is enabled or not. Release 1.5 brought the rule
in as ECO 2, verified on a patched copy of the sources, and base 3 holds it in the sources, with
the bench and its reference equal to the copy's. The bench ends the ramp run with two directed
cases, each read back through a snapshot over the ring:

- One stream of 120 blocks whose carrier turns from 20 to 200 degrees is sent three times: once
  to set the reference, once with the unwrapper enabled and once disabled after a commit. The
  slip count must rise by the same amount, at least 2, both times.
- Fixed symbols turned by steady angles on either side of the boundary (37.6 or 38.2 degrees
  against 46.5) make the winning index step from 15 to 0 or back exactly between the last lane
  of one valid block and lane 0 of the next, four times, the last two across 1 and 20 invalid
  cycles. With the unwrapper disabled the slip count must rise by exactly 4, and the bench's
  reference must count 4 steps at lane 0 alone. A mutant that ignores lane 0's step against the
  reference with the unwrapper disabled fails this case, and passed the bench without it
  (design review Q2).

The bench reference forms the steps whatever the enable, and only the quadrant count
follows it, so every ring byte and every LLR is compared as before. The model's self-test adds
blocks that step against the reference with the unwrapper disabled, a stream counted the same with
the unwrapper on and off, and the count's saturation at 0xFFFF with it off. The top's bench does
not reach saturation, which takes 65,535 stepping blocks, and the extra bench does (see Extra
top-level bench). The top's sign-off runs four faults on the sources: ECO 2 undone (the enable
back in the count), which the ramp run catches, ECO 1 undone, the wrapping slip count, and a ring
node that needs a longer main reset (see *A design that needs a longer reset*).

The layout change is proved three ways (runs table, R27): the ECO top equals the patched RTL, its
routed netlist differs from base 2's at exactly the 16 slip count registers, register by register,
and against base 2's RTL the only points that fail beyond those of any netlist are the same 16. A
check on the proof was seen to fail: with one of the 16 registers left out of the expected list,
the status copy that reads it is reported and the run fails. The route stage's DEF comparison
with the start (``scripts/eco_held.py``) failed on a trial route that had touched a clock net,
and the mask list (``scripts/mask_list.py``) failed on a copy of the GDS with one cell moved by
0.216 um (17 base layers reported), on a truncated GDS, on a cell added on a new layer and on a
renamed label; it passed base 2 against itself with no difference.

Spare cells
-----------

Spares have no function until an ECO wires them in, so no bench reads them. The floorplan and
scan check holds them on the placed and the final layout of each level: every spare of the spares
stage's report stands in the layout with its cell, place and fixed status, every region has a
cluster, every register lies within 25 um of a cluster's middle, every input (the flop's D, SI and
SE too) is on its cluster's tie net, no output has a load, and no spare flop is in a scan chain.
The equivalence proofs and the sign-off's gate-level runs take the final netlists with the spares
in them.

The 1.2 GHz grade
-----------------

The 1.2 GHz grade has the same RTL and the same benches, and its checks run at its own period
(specification, *Speed grades*). Its design descriptions give ``clk`` at 0.833 ns, and the
sign-off adds the first clock's period to every bench run, so the grade's sign-off runs the top's
and the tile's benches, the extra bench, the coverage and mutant runs and the top's four faults at
833 ps. The benches work out ``rst_n``'s minimum there as 49 clk cycles (``ring_rst_n`` stays at 5
ring_clk cycles). The fault ``slip_count_wraps`` runs the extra bench's saturation run through
``make GRADE=1200 seeds``, at the grade's period. The project's own simulations take the period
from the grade's design description too:

- ``make GRADE=1200 xcheck``: the four-state reset run passed from X and from a random start at
  833 ps (1,297 cycles, 1,388 output checks, 0 errors; outputs unknown for the first 20 cycles
  from X).
- ``make GRADE=1200 gate-check``: the clock gate rule held in all four runs (102 gate cells at
  the top, 6 in the tile, 0 errors).
- ``make GRADE=1200 seeds SEED_JOBS=2``: all 420 runs passed at 833 ps (seeds 1 to 20, the same
  runs as at 943 ps), in ``build/grade_1200/sim/seeds/table.txt``. The benches printed their
  minimums as 49 ``rst_n`` and 5 ``ring_rst_n`` cycles, ``reset_commit`` held 150 and 44 resets at
  the minimum as it meant to at seed 1, and at every seed ``main_reset`` hit its ring edge in all 10
  trials and ``aimed_commit`` in all 16.
- ``make GRADE=1200 scan-sim``: on the grade's placed netlists, 16 of 16 tile chains and 17 of 17
  top chains shift as stitched.
- ``make GRADE=1200 final-proof``: the grade's final netlists of both levels are equal to the RTL
  (and so are the 1.06 GHz grade's, with ``make final-proof``).

``make dropin-check`` compares each level's hand-off abstract of the grade with the 1.06 GHz
grade's, and passed on both levels in runs R32 and R33. On a copy of the grade's tile abstract with
``best_metric_in[0]`` moved one M4 track north it failed with ``signal pin positions: 1 of 1035
pins differ`` (run R32). The grade's flat timing, hops and clock rules are in run R33's record.

Known gaps
----------

- ``scan_en`` is held at 0 in both functional benches, which do not check the scan outputs,
  because the RTL ties them low. The scan shift simulation checks the shift path alone. Capture
  cycles, the shift at speed with delays, and the netlists after the clock tree and routing are
  not simulated.
- The clock gate check runs on the RTL only, outside the sign-off, so the sign-off's mutant runs
  can still leave the window store's enable mutant alive. The check also fails only a gate that
  is open too often. A gate that stays closed when it must open is left to the output checks.
- The coverage figures are of lines and branches. Toggle and expression coverage of the RTL are
  not measured.
- The benches depend on the two-flop depth of the synchronizers, so a change of depth needs the
  models changed with it.
- The resets at their minimum length run at 943 ps only, in the seed sweep and in the sign-off.
  At another period the bench computes other counts (50 clk cycles at 0.8 ns, 40 at 1.0 ns), and
  ``main_reset``, ``reset_commit`` and ``aimed_commit`` passed there at seed 1, but no sweep runs
  there.
- The bench drives each reset from a falling edge of its own clock, so a reset of exactly the
  minimum is always sampled by the same number of edges. A release close to a rising edge, which
  the specification allows for, is not run at the minimum.
- Each run keeps its own count of the resets that it means to hold at the minimum, next to the
  place where it chooses them. A change that lengthens such a reset and drops it from the count
  as well is not caught.
- Parts of the derivation of the minimum lengths (specification, *Minimum lengths*) that no
  bench can see. The synchronizers are ideal in simulation, so whether four samples of the east
  reset are enough against metastability is not judged. The 40-cycle bound of ``rst_n`` keeps the
  main domain in reset together, but no run depends on it: in run R30 the design passed the reset
  sweeps with 9- and 10-cycle resets and failed at 8, 6 and 5 cycles, where the ring side can miss
  the east reset. That trial was not repeated with the ring node's synchronizer of ``rst_n``.
  A cut handshake that has not drained when the main side leaves reset does no harm, because the
  main side's previous request resets to 1, so a drain one ring_clk cycle later passes the reset runs,
  and only a request that is never dropped, as in the fault above, shows.
- The top bench runs ``ring_clk`` at 8 ns only, so the 8-cycle clk term of ``ring_rst_n``'s
  minimum, which decides only when clk is slower than 5 ns (scan shift at 10 ns), never decides in
  a run. At a 10 ns clk, ``reset_commit`` fails its ring reset sweep (``ring reset sweep: design
  no lost frame or no main cut, model both``), because the sweep's offsets are counted in clk
  cycles and miss the handshake there. Release 1.7's bench fails the same way.
- The four-state reset bench, from a random start state, holds ``rst_n`` for 43 clk cycles but
  ``ring_rst_n`` for 6 ring_clk cycles, one over its minimum, since it releases the ring reset at
  the first falling ring edge after the main reset.
- The extra bench runs in the sign-off's coverage and mutant checks but not in its bench check,
  so the fault of the wrapping slip count is caught through ``make seeds`` in the simulator, not
  by the sign-off's own bench runs.
- The spare cells are checked for place and connection only. A cluster's cells are not
  simulated, since nothing reads them until an ECO wires them in.
- The input register takes a block in the cycle before tile 0 leaves reset (edge 3 after
  ``rst_n`` rises), and tile 0 then drops it. The specification counts the first accepted block
  from edge 4, and the benches check exactly that.
