R30: minimum-length resets in the benches (release 1.8)
=======================================================

Release 1.8 keeps release 1.7's layout, RTL, constraints and flow (commit 4ea7eb9, run R29) and
changes the benches and the top's faults. Run R30 is ``make signoff THREADS=8`` of commit
e421cb0 from a clean checkout, followed by ``signoff run --release`` on both levels with folders
of their own (excerpt in ``r30_signoff.txt``).

What changed and why
--------------------

The specification's minimum of ``rst_n`` is the longer of 40 clk cycles and 5 ring_clk cycles,
43 clk cycles at the benches' 943 ps (*Resets*, *Minimum lengths*). The top bench held a fixed 40
cycles in its shortest resets, under what the interface allows, and the extra bench 44. Both
benches now work out the minimums of ``rst_n`` and ``ring_rst_n`` from the periods that they run
at and hold each reset for exactly that in every run meant to be minimum length: ``main_reset``
trials 0, 3, 6, 8 and 9, ``ring_reset``, the ``reset_commit`` and ``reset_snapshot`` sweeps (each
reset alone and both together, in each cycle of a commit and of a snapshot), ``vectors``, the
first resets and a closing round of ``config``, and six aimed commits of the extra bench. Longer
resets keep their lengths at 943 ps. Every reset pulse is timed against its minimum, and every
minimum-length run counts the pulses held at the minimum against those it means (verification
notes, *Reset lengths*). A reviewer with no part in the benches read the change against the
specification (design review K1 to K6); K1 (a run could drift longer unseen), K3 and K4 changed
the benches before the run.

The design copy ``tests/faults/late_request_drop.patch`` needs a longer reset than the
specification gives: its ring node drops a handshake cut by a main reset only at the sixth
ring_clk sample of the east reset, which most 43-cycle resets do not give. The top's sign-off
plants it as a fault, and its ``reset_commit`` run fails::

  ERROR cycle 19894 ring cycle 2345 ring_out_data: design 08, model 00000000

The flags register shows the cut commit still busy. ``reset_snapshot`` fails the same way at cycle
39737. With the benches' minimum raised to 52 clk cycles in a scratch copy, the copy passed every
reset run at seeds 1 to 3. A third synchronizer flop on the ring side's view of the east reset
fails at every reset length tried (40 to 60 cycles), and a drain one ring_clk cycle longer passes
at every one, so
neither shows a need for a longer reset (verification notes, *A design that needs a longer
reset*). The specification's minimum stands: the design itself passed the reset sweeps with
10-cycle resets, so no path of this RTL needs a longer reset than the specification gives.

Runs and seed counts
--------------------

On commit e421cb0's benches, in the simulator, with ``make seeds``:

- every run of the top, tile and extra benches at seeds 1 to 20: 420 of 420 passed;
- ``main_reset``, ``ring_reset``, ``reset_commit``, ``reset_snapshot`` and ``config`` at seeds 21
  to 40: 100 of 100 passed, so these five passed 200 of 200 over seeds 1 to 40.

The fault, seeds 1 to 3, every top run and ``aimed_commit``: ``reset_commit`` and
``reset_snapshot`` fail at every seed, the other 33 runs pass. With the minimum at 52 cycles: 18
of 18 reset runs pass.

Both levels gave SIGNOFF PASS in the clean run, and ``--release`` passed on both. ``signoff run
--record`` on both levels of the same build, each in a run of its own, wrote ``runs/signoff.csv``
with the same content as R29's record. Every own check
passed but the mean insertion delay at FF (239.4 ps against 200 ps), which the pending file lists.

Figures against R29
-------------------

Both levels' final DEF and GDS are byte for byte those of R29's clean run. Every figure in the
sign-off reports of both levels (83 of the tile, 94 of the top) equals R29's, but the bench's
own simulation time (``rtl_simulation_s``, 6.8 against 5.9 s at the top). The workload power,
coverage and mutant scores come from bench runs and are unchanged: the workload and gaps runs
are unchanged cycle for cycle, and the mutant scores are 100 % over all mutants and in control
logic. The own checks printed the same lines as in R29 but their run times and paths, including
the flat timing, the insertion delay, the Vt mix, leakage and the spare-cell checks.

In an earlier clean run of commit 26dc94e, stopped in its own checks when K1 changed the bench,
the top's sign-off left mutant 111 (the window store's clock gate enable stuck at 1) as a
survivor, 95 % in control logic, where R30 set it aside as a clock gate change. The sign-off's
analysis does either from run to run, as the verification notes, *Mutants*, say; no port can show
that mutant, and the clock gate check catches it.

What stayed open
----------------

- The insertion-delay budget at FF (239.4 ps against 200 ps), as listed in the pending file.
- The benches run the minimums at the mission periods only; at a 10 ns clk the ring reset sweep
  of ``reset_commit`` misses the handshake (design review K5).
- The four-state reset bench holds ``ring_rst_n`` for 6 ring_clk cycles from its random start
  state, one over the minimum; its file is locked.
- The parts of the minimum's derivation that no simulation shows (metastability, the 40-cycle
  bound), listed in the verification notes, *Known gaps*.
- Everything else that release 1.7 left open (README, *Open and known weak*).
