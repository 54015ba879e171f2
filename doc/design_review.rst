Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below came with a failing case that
was worked through the plan, and the plan was changed as stated. A second set
of cases (S1 to S4) was raised later against the plan as written; all four
held, and the specification now settles them. S5 came from a review of the
insertion-delay floor that the specification derives, by a reviewer who had
no part in the clock tree. S6 to S11 came from a review of the spine tree's plan for
release 1.1, by another reviewer who had no part in the tree, and the plan was
corrected as stated. S12 to S16 came from a review of the repeated trunk's
derivation, by a reviewer who had no part in that tree, worked against the
floorplan and the routed trial tree of run R19. S17 to S21 came from a review
of the hop hold budget for release 1.2, by a reviewer who had no part in it and
whose only task was to break it at FF and SS, in both modes, at the end hops and
at the largest neighbour step. The reviewer timed R21's databases in both the
layout tool and OpenSTA. E1 to E9 came from a review of ECO 1 (the specification's ECO
section and its stage plan), by a reviewer who had no part in the ECO, before the stages were
judged on the release database; E1 to E4 were mended while the review ran, and the others after.
P1 to P6 came from a review of base 2 (ECO 1 in the RTL, and the spare-cell plan with its first
placed tile), by a reviewer who had no part in either; the plan was corrected as stated before
the layouts were judged. The reviewer found the roll-in sound: the worked examples recompute,
and the extremes run fails both on the release 1.2 clamp and on a clamp to -31 that does not
count a rounded -32.

Q1 to Q7 came from a review of ECO 2 (the change, the patch map and the routing plan), by a
reviewer who had no part in it, while the first ECO layout stood but before it was judged. The
reviewer found the patch itself sound: tying the one gate input low gives the patched RTL in
reset, at saturation, across invalid blocks, in scan shift and when a commit changes the enable
mid-stream, and the gate's output reaches only the slip count.

H1 to H9 came from a review of base 3's hold repair, hold uncertainty source, view trace and
recovery reserve, by a reviewer who had no part in them. The reviewer timed base 3's first build
and release 1.5's in OpenSTA at SS and FF on extracted wires, ran base 3's flat timing at SS and
FF in both modes, wrote base 3's tile views again with and without the view hook, fed the
constraint reader eleven bad constraint files, and read both levels' sign-off of base 3. Much held.
The hold cell counts are as claimed (168 in the tile and 180 in the top, against 308 and 293), no
end misses hold at either corner, and no later stage adds or removes a hold cell. The east outputs
keep 21.4 ps over the hop guarantee at FF in the tile's sign-off (26.2 ps in release 1.5), and
every hop between tiles keeps at least 43.5 ps of hold at FF in flat timing, in both modes (49.0 ps
before), and the end hops at least 23.5 ps (22.6 ps before).
The reader stops on a clock's own value other than 8 ps, on ``-from`` and ``-to``, on a virtual
clock without uncertainty, and on a second clock of 6 ps. With the hook, each view's input
constraints match OpenSTA within 0.1 ps. A 10 ps reserve leaves every setup check of base 3
positive, the tightest being the top's min_period check on the tiles' ``clk`` pins (9.99 ps).

J1 to J11 came from a review of three changes of base 4, by a reviewer who had no part in them:
the top's clock trunk on M8 with SLVT clock cells at both levels, the M5 pairs of the top's grid,
and the aimed commit of the top bench's ``main_reset``. The reviewer worked on base 4's first
integration build, whose trunk ran on M8. J1 ended that trunk, and the fix column says where the
trunk's return to M6 (commit afa8945, run R29) settled a row. Its top was extracted again with the sign-off's recipe, which gave the
sign-off's own SPEF of that build, and the trunk was timed on it. The networks of the ten trunk
nets were read in both extractions, the routed M8 wires were measured against the straps, and the
clock networks of both final netlists were traced cell by cell. The reviewer read the build's flat
timing at SS and FF, the top's sign-off of the build (stopped after its drop check), the strand
and M8 trials of run R29, and ran isolated strand trials in both extraction engines. The top bench
ran ``main_reset`` at seeds 1 to 40, and on copies with one bench mutant and three design mutants.
Much held. Every trunk net is a tree in both extractions, with every load reached and no loop.
The two extractions price each long trunk net within 2.6 % in capacitance and 1.1 % in
resistance, where release 1.6's M6 trunk read up to 7.0 % apart. The nine nets on M8 are all
trunk nets, every wire is drawn at the tabulated width, and the lane keeps 1.036 um from the VDD
strap below it over its whole run, against the 1.0 um that the wide-metal rule asks. Every clock
buffer and clock gate of both levels is SLVT in the final netlists. The grid's M5 pairs hold on
this build: the top drops 0.87 % on VDD and 1.16 % on VSS, from the 54 bump sites of the
integration notes, and the grid is connected. The aimed commit met its edge in all 400 trials.
A bench aimed one ring edge late, and a design that refuses one ring edge too long, both fail
``main_reset``, the first with the line that the verification notes give.

K1 to K6 came from a review of release 1.8's bench change, by a reviewer who had no part in the
design or the benches: the minimum reset lengths that the top and extra benches work out and hold,
and the design copy ``late_request_drop`` that needs a longer main reset. The reviewer read the
change against the specification's *Resets*, counted the clock edges of every reset pulse in probe
copies of both benches, ran the benches at 0.8, 0.943, 1.0 and 10 ns, broke the pulse check in
scratch copies, compared every check of the runs with release 1.7's bench, and ran the fault and
the design with shorter and longer minimums. Much held. The counts are 43 and 5 at 943 ps, 50 and 5
at 0.8 ns, 40 and 5 at 1.0 ns and 40 and 10 at 10 ns, and the margin before rounding up cannot take
off a true remainder. Every pulse meant at the minimum is exactly 43 clk or 5 ring_clk edges, and
no reset in either bench is under its minimum at any of those periods. Every check of release 1.7's
runs is still there, and the runs that do not mean the minimum gave the same result lines at seed
1. The fault fails ``reset_commit`` and ``reset_snapshot`` at the minimum and passes with six
ring_clk cycles. The specification's minimum holds for this RTL: the design passed the reset sweeps
with 10-cycle resets and failed with 5, so the path needs about one ring_clk period of east reset,
well inside 40 ns. The reviewer did not check releases close to a rising edge, coverage or mutants.
K1 to K4 and K6 are fixed at commit e421cb0 and after, and K5 is listed in the verification notes,
*Known gaps*.

G1 to G5 came from a review of the 1.2 GHz grade's plan (the specification's *Speed grades*), by a
reviewer who had no part in it, before any layout of the grade existed. The reviewer recomputed the
section's figures against the requirements, the grade's limits and the sections that it leans on,
and timed release 1.8's routed tile and top (run R30) at SS and FF on their extracted wires with the
grade's constraints, in the layout tool's timer. On copies held in memory the reviewer then moved
logic cells between flavours: every RVT cell to LVT, every logic cell to SLVT, and a stepwise
promotion that makes the cells of every path under 10 ps one flavour faster until no such path is
left or no cell on it can move. The reviewer ran the layout tool's setup repair on the all-SLVT
tile, counted the ends under each level's hold margin at FF for each mix, priced the workload power
of each mix at TT in OpenSTA with run R30's activity, and compared the grade's synthesis with the
1.06 GHz grade's. Much held. The section's arithmetic recomputes, from the margins and their shares
to the hop split, the hop hold terms, the top's inside budgets, the Vt table, the leakage weights
and the drop and clock tables, and a NAND2x1 at SS is 19 to 25 % faster as LVT than as RVT and 15
to 21 % faster as SLVT than as LVT. The grade's limits differ from the 1.06 GHz grade's only in the
period of ``clk``, so none is looser. The critical cone reproduces (7,490 tile cells, -100.0 ps,
-31.8 ns), as do ``in_*`` at +127.9 ps and ``out_*`` at +75.6 ps, and the worst hop through the
views has +99.9 ps (tile 7 to tile 8). Every path that starts at a register closes by flavour alone
on R30's layout. LVT for every RVT cell moves the tile's worst slack only from -100.0 to -97.2 ps,
since the worst paths are LVT already, but the stepwise promotion brings every register path of the
tile to +10.1 ps with 2,485 SLVT cells (18.5 %) and 61.2 % RVT, and the top to +11.2 ps with 814
SLVT cells (7.4 %) and 78.3 % RVT, so neither cap binds. On those mixes 17 tile ends sit under the
8 ps hold margin at FF (29 ps short in all, one of them an east output) and 83 top ends under 16 ps
(none at the top's inputs), and no end misses hold. Added to R30's 77 and 176 hold buffers, that
stays inside the aims of 200 and 350. The reviewer did not time the shift mode, TT or flat timing
at 833 ps. The mixes are the reviewer's, on R30's placement, sizes and hold buffers, not the flow's.
G2, G4 and G5 are fixed in the specification. G1 and G3 needed no change, since the grade's own
synthesis and layout met each case, as the rows say.

The "covered by" column names the testbench run (``+test=NAME`` of
``sagitta_bps_tb`` or ``bps_tile_tb``) or the flow run that shows the case.
A case whose check is not built yet says so.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The latency rows add to 28 cycles at PHASES = 16 while the total said
       27, so spending four spare cycles would give 32, over the limit of 31.
     - high
     - Latency is PHASES + 12 (28), counted from the cycle a block is on
       ``in_data`` to the cycle its LLRs are on ``out_llr``. Three spare
       cycles remain, spent only with a run record.
     - ``workload`` prints ``FIGURE latency_cycles`` and the goal
       ``bench_max_latency_cycles`` holds it to 31; an assertion checks
       exactly PHASES + 12 on every block.
   * - R2
     - With the distance store gated by stage valid, an invalid block never
       enters it. For blocks 7, 8, 9 valid, 10 invalid and 11 onward valid,
       blocks 8, 9, 11 and 12 are scored over shifted windows.
     - high
     - The store and the window registers shift every cycle while any block
       in them is valid, and an invalid block enters as zero distance. Only
       stages that are dead while invalid are gated by valid.
     - ``gaps`` (single-cycle and long gaps, symbol by symbol against the
       model), and the tile bench's ``gaps``.
   * - R3
     - Valid-enabled clock gates never pass the synchronous reset, so the
       unwrapper keeps a count of 2 and an index of 13 across a reset and
       counts a false slip on the first index after release.
     - high
     - Every gate's enable includes its domain's synchronous reset. The
       unwrapper's carry and reference and the active configuration are
       enabled by reset too. The first valid symbol after reset only sets the
       reference.
     - ``main_reset`` (reset in mid-traffic with a non-zero quadrant count),
       and the four-state reset simulation from X and from a random start
       (``make xcheck``).
   * - R4
     - Loading the active configuration while the request is high samples the
       shadow while a ring reset clears it, and a main reset in mid-snapshot
       clears the held status while the ring still samples it.
     - high
     - The destination loads once, on the rising edge of its synchronized
       request. Held data changes only while its handshake is idle and has no
       reset. A handshake cut by a reset returns both sides to idle and sets a
       sticky flag.
     - ``reset_commit`` and ``reset_snapshot`` (each reset alone and both
       together, at their minimum lengths, started in each cycle of a commit
       and of a snapshot).
   * - R5
     - The shadow froze for four to five ring cycles after a commit, so a
       write right after a commit was lost, and a commit during a main reset
       was accepted while the logic behind it was in reset.
     - high
     - A commit copies the shadow into a transfer register in one ring cycle.
       Each domain's reset state crosses to the other, and a commit or
       snapshot during the other side's reset is refused and flagged.
     - ``ring`` (a commit followed at once by a write, and a commit during a
       main reset, both checked by read-back).
   * - R6
     - ``test_mode`` had no function and would stand as an unread input.
     - medium
     - Removed. ``scan_en`` is the shift enable and the clock gates' test
       enable.
     - The sign-off's structure check (not run yet: it needs the final
       netlist).
   * - R7
     - A trunk fed from the middle split tiles 7 and 8 at its root, which
       puts about 29 ps of on-chip variation on that hop at SS.
     - medium
     - The trunk's topology is chosen from the first clock tree runs, against
       skew within 100 ps and a short uncommon path between neighbours.
     - Run R05 (a trunk fed from the middle against the tree builder's tree;
       the builder's tree kept, neighbour steps within 6 ps) and the flat
       timing of R07, with setup and hold on every hop at SS and FF.
   * - R8
     - Vt recovery on the tile's clock buffers after the top is balanced adds
       about 14 ps a stage at SS to the tile's insertion delay.
     - medium
     - Recovery leaves clock tree cells alone.
     - Not built yet: flat timing after recovery, compared with before.
   * - R9
     - Tile 0's "largest metric" tie-off could mean 16384, which a window
       can reach.
     - low
     - Tied to all ones (32767).
     - ``workload`` and ``extremes`` (blocks with every distance at its
       maximum), and the tile bench's ``extremes``.
   * - S1
     - The tile turns symbols by minus its test phase. When the carrier drifts
       up through +45 degrees the best index steps from 15 to 0 and the count
       rises to 1, while tile 0's winner is the sent symbol turned by +90
       degrees. Turning it by a further +90 degrees, as "rotate by the count"
       reads, negates it, and a model written from the same sentence agrees.
     - high
     - The LLR unit turns each winner by minus its count times 90 degrees:
       for a count of 1, (I, Q) becomes (Q, -I).
     - ``ramp`` (a carrier ramp through all four quadrants and back, LLR
       signs against the transmitted bits), and ``vectors`` (the model's
       phase-ramp case).
   * - S2
     - A second commit that arrives while the first is still crossing had no
       defined outcome: one reading drops it silently, another copies a
       shadow that later writes changed.
     - high
     - A commit or snapshot is refused whenever its handshake is not idle,
       and the frame's status says busy.
     - ``busy`` (back-to-back commits at the shortest frame spacing; the
       active table must be the one the statuses imply).
   * - S3
     - After a ring reset in mid-frame a node that counts valid bytes takes
       a payload byte as a hop count, can execute it, and stays misaligned.
     - high
     - Valid stays high for a whole frame and low for at least one cycle
       between frames. A node executes only a complete frame, and after a
       reset forwards nothing until it has seen valid low.
     - ``ring_reset`` (a ring reset in mid-frame, then frames checked byte by
       byte).
   * - S4
     - Port budgets had no clock reference, so the clock's insertion delay
       could use up the LLR output budget, or be hidden by giving the
       neighbours the same latency.
     - medium
     - An insertion-delay budget per corner is set in the specification,
       the port constraints count from the mean clock arrival at the
       registers, and the integration notes give the value to which the chip
       balances the neighbours' clocks.
     - The flat timing check measures the mean insertion delay against the
       budget at SS and FF (run R07). It is over the budget and stays open in
       the sign-off's pending list.

   * - S5
     - The floor of the mean insertion delay, first derived from the one
       feed stage that the port drives (0.162 ps/um at FF) and without the
       port's own drive, came to 187 ps at FF. Later stages of the same feed
       run at 0.184 ps/um, and the best straight line of BUFx16f repeaters
       from the port to the farthest tile pin takes 114 ps, so the floor is
       about 197 ps (196 to 206 ps) against the budget of 200 ps.
     - high
     - The specification derives the floor from the timed best line,
       port drive included. At SS the floor (about 305 ps) leaves room
       under the 350 ps budget. At FF it leaves at most 3 ps for the
       branching of a balanced tree, so the FF budget cannot be met in this
       outline in practice. The budget is not changed, since the floor does
       not exceed it. The integration notes give the chip team the measured
       means to balance to.
     - Flat timing of the release run (R15) and the trunk figures of R09.

   * - S6
     - The neighbour step, the port registers, the skew and the hops rested
       on the flat timing of a sibling trial (wider outer leads), not on the
       tree that the flow builds.
     - high
     - The built tree was timed flat (run R17) and the specification cites
       it. R17 reads a largest step of 33.2 ps, port registers within
       18.2 ps and skew 62.4 ps at SS.
     - Flat timing of R17 and of the release run.
   * - S7
     - The expected FF mean of 192 ps mixed a late tile-tree figure with
       midway pin figures; the layout tool's own mean, divided by 1.05,
       gave 200.8 ps.
     - high
     - Expected figures now come from flat timing only (tile tree 78 ps at
       FF midway, mean 189 ps). The built tree reads 191.9 ps.
     - Flat timing of R16 and R17.
   * - S8
     - The change of measure to midway arrivals was not stated plainly: part
       of the FF pass comes from it (the late mean is 206.6 ps), and the
       late mean lies 7 to 8 % above the midway one, not 5 %.
     - medium
     - The specification states both means and what the change does, and
       release 1.0's midway figures (370.7 / 217.0 ps). The integration
       notes give both means.
     - Flat timing summaries (insertion_mean_ps and insertion_mean_late_ps).
   * - S9
     - The plan put the step between tiles 11 and 12 at about 30 ps; the
       sibling measured 36.4 ps, against the 40 ps limit, from the east
       group's slow edge slowing the tile's root.
     - medium
     - The specification gives 33 to 36 ps and names it the closest rule.
       The flat timing now fails on a step over 40 ps.
     - R17 (33.2 ps); R16's trial with a 49.6 ps step failed the check.
   * - S10
     - Slews at the tile clock pins (up to 180 ps at SS) were not in the
       plan, and the top's sign-off was not consulted on them.
     - medium
     - The specification gives them against the view's 311 ps limit. The
       sign-off reads up to 441 ps, from an extraction that prices the
       trunk's wide wires at minimum width; that is an open item.
     - Top sign-off of R17.
   * - S11
     - Hop 7 is also a group boundary, the worst hop hold was a scan hop, and
       the end hops into tile 0 and out of tile 15 had no rows.
     - low
     - The plan names hops 3, 7 and 11 and the scan hop, and the flat
       timing reports the two end hops.
     - hops.txt of R17.
   * - S12
     - The plan expected the mean at 361 ps at SS, over the 350 ps budget,
       but derived only the FF miss. The balanced tree's short stages from
       the root down put the tile pins about 40 ps after a straight line of
       repeaters to the farthest pin, and no balanced variant modelled reached
       350 ps.
     - medium
     - The specification now states the SS miss and its cause beside the FF
       one, and both are listed as open. The integration notes give the new
       means.
     - Flat timing of R20 (356.4 ps at SS, 237.7 ps at FF).
   * - S13
     - Midway arrivals were taken as late ones divided by 1.05; on the trunk
       the late ones lie 6.2 to 6.5 % above the midway ones, which moves the
       expected figures by 2 to 3 ps.
     - low
     - The specification uses the measured ratio (floor 317 / 214 ps,
       expected mean 358 / 235 ps). No conclusion changes.
     - Flat timing of R20 (insertion_mean_ps against insertion_mean_late_ps).
   * - S14
     - The repeater's delay in the spacing formula was taken into 15 fF,
       which counts the wire's load twice. At its own input load the best
       spacing is 178 um at SS and 145 um at FF, so 170 um is not nearer the
       FF optimum as the plan said.
     - low
     - None for the tree. The specification corrects the numbers and gives
       the real reason for 170 um: it keeps one repeater on the feed and none
       on the root's edges (145 um would cost about 10 ps at SS).
     - Trial with a 140 um spacing in R20 (243.6 ps at the tile pins at SS
       against 230.6).
   * - S15
     - The on-chip variation at hop 7 was put at 9 ps at SS and 5 ps at FF
       from 90 ps of unshared clock path; the trial has 105 and 78 ps, since
       the wire is as slow at FF, and the hop's FF hold is 8.7 ps under hop
       5's. The baselines were release 1.0's, not this tree's.
     - low
     - The specification gives 9 to 11 ps at SS and 7 to 9 ps at FF and the
       trial's hop figures. No rule fails.
     - hops.txt of R20.
   * - S16
     - The estimate for a tree that clocks the middle tiles first was too
       kind: the outward chains add stages, and modelled trees lowered the
       mean by 16 to 21 ps at SS but spread the pins over 116 to 137 ps with
       steps of 41 to 62 ps.
     - low
     - None for the tree; the reasons to keep it balanced hold more strongly.
       The specification gives the modelled figures.
     - Model runs of the review (not kept in the project).
   * - S17
     - The first derivation added 16 ps for the reference register's late
       less early arrival, on the reading that a ``-min`` output delay starts
       at its late arrival. OpenSTA starts it at the early arrival, and the
       layout tool at the late one less a reconvergence credit of 5.4 to 16 ps.
       With both tiles at zero slack, a 15 ps step and hop 7's variation, a
       hop would miss flat hold by 8.3 ps. The table also took the hold
       uncertainty off twice, once in the sender's check and once as a row.
     - high
     - The budget counts both ends from the early arrival, drops the 16 ps
       row, and keeps the hop's uncertainty once, in the receiver's check.
       The held time stays 15 ps, and the clock offset of a hop is limited to
       16 ps (S18).
     - Flat timing, hop rows and the hop clock offsets, at FF and SS in both
       modes.
   * - S18
     - A rule on the neighbour step alone does not bound what the budget
       needs. A 10 ps step at hop 7, which met the 15 ps rule, plus its 9.3 ps
       of variation would leave -3.3 ps. Only a later receiver costs hold.
     - medium
     - Flat timing now measures each hop's clock offset (the receiver's late
       tile clock less the sender's early one, past the shared trunk) against
       16 ps. The neighbour rule is tightened from 40 to 16 ps.
     - Flat timing, hop_clock_offset in the summary.
   * - S19
     - Hop 7's variation was put at 8 ps from 2 x 5 % of 78 ps. R21's top
       gives 9.3 ps, since the late derate also slows each later stage's edge.
     - low
     - The offset is taken from the timer (S18), not from a percentage.
     - Flat timing.
   * - S20
     - The receiver's check counts the BUFx2 driver on its west port (0.9 to
       1.0 ps after the input delay), which the hop, driven by the sender's
       port buffer, does not have.
     - low
     - The table counts 1 ps for it.
     - Flat timing.
   * - S21
     - In OpenSTA, the tile's shift constraints leave 1967 of 1998 registers
       without a rising clock, because of the kit's clock-gate arcs, so a
       plain OpenSTA run checks no ``-min`` path to ``scan_out``. The layout
       tool clocks all of them and finds ``scan_out`` at +13.4 ps.
     - low
     - The flat timing's shift sessions read the mended Liberty and time the
       272 scan links. The sign-off times the clock gates in shift itself.
     - Flat timing, shift_ss and shift_ff.

   * - E1
     - The patched copy failed its own bench: the RTL patch changed the clamp, but the copy's
       reference and vectors were still release 1.2's (``+test=vectors``, random_gaps word 43,
       0x21 from the design against 0x20).
     - high
     - The model and bench patches give the reference the new clamp, and the patched model
       writes the copy's vectors again.
     - ECO sign-off bench (every run); CI's ECO bench.
   * - E2
     - The bench read its vectors from ``tests/cases/`` whatever the copy held, so the copy's
       vectors were never used.
     - high
     - The vectors run takes its folder from ``+cases=``, which the copy's design description
       sets.
     - ``+test=vectors`` on the copy.
   * - E3
     - The ECO's synthesis was not redone when the RTL patch changed, since its content hash
       read only the copy's design description.
     - medium
     - The hash reads the copy's RTL.
     - Build of the copy after a patch edit.
   * - E4
     - The patch builder read the checker's counterexamples as register states, but they are
       the QN pin values. Read inverted, a witness of ``out_llr[0]`` gave weight 0, where the
       releases cannot differ, and all 16 saturation count pins kept release 1.2's logic.
     - medium
     - The values are taken as pin values. The patch is proved against the new netlist before
       the database is touched.
     - The patch proof (passes in the third round).
   * - E5
     - Every site of the east block is taken by logic, taps or fill, so no new cell could be
       placed with every start cell locked, and the fill taken out would count as removed
       start cells.
     - medium
     - Fill goes only under the new cells' start places and comes back under its own name
       where no new cell stands (3,043 of 4,559). The frozen check does not count fill, as the
       trial run showed, so only the 80 removed logic cells are excepted.
     - ECO sign-off frozen and placement.
   * - E6
     - The ECO's start is whatever the build makes for release 1.2; after a tool update it
       could differ from the shipped database.
     - low
     - None beyond the patch stage, which stops on any removed cell, register or data-pin net
       that it does not find by name. The run record gives the start DEF's digest.
     - Patch stage; run record R25.
   * - E7
     - The own checks, the scan shift, the reset run and the hand-off views were pointed at
       the released top and would have overwritten its results.
     - low
     - ``eco-checks`` runs them on the ECO top in folders of their own, with the start's
       netlist as the leakage before.
     - ``make signoff`` (eco-checks).
   * - E8
     - The interface still gave every LLR as -32..31.
     - low
     - The interface gives the range by release.
     - None (document).
   * - E9
     - The stage plan said that the whole new cone is created, but the builder reuses old nets
       (399 cells added against 1,449), and the patch proof was not a stage.
     - low
     - The plan describes the patch as built.
     - None (document).
   * - P1
     - The east block had the sparsest grid, not the densest: 8 clusters in 2,983 um² of rows
       (one a 373 um²) against 3 in the west strip's 836 um² (one a 279 um²), so a quarter of
       the east's spares sat where there is little logic.
     - medium
     - The east block takes a 3 by 4 grid (one cluster a 249 um², farthest point 18.1 um).
     - Floorplan and scan check, ``spares_in_every_region`` and the reach items.
   * - P2
     - A clamp bound, named as a spare fix, exists sixteen times; moving the upper bound takes
       six gates a copy, 96 in all, more than the east block's spares.
     - medium
     - The specification says that per-lane datapath changes stay full-layer ECOs, and names
       the shared-logic fixes that fit a cluster.
     - None (document).
   * - P3
     - The two corridor clusters stood up to 172.7 um from the corridor's cells, and their
       buffers can't replace a trunk stage.
     - low
     - The corridor takes 16 small clusters (tie, inverter, buffer), one above each tile, for
       the strap ties, which must lie within the reach; a trunk fix is not metal-only.
     - Floorplan and scan check, ``spares_within_reach_strap_tie``.
   * - P4
     - The spare-pin check walked only the nets of the DEF, so a floating spare input, a spare
       flop's SE and a spare flop's CLK, each cut from a copy of the placed tile, passed.
     - medium
     - Every pin of a spare comes from the LEF and must be connected: inputs to the cluster's
       tie net, whose load count must match, and the flop's clock off it.
     - Floorplan and scan check, ``spares_tied``, seen to fail on a cut copy.
   * - P5
     - The spacing did not follow from the numbers given: at 25 um the rising arc is 57 to
       72 ps, not 45, and the 320 ps transition limit is not reached even at 50 um.
     - low
     - The reach is stated as a chosen figure, with the delay that a spare adds at it.
     - None (document).
   * - P6
     - Every east spare flop was on ``clk``, but the ring's 225 registers are on
       ``ring_clk``, so a new configuration or status bit would have made a crossing.
     - low
     - The top row of east clusters hangs its flops on ``ring_clk``.
     - Floorplan and scan check, ``spares_tied`` (clock pin on a clock net); the crossings check.
   * - Q1
     - The register-paired runs against base 2's and the patched RTL drop 58 points that fail in
       both (status copies), so a wrong rewire of a status copy or of the ring's read mux would
       leave the difference at 16 and pass.
     - medium
     - The proof also compares base 2's routed netlist with the ECO's, registers paired by their
       shared names, which must end NOT-EQUIVALENT at exactly the 16 slip count registers. The
       full proof against the patched RTL stands as before.
     - ``eco-proof`` (``tools/eco_proof.py``, the ``start`` run).
   * - Q2
     - With the unwrapper disabled, a mutant that ignores a step of lane 0 against the reference,
       and one that wraps the count at 0xFFFF, pass the bench: its crossings fall inside blocks,
       and nothing saturates the count.
     - medium
     - A directed case steps lane 0 against the reference with the unwrapper disabled. The
       count's saturation takes 65,535 crossings, so it stays in the model's self-test only.
     - ``ramp``; saturation: the model's self-test (listed in the verification notes).
   * - Q3
     - Destroying both touched nets' wires moved all eleven of their V1 vias, so V1 became a
       changed mask where only the branch to one pin had to change.
     - medium
     - The net that loses the pin is cut back to its other pins and keeps every other shape, and
       the pin's own via passes to the tie net unchanged. Only M2, V2, M3, V3 and M4 change.
     - The mask list; the sign-off's frozen check holds M1 and V1.
   * - Q4
     - The route stage compared other nets by length and bounding box only, which misses a route
       flipped to the other corner, and left supplies and cells unchecked; the goal allowed 16
       rerouted nets where the patch touches two.
     - medium
     - Cells, pins, supplies and every untouched net are compared with the start as DEF text
       (``scripts/eco_held.py``), and ``nets_rerouted`` is bounded at 2.
     - ``eco_held.py`` (seen to fail on a trial route that touched a clock net); the goal.
   * - Q5
     - The mask list compares the ECO GDS with base 2's GDS as rebuilt in the same build, so a
       change of the tile GDS or of the GDS writer would move both sides alike.
     - low
     - None in the flow: both sides come from one build of committed files. The release's GDS
       checksums are not pinned, since the writer stamps dates.
     - Listed in the README.
   * - Q6
     - The patch builder measured the reach as a straight line from the tie cell, the
       specification as x plus y from the cluster's middle; a cluster 17 um off in x and in y
       would have passed.
     - low
     - The builder measures x plus y from the cluster's middle (10.6 um for ``spare_east_7``).
     - ``scripts/eco_spare_patch.py``.
   * - Q7
     - Scan capture of the slip count now differs from base 2's with the unwrapper disabled and a
       step present, so base 2's scan patterns can fail on ECO 2 silicon, and the moved pin's
       stuck-at faults change.
     - low
     - The integration notes tell the chip to generate the patterns again for release 1.5.
     - None (document).
   * - H1
     - The view hook is said to leave every table but the minimum period unchanged. Written
       again from base 3's final tile with and without it, the views differ in about half of
       the 518 inputs' constraint tables. Hold constraints fall by up to 15.4 ps at SS and 7.8 ps
       at FF (``best_phase_in[15]``, 80 or 40 ps clock edge, 10 ps data edge), and setup
       constraints by up to 7.3 ps at SS. The top's sign-off now reads the hops' hold at the
       tiles' west inputs up to 7.8 ps better at FF.
     - medium
     - No path is hidden from the sign-off's timer. With the hook, each input's constraint plus
       OpenSTA's slack from that input at zero delay gives one figure for all 518 inputs within
       0.1 ps (-8.0 ps for hold, 913.0 ps for setup, at SS and FF). Without it the view was up to
       15.4 ps stricter than OpenSTA. The tools page and the hook's comment now say that the input
       tables change. Fixed in base 4: the view stage compares every input's setup and hold
       constraint, every output's delay and the period of each view with OpenSTA on the same
       database, and stops beyond 1 ps (specification, *Timing margins*).
     - The view stage's comparison (``bps_tile_CORNER.compare.txt``), seen to fail on a view with
       one hold table raised by 5 ps.
   * - H2
     - Each view's period summary compares the view with the layout tool's
       ``report_clock_min_period``, which reads base 3's tile 0.17 ps over OpenSTA at SS (933.22
       against 933.05 ps). Against OpenSTA the SS view is 0.04 ps short (933.01 ps), while
       release 1.5's tile, written with the hook, gave views 0.35 ps long at SS and 0.87 ps long
       at TT. So the 0.14 ps residue of the trials is partly the layout timer's own, the residue
       changes sign, and nothing stops a view that is shorter than the tile.
     - low
     - The Setup reserve subsection gives the view against OpenSTA (up to 1 ps). A short view
       hides no path of the tile, whose own sign-off times every path against the period. Fixed
       in base 4: the view stage times the tile in OpenSTA and stops where the view's period is
       more than 1 ps from OpenSTA's, either way.
     - The view stage's comparison; the tile's sign-off (``setup/func/SS``).
   * - H3
     - The Setup reserve subsection's terms are not what the builds show. The sign-off read the
       tile's SS setup better than the flow, not worse (12.4 against 10.0 ps in base 3, 22.2
       against 20.0 ps in release 1.5). The 5.8 ps of run R27 is the top's sign-off reading the
       top's own paths above the flow (25.8 against 20.0 ps, and 15.6 against 10.0 ps in base 3),
       which is a gain. Flat timing read base 3's worst paths at the flow's own figure (10.0 ps in
       a tile, 10.15 ps at the top's ``u_llr.saturation_count[11]``). The check that does spend
       the reserve, the top's min_period on the tiles' ``clk`` pins (9.99 ps), is not listed.
     - medium
     - The figure holds: every setup check of base 3 passes, the tightest being the min_period
       check (9.99 ps) and flat timing (10.0 ps). The subsection now derives the reserve from the
       sign-off against the flow (up to 4 ps worse in run R15, 2.2 to 2.4 ps better since), the
       min_period check through the view (up to 1 ps) and flat timing (0.15 ps).
     - The top's sign-off (``min_period/func/SS``), the tile's (``setup/func/SS``) and flat
       timing at SS.
   * - H4
     - The constraint reader records nothing for ``set_clock_uncertainty -setup -hold 0``
       on ``clk``, which the timer applies to hold as well. It records ``-hold 0`` on
       ``[all_registers -clock_pins]`` under the pin name ``CLK``. Both files were read with
       ``clk`` at 8 ps, while the tile's worst hold at FF moved by the full 8 ps (from -1.82 to
       6.18 ps on base 3's routed tile without parasitics).
     - medium
     - The reader takes a value as hold unless ``-setup`` stands alone, and stops on any object
       that is not a clock and on any option it does not know. The reader so changed stopped on
       both files and on ``-rise`` in the review, and reads the tile's constraints and a two-clock
       file at 8 ps.
     - The review's bad constraint files (run by hand, not in the flow).
   * - H5
     - The hold uncertainty is taken down only while ``read_constraints`` reads the file. The
       clock tree stage sources the constraints again after the tree, outside the reader, and a
       ``set_clock_uncertainty -hold 0 [all_clocks]`` given after the reading passed and moved the
       worst hold by 8 ps. Both readings give the same value today, so no stage was affected.
     - low
     - The clock tree stage reads the constraints through ``read_constraints`` the second time
       as well. A later ``set_clock_uncertainty`` in a flow script stays unchecked.
     - The stage's log (one line a clock at each reading).
   * - H6
     - The Timing margins table gives the top 16 ps of hold in repair and recovery, but
       recovery keeps ``recovery_hold_margin`` (8 ps) at both levels, so it may take the top's
       ends from 16 down to 8 ps. Base 3's top came out of recovery at 16.3 ps at FF, so nothing
       fell under 16 ps this time. The settings and the repair cite a hold budget section that
       the specification does not have.
     - low
     - Recovery keeps each level's repair margin (8 ps in the tile, 16 ps at the top), and the
       comments cite Timing margins.
     - The top's recovery report (``hold_margin_ps``).
   * - H7
     - On extracted wires at FF (OpenSTA, functional mode) 72 of the tile's 6509 ends are under
       the 8 ps margin after routing (worst 5.17 ps) and 8 after recovery (worst 5.90 ps),
       against 77 and 8 in release 1.5. Three ends fell under it since release 1.5, the largest
       being ``u_phase_table.phase[1]`` (15.55 to 6.98 ps), which release 1.5 padded with a BUFx4
       and base 3 with a BUFx2 that met 8 ps on the clock tree stage's estimates. No end is under
       8 ps at SS, and the tile's sign-off reads 6.48 ps at FF (6.84 ps before).
     - low
     - No end misses hold. The rounds on extracted wires repair hold only below half the margin,
       so the tile keeps 8 ps on the clock tree stage's estimates and 4 ps on extracted wires.
       The Timing margins section now says so.
     - The tile's recovery report (``func_ff`` hold 5.3 ps) and its sign-off.
   * - H8
     - The hold trace lists the cells that each repair adds but not those it resizes. Base 3's
       clock tree stage also resized 68 cells, as its log reports, and in the trial on base 2 these
       were input buffers taken from BUFx2 to BUFx4. The route stage's line, hold 5.1 ps on
       entry, does not say that the round left ends under the margin without a repair.
     - low
     - The trace counts the cells that each repair resized, and the ends under the margin after
       each repair and on entry to each round. It does not list the resized cells' masters.
     - ``hold-trace``.
   * - H9
     - The ECO stage still repairs hold with ``repair_timing -hold -hold_margin`` 16 ps, without
       the repair hook and without the constraint reader, so an ECO would again pad the top's
       ends that already meet 16 ps, which the hook now stops in the other stages.
     - low
     - Open: the ECO stage should read its constraints through ``read_constraints`` and repair
       through ``repair_hold``.
     - None yet (the ECO stage runs only with ``ECO=NAME``).
   * - J1
     - The trunk breaks the top's locked routing limit. The top's sign-off of the integration
       build fails its routing check with ``top_layer: 9 nets above M7``, which names every trunk
       net but the port's own (1,443 um of M8 in all). The specification gives the top M1 to
       M7, with M8 and M9 for power only (*Layers and power*), and the locked limits follow it.
     - high
     - Fixed: the trunk is back on M6 and M7 with release 1.6's layers, and the SLVT clock cells
       stay. The top's sign-off of R29 passes its routing check.
     - The top's sign-off, routing check (``top_layer``).
   * - J2
     - The top's hand-off abstract hides the trunk. The abstract writer closes M8, since the
       trunk uses it, and the abstract stage then removes every obstruction of the strap layers,
       so the LEF shows M8 open apart from the strap pins. The same LEF lacks the corridor's VSS
       strap at y = 112.0 um from x = 0 to 650.4 um, which invites the chip to route or strap
       over the trunk there. The integration notes still say that M8 and M9 carry power only, and
       the view check's LEF test passes this LEF with M8 and M9 left open.
     - high
     - Fixed with J1: no signal is on M8, and the corridor's M8 strap runs whole again. Open: the
       view check still compares no routed layer with the abstract's obstructions.
     - None. ``handoff-check`` loads the LEF but compares no routed layer with it.
   * - J3
     - The port registers lost most of their margin. Flat timing at SS puts
       ``u_input.feed_data[68]`` 27.1 ps before the mean arrival, against the 30 ps rule (12.6 ps
       in R28), and the west end hop's hold at FF fell from 25.3 to 19.0 ps. The end taps and
       their subtrees went SLVT so that the port registers would keep their place near the mean,
       but they gained more than the tiles' trees did. The west tap alone went from 30.3 to
       22.6 ps at SS, and the west strip's registers, already the earliest in R28, moved further
       ahead of the tiles.
     - medium
     - Accepted within the rule. With the trunk back on M6 the worst port register lies 21.7 ps
       from the mean at SS and 9.1 ps at FF, and the west end hop keeps 19.3 ps of hold at FF
       (run R29). The end taps stay SLVT, so that both ends of the block stay on the tiles' cells.
     - Flat timing, ``port_registers`` and the west end hop, at SS and FF.
   * - J4
     - The FF budget is still missed, and the flow now reads the trunk early. Flat timing gives a
       mean of 305.5 / 205.5 ps midway at SS / FF and fails at FF against 200 ps, which the
       commit gives as a figure only. On the sign-off's extraction the trunk's tile pins arrive
       1.5 ps later at SS and 1.0 ps later at FF than on the flow's (190.4 against 188.9 ps,
       132.7 against 131.7 ps, late means), where R28's sign-off read them 5.4 and 4.0 ps
       earlier. So the sign-off's mean lies about 1 ps further over the budget.
     - medium
     - The FF miss stays open and goes to the chip team with the new means. With the trunk back
       on M6 the mean is 345.9 / 239.4 ps (run R29), inside the budget at SS only. The M8
       commit's gains at the tile pins (35.8 and 30.8 ps) compared the new flow arrivals with
       R28's sign-off arrivals. Flow against flow they were 41.2 and 34.9 ps.
     - Flat timing at FF (``insertion_mean_ps``); the trunk correlation on the review's
       extraction (within 1 % in arrival, so it passes).
   * - J5
     - The trunk commit changed no document. The specification still routes the top on M1 to M7,
       draws every trunk wire on M6 at 0.032 um and derives the repeater spacing and the floor of
       317 / 214 ps from that wire (*Clock tree*, *Insertion-delay budget*), a floor that the new
       tree beats at FF. It gives the tiles' trees LVT leaf buffers, and its *Vt rules* allow
       SLVT only in timing repair, while the clock tree stage now swaps the synthesized clock
       gates to SLVT. The route stage's comment says that no clock goes above M7 while it gives
       the clocks M6 to M8, and the README still gives the M6 trunk's 6.6 to 7.0 % excess.
     - medium
     - Fixed: the change went back (J1), the Vt rules allow SLVT on the clock network, and the
       specification's clock tree section, the integration notes and the README describe the trunk
       and the SLVT trees as built. The Vt mix passes.
     - None (documents).
   * - J6
     - The SLVT clock cells add leakage that no report shows. By the kit's typical Liberty the
       tile's 68 clock cells leak about 2.1 uW as SLVT against 0.21 uW as LVT, a third of R28's
       5.98 uW tile and about 31 uW on the block's 98.15 uW. The top's ``ring_clk`` tree went SLVT
       as well (13 cells, against 6 LVT cells in R28), though its 8 ns period needs no such cell.
       The leakage check gives the clock group as 0.0000 uW, since its session has no clocks, so
       the increase lands in the combinational group.
     - low
     - The run record gives the leakage before and after, and the leakage check no longer prints
       a clock group. Open: the ``ring_clk`` tree keeps its SLVT cells, about 0.4 uW.
     - The leakage check (``leakage_uw`` only).
   * - J7
     - Every group net may take M6, not only the end groups whose taps lie beyond the lane. Group
       1, which drives no tap, runs 64.5 um on M6 at y = 109.84 um, so tile 4's pin arrives
       3.4 ps after tile 7's at SS at the same distance from their driver (191.5 against
       188.1 ps). The router also reports that group 3 misses its layer range, as in R28.
     - low
     - Settled by J1: the group nets run on M6 as in release 1.6.
     - The trunk report (tile pins); the route stage's log.
   * - J8
     - The corridor kept the tile's M5 pitch because trial 2's corridor pairs added 3.7 ps to the
       insertion delay, a figure measured with the trunk on M6 just above those straps. With the
       trunk on M8 and the corridor's VSS strap at y = 112.0 um cut short, the corridor's worst VSS
       point (``clk_group_1702``, 7.83 mV) lies 0.27 mV under the top's worst (8.10 mV), where
       R28's corridor peaked at 7.69 mV.
     - low
     - Settled by J1: the corridor's strap runs whole again.
     - The top's sign-off, drop check (integration build).
   * - J9
     - The strand record puts the flow's extraction about 28 % over the sign-off's in the
       capacitance of parallel strands, but that is trial T1 alone. T3 reads 43 % over, and
       isolated 100 um M6 strands joined at both ends read 12 % over for two adjacent strands,
       22 % for three and 31 % for two at two tracks. T1's and T8's sign-off networks are open
       (14.57 and 15.95 fF unreached), so T1's pin arrivals (160.8 / 111.1 ps) price no strand.
     - low
     - Fixed in run record R29, which gives the range and marks T1 and T8 as opens. Its
       conclusion holds.
       The sign-off's extraction keeps each net a tree, so two parallel strands are priced in
       series (2,412 ohm against 1,188 ohm for one strand, 10.1 against 5.7 ps to the load), also
       where the loop is drawn as one continuous path, while the flow's extraction merges them
       (611 ohm).
     - The review's isolated trials (not kept in the project).
   * - J10
     - The aimed commit tests only the late side of its edge. A design that ends the refusal one
       ring edge early (read from the synchronizer's first stage at the release) passes
       ``main_reset`` at seeds 1 to 3, and ``ring``, ``busy`` and ``config``. Only
       ``reset_commit`` fails it (``ring_out_data: design 01, model 00000003``). The run also
       dropped the second commit that each trial sent before.
     - low
     - Fixed: trials 2, 5 and 8 aim one ring edge early and must be refused with status 0x03 by
       the design as by the model. The reviewer's design copy that ends the refusal one edge
       early now fails ``main_reset`` at trial 2 (``ring_out_data: design 01, model 00000003``).
     - ``main_reset``, ``reset_commit``.
   * - J11
     - Three of the aimed commit's checks read the model only: the single shadow load,
       ``check_active`` and the closing count of first-edge commits, which repeats the per-trial
       edge check on the same model signals. None can fail on a fault of the design, although the
       verification notes list them beside the design's status. Trials 1, 5 and 9 also go on
       silently if no reset start with a short lead is found.
     - low
     - Fixed: the verification notes give, for each check of a trial, whether it reads the design
       or the model, and say that the design's load is seen through ``out_llr`` and its status.
       The trial selection fails when its guard runs out. Nothing was hidden before: a design
       that acknowledges a commit but does not load it within 48 clk cycles of the east reset
       fails ``main_reset`` at the first trial (``out_llr`` at cycle 900, seeds 1 and 2).
     - ``main_reset`` (``out_llr`` against the model).
   * - K1
     - Nothing stops a run meant to be at the minimum from drifting longer. The upper bound of the
       pulse check applies only where the length asked for equals the minimum, so a copy whose
       sweeps ask for ``main_reset_min + 1`` and ``ring_reset_min + 1`` passes ``reset_commit``
       and ``reset_snapshot`` at seed 1, and prints no count of minimum pulses. The fault
       guards it only in part: it still fails at 44 cycles.
     - medium
     - Fixed: each run counts the resets that it means at the minimum and fails unless exactly
       that many pulses were timed at it. The reviewer's copy now fails with ``rst_n held at the
       minimum 0 times, 143 meant`` (cycle 89465).
     - ``reset_commit``, ``reset_snapshot``, ``main_reset``, ``ring_reset``, ``vectors``,
       ``config``; ``aimed_commit`` of the extra bench.
   * - K2
     - The fault's description says that a minimum ``rst_n`` gives only five ring_clk samples.
       At 943 ps a 43-cycle reset lasts 40.549 ns, and in ``reset_commit`` at seed 1 a probe
       counted 133 pulses of the east reset seen five times and 11 seen six times. The fault is
       caught, since most cut starts get five samples.
     - low
     - Fixed: the patch's description and its entry in the sign-off's configuration say that
       most minimum resets give five samples and a few six. The verification notes say the same.
     - The top's sign-off, faults check (``late_request_drop``).
   * - K3
     - The extra bench's longer aimed-commit trials changed length. They held the minimum plus
       0 to 20 cycles where they held 44 plus 0 to 20, and the minimum trials no longer drew that
       number, so every later draw moved (seed 1: 48 69 54 74 66 ... before, 43 48 54 43 65 ...
       after).
     - low
     - Fixed: every trial draws its number, and the longer ones hold the larger of 44 and the
       minimum plus that number, the same draws as release 1.7's bench at seed 1. Two of the ten
       whole pulses are one cycle shorter, because the wait for a ring edge follows the ring
       phase, which the shorter minimum trials move.
     - ``aimed_commit`` of the extra bench.
   * - K4
     - ``main_reset`` never runs an early, refused trial at the minimum: the minimum trials are
       0, 3, 6 and 9, and the early ones, 2, 5 and 8, hold 54 cycles.
     - low
     - Fixed: trial 8 holds ``rst_n`` for the minimum too, still aimed one ring edge early and
       refused. Every trial hit at seeds 1 to 40.
     - ``main_reset``.
   * - K5
     - At a 10 ns clk, ``reset_commit`` fails its ring reset sweep (``ring reset sweep: design no
       lost frame or no main cut, model both``, seed 1), because the sweep's offsets are counted
       in clk cycles. Release 1.7's bench fails the same way. The bench's ``ring_clk`` is fixed at
       8 ns, so the case of both clocks at 10 ns, where the clk term of ``ring_rst_n``'s minimum
       decides, cannot be run.
     - low
     - Open: listed in the verification notes, *Known gaps*. The functional benches run at the
       mission periods only.
     - None.
   * - K6
     - The verification notes do not describe ``late_request_drop`` and still say that the top's
       sign-off runs two faults, where it runs four.
     - low
     - Fixed: the verification notes give the fault, the runs that catch it, its failing line and
       the lengths at which it passes.
     - The verification notes, *A design that needs a longer reset*.
   * - G1
     - The tile can't meet its own input budget at 833 ps with any flavour. On R30's tile at SS,
       ``best_metric_in[45]`` to ``u_select.second_metric[50]`` has -52.8 ps as built and -13.3 ps
       with every logic cell SLVT, and the layout tool's setup repair on that tile changes nothing.
       The path is the select's ripple compare (eleven gates, seven of them OA, 277 ps after the
       input buffer), an AND2 of fanout 18 (43 ps), the AO332 (44 ps) and a hold buffer (18 ps),
       and the grade's synthesis maps the same compare. The stepwise promotion of every path stops at -15.0 ps with
       22.3 % SLVT. The same hop has +99.9 ps through the views at the top, because the channel's
       83.3 ps carries a 16 ps clock offset and a few ps of wire, and each tile keeps its own 30 ps
       of uncertainty.
     - high
     - No change: the grade's own synthesis built a faster compare. The same inputs miss by 32.9 ps
       at placement on the grade's netlist (run R31), and the clock tree stage's repair closes them,
       so the grade keeps the 35 / 10 / 55 % split and the input delay of 375 ps (specification,
       *Hop budget at 833 ps*). The split that the reviewer proposed (334 ps) stays the fallback.
     - Runs R31 (path-units at placement) and R32 (the grade's tile sign-off at +11.2 ps at SS,
       every input path included).
   * - G2
     - The grade's placed tile would lie above the utilization band. The grade keeps the 1.06 GHz
       grade's rows (3,268.6 um²), and its synthesis gives 1,736.4 um² in 12,548 cells against
       1,670.0 um² in 11,890. R30's placed tile fills 59.3 % of the rows in the floorplan check, so
       the grade's would fill about 59.3 + 100 · 66.4 / 3,268.6 = 61.3 %, over the 61 % top of the
       band (58 ± 3 %).
     - medium
     - Confirmed: the grade's placed tile filled 62.0 % of the rows in the floorplan check, and
       failed it against 58 ± 3 %. Synthesis at its highest effort gave 61.1 %, still over. The
       grade keeps the 1.06 GHz grade's core, so its band is centred on what its own netlist fills
       of that core by the floorplan's count (59.9 %, run R31): 60 ± 3 %, which still bounds what
       placement adds, while the sign-off's routing and DRC judge the fuller rows (specification,
       *Grades and the slot*).
     - The floorplan check and the targets check on the grade's placed tile (run R32).
   * - G3
     - The drop estimate leaves out the faster flavours' own switching power. On R30's tile with
       R30's workload activity at TT, the leakiest mix that the rules allow (30 % RVT, 42 % LVT,
       28 % SLVT) raises the dynamic power from 10.56 to 11.14 mW (+5.5 %), mostly internal power
       (6.02 to 6.51 mW), and a mix that closes R30's register paths raises it by 3.0 %. At the
       bound a tile takes 12.53 mW at 833 ps and the block 207 mW, with the top's own cells taken
       alike, so the top drops 1.41 % and has 6 % of power in hand instead of 12 %. If the
       synthesized tile's 4.0 % more area switches like the rest, the block takes about 215 mW and
       the top drops 1.47 %.
     - medium
     - Measured: the grade's first routed build takes 12.19 mW a tile and 201.32 mW for the block,
       and drops 0.366 % in the tile and 1.337 % at the top, inside the limits and within the
       estimate's range (specification, *Static drop at the grade*). Were a later build to drop
       more than 1.5 %, the top's M5 pairs at 2.7 um would extend to the tiles' channels first.
     - The grade's sign-off, power and ir checks (run R32 and the release run).
   * - G4
     - The section says that every path loses the whole 110 ps, and that the tile's worst path
       before recovery (+20.9 ps) would miss by 89.1 ps. The tile's port delays scale with the
       period, so an input path loses 61 ps and an output path 39 ps. On R30's tile before recovery
       the worst path at 943 ps is an input path (+19.1 ps), which has -41.9 ps at 833 ps, and the
       worst at 833 ps is a register path at -71.0 ps (+39.0 ps at 943 ps).
     - low
     - Fixed: the section gives the loss by kind of path and the measured -71.0 and -41.9 ps.
     - None (documents).
   * - G5
     - Two of the grade's Vt rules have no stage behind them. SLVT is to be freed from the first
       repair after placement, but the flow's first setup repair is the clock tree stage's, which
       frees SLVT already, and the grade's own settings change only the tile core. No stage counts
       SLVT against 40 % before recovery, whose own bars are 28 % and 30 %.
     - low
     - Fixed: both rules are dropped. The grade's placement misses by at most 33.3 ps (run R31),
       which the clock tree stage's repair closes with SLVT as in the 1.06 GHz grade, and before
       recovery the routed levels had 16.8 and 17.8 % SLVT (run R32).
     - Runs R31 and R32; the Vt mix check after recovery.

Noted without a shown failure
-----------------------------

- The half-up rounding is read as applied once to each derotated component,
  after the exact sum of its two products.
- The tile's first area estimate may be low once scan flops and repair
  buffers are in, so the outline is redone from the first synthesis.
- The top's 1.5 % share of the static drop is close to what the kit gives at
  a similar power density. The bump sites used as power sources are given in
  the integration notes.
- Only the LLR unit's saturations are counted in the status, because no pin
  carries the tiles' saturations east.
- The second subtraction of the hold uncertainty in the first hop hold table
  was conservative, by 8 ps. The hop keeps its uncertainty once, as flat timing
  applies it.
- At SS a tile that met both checks with nothing to spare could miss a hop,
  since the load term is 27 ps there. The real delays hold it: the tile of the
  first rebuild has 54.9 ps of slack on its earliest east output at SS.
- The new cones put 25 loads on one inverter of the reset path, so the ECO's repair runs the
  design repair (slew and capacitance) on the touched nets too.
- With the new tile's views in R21's top, the top's hold requirement at tile
  0's ``feed_data_in`` rises from 36.0 to 49.7 ps, so the top's hold repair
  must run again. It does in every build.
- The speed grade's cone counts leave out the tie cells (13,405 and 10,451
  timed cells against the Vt check's 13,415 and 10,930), and about 33 of the
  tile cone's 206 SLVT cells are clock cells, which no swap moves. Neither
  changes a conclusion.

