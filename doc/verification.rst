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
model follows the two-flop synchronizers cycle by cycle.

=================  ===================================================================
Run                What it covers
=================  ===================================================================
``workload``       a sustained stream at eight symbols a cycle with no gap; prints
                   ``FIGURE symbols_per_cycle`` and ``FIGURE latency_cycles``; asserts a
                   latency of exactly PHASES + 12; a burst with every distance at its
                   maximum
``gaps``           single invalid blocks, short and long idles, symbol by symbol
``main_reset``     a main reset in mid-traffic with a non-zero quadrant count, ten
                   times; the last block before it and the first after it; a commit at
                   the first ring edge after it ends
``ring_reset``     a ring reset in mid-traffic and in mid-frame; frames from the first
                   cycle after it ends; shadow back to defaults, active copy kept
``reset_commit``   each reset alone and both together at their minimum lengths, started
                   in every cycle of a commit (main reset at 111 starts, ring reset at 14,
                   both together at 28)
``reset_snapshot`` the same sweep over a snapshot
``ring``           the register map, unknown commands and addresses, frames for other
                   nodes, short and long frames, a commit followed at once by a write, a
                   commit during a main reset, counters through a snapshot
``busy``           back-to-back commits at the shortest frame spacing; the active table
                   must be the one that the statuses imply
``extremes``       samples of -64 and +63 on every lane, blocks at maximum distance with
                   a gap shift of 0, the saturation count
``ramp``           a carrier ramp up through all four quadrants and back, every LLR sign
                   against the transmitted bits, the slip count, the unwrapper disabled
``vectors``        the three cases of the Python model, cycle by cycle with the counts
``config``         random configurations committed during traffic with gaps, mixed
                   with resets and snapshots (seed 2)
=================  ===================================================================

Tile runs
---------

The tile's bench drives the strap pins, the feed, the reset wave and the chain inputs directly.
Its ``workload`` run measures a latency of 9 cycles, from the cycle a block is on ``feed_*_in``
to the cycle its result is on ``best_*_out``. The other runs are ``gaps``, ``reset`` (the wave
in mid-traffic), ``straps`` (all 16 values), ``extremes``, ``ties`` (equal metrics against
arbitrary incoming best and second metrics) and ``mixed`` with two seeds.

Four-state reset simulation
---------------------------

``make xcheck`` runs a short bench of the top in the four-state simulator, once with every
register at X and once from a random two-state start. It checks that ``out_valid`` and
``ring_out_valid`` are never unknown once both resets have had their minimum length, and that
both outputs then match the model. From X the outputs are unknown for the first 20 cycles of
the reset and never after. On a copy of the RTL with the reset of ``out_valid`` removed, the run
from X failed from cycle 42 and the target exited with an error. The run from a random start does
not see that fault, since it has no X.

Mutants
-------

The sign-off draws mutants from the RTL and runs both benches on each. At the tile, 30 of 30
mutants over all modules and 20 of 20 in control logic were caught. At the top, the bench
caught 30 of 30 and 19 of 20. The survivor is the window store's clock gate enable stuck at 1,
so that the store shifts in every cycle. Invalid blocks enter the store as zero distance, so
from reset on no output can differ. It is a power-saving enable, and the sign-off's proof that
it changes no output did not finish at the top's size. No test can catch it.

Known gaps
----------

- ``scan_en`` is held at 0 in both benches, and the scan outputs are not checked, because they
  carry chain data only in the final netlist. A scan shift simulation through every chain is not
  written yet.
- The benches depend on the two-flop depth of the synchronizers, so a change of depth needs the
  models changed with it.
- The input register takes a block in the cycle before tile 0 leaves reset (edge 3 after
  ``rst_n`` rises), and tile 0 then drops it. The specification counts the first accepted block
  from edge 4, and the benches check exactly that.
- Coverage is not measured yet.
