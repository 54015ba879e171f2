R25: ECO 1 on the released top (release 1.3)
=============================================

ECO 1 clamps the sign LLRs to [-31, 31] and counts a block whose only clamp is a rounded -32
(specification, *ECO 1: symmetric LLR range*). It was made as scripted stages on the routed
database of release 1.2 (commit 4cf62ef, run R24), which ``make`` still builds from the frozen
sources. The trials below ran on a copy of R24's build; the judged run R25 is ``make signoff`` of
commit 14cdb8a from a clean checkout, whose figures are in the table at the end.

Logic difference
----------------

The equivalence checker compared the released synthesized top with the resynthesized one,
register by register, and 32 registers failed, exactly as the specification predicts:

- ``u_llr.out_llr[24s]`` and ``u_llr.out_llr[24s+12]`` for s = 0..7, the lowest bit of the 16
  sign LLRs (``$_SDFF_PP0_``);
- ``u_llr.saturation_count[0..15]`` (``$_SDFFE_PP0P_``).

Their fan-in cones hold 1,449 cells in the new netlist and 1,561 in the routed one, back to 177
leaf registers (stage 1's raw sign and weight registers, the count itself and the east reset),
which both netlists have under the same names. Simulated on 32,768 vectors of those leaves, 231
new nets matched an old net and 87 the complement of one (an inverter each). The patch adds the
399 cells behind the rest (140 inverters, 22 full adders, the clamp and count logic; 224 RVT and
175 LVT as synthesized) and removes 80 old cells that then drove only the changed data pins
(14 OAI21, 7 INV, 6 AND4 and others). It was proved equal to the new netlist in the third round:
the first two missed the count's high bits, whose difference needs the count's low bits all set,
and the checker's counterexamples, fed back as vectors, mended that::

   round 1: cells added 358 cells removed 30
   round 1: 12 points differ: u_llr.saturation_count[4]$_SDFFE_PP0P_:data, ...
   round 2: cells added 397 cells removed 78
   round 2: 2 points differ: u_llr.saturation_count[11]$_SDFFE_PP0P_:data, ...
   round 3: cells added 399 cells removed 80
   round 3: the patched netlist equals the new one

Patch, routing and repair
-------------------------

The patch touched 803 nets. With every start cell locked, the legalizer placed the new cells
within 3.8 um of their start places. The east block had no free site, so fill came out in a
window of 3.0 x 1.08 um around each new cell's start place (4,559 fill cells); in the final stage
3,043 went back under their own names and 422 new ones filled the gaps that were left. Routing
of the touched nets took one incremental round with no fault.

The first extracted timing missed setup by 348 ps at SS, on the saturation count::

   u_llr.weight[4][3]$_SDFF_PP0_/CLK   383.6   (SDFHx1 L, the released multiplier from here)
   _18151_/Y                           1005.2  (AO32x1 L, an old net that the patch reads)
   eco1_cell_19143 ... eco1_cell_19577 1523.0  (11 new cells, RVT)
   u_llr.saturation_count[14]/D        required 1235.3, slack -288.9 after the first repair

The count's new enable needs the whole rounded product, where release 1.2's clamp flags did not,
so it hangs eleven levels behind the released multiplier, whose path had been closed with about
20 ps to spare. The layout tool's repair, with every other cell held, set these ends apart as far
behind and left them at -289 ps. Two trials that made the patch builder prefer new logic where
an old net arrives later (by logic depth, and by a rough delay per cell) rebuilt up to 1,368
cells, which no longer fit (DPL-0036, 6,282 sites short) or were placed up to 53 um away and
missed by 310 ps. The fix kept the small patch and sped up its paths instead: every cell on a
late path through the patch, new or a start cell on the touched paths, takes a twin of the same
outline one flavour faster (797 swaps over the passes), and then each goes back one flavour at a
time while the 20 ps setup margin holds (393 back). A twin keeps its pins and obstructions, so no
start cell moves and no wire changes. Setup at SS came to +20.3 ps and hold at FF stayed at
+19.2 ps, in the flow's timer; the design repair added 48 buffers on the new nets for slew.

From the start database to GDS the stages took 1.2 minutes in R25 (1.4 in the trial;
``reports/minutes.txt``).

Proofs
------

The ECO top's netlist is proved equal to the patched RTL. Against the frozen RTL, register by
register, 106 points fail; against the patched RTL 74 fail alike (the status copies in
``u_config`` and ``u_ring``, which have no name partner in the reference). The 32 that fail only
against the frozen RTL are exactly the registers of the logic difference::

   frozen: failing 106, undecided 0
   patched: failing 74, undecided 0
   failing against the frozen RTL 106, against the patched RTL 74, only against the frozen 32, expected 32
   the frozen RTL differs exactly at the expected registers

The check was seen to fail when the expected list lacked one register.

Sign-off
--------

The ECO configuration's first whole run on the trial build gave SIGNOFF FAIL on two items: the
frozen table excepted ``FILLER_*``, which matched no change because the check does not count fill,
and the record had no row yet. With the fill pattern removed, the ``--record`` run gave SIGNOFF PASS
with 31 checks. The goals measured 447 cells added, 80 removed, 218 resized, 0 moved and 1,375
nets rerouted, against bounds of 480, 80, 1,349, 0 and 1,700 set from the logic difference. The
final build counts 1,402 start cells on the touched paths; the resized bound stayed at the
trial's 1,349.

In R25, ``make signoff`` of commit 14cdb8a from a clean checkout, the ECO top came out identical to
the trial's (the same DEF, and the same start DEF), and the ECO configuration gave SIGNOFF PASS
with 32 checks, the record among them. ``signoff run --release`` then passed on the tile and on
the ECO configuration of that build. The own checks of both tops passed but the mean insertion
delay, which stays open as in R24.

Before and after
----------------

.. list-table:: Release 1.2 (R24) against the ECO top (R25)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2, R24
     - ECO 1, R25
   * - Top cells placed, cell area, utilization
     - 11,266, 1,417.4 um², 76.27 %
     - 11,633, 1,450.7 um², 76.31 %
   * - Setup, func SS / TT / FF (sign-off)
     - +25.6 / +276.1 / +330.7 ps
     - +27.2 / +275.7 / +330.7 ps
   * - Setup, shift SS / TT / FF (sign-off)
     - +568.6 / +695.5 / +764.9 ps
     - +536.3 / +675.3 / +752.0 ps
   * - Hold, func and shift, SS / TT / FF (sign-off)
     - +45.5 / +28.7 / +18.3 ps
     - +45.5 / +28.7 / +18.3 ps
   * - Flat setup at SS; hold at SS / FF
     - +20.1; +18.5 / +8.2 ps
     - +20.1; +18.5 / +8.2 ps
   * - Worst hop between tiles, hold at FF
     - +42.4 ps (hop 14 scan)
     - +42.3 ps (hop 14 scan)
   * - End hops: setup at SS, east; hold at FF, west / east
     - +22.3 ps; +28.3 / +39.6 ps
     - +22.0 ps; +28.3 / +39.5 ps
   * - Hop clock offset, skew, neighbour step
     - 13.0 / 9.8 ps; 34.5 / 30.3 ps; 10.4 ps
     - unchanged
   * - Port registers from the mean, SS / FF
     - 8.1 / 6.4 ps
     - unchanged
   * - Mean insertion delay, SS / FF (midway)
     - 357.0 / 238.0 ps (open)
     - unchanged (open)
   * - Static IR drop, top
     - 1.26 %
     - 1.28 %
   * - Power in the workload run, block
     - 172.78 mW
     - 172.93 mW
   * - Leakage at TT, top's own; block
     - 2.55 uW; 110.8 uW
     - 4.29 uW; 112.5 uW
   * - Vt mix of the top, RVT / LVT / SLVT
     - 92.3 / 7.5 / 0.2 %
     - 90.3 / 7.7 / 2.0 %
   * - DRC (sampled windows), violations
     - 0
     - 0
   * - Minutes, start database to GDS
     - \-
     - 1.2

Every tile figure is R24's, since the tile is not touched. The leakage and Vt mix move by the
patch's own cells: 204 SLVT cells are new or swapped on the count's paths, and they carry most
of the 1.7 uW.

Left open
---------

- The count's path closes only with SLVT on about 200 cells, because the patch reads the released
  multiplier's late nets. A patch that computed the new enable beside the released clamp flags
  would be shallower, but the patch builder only reuses nets that the resynthesized netlist also
  has, and no hand-written patch is allowed.
- The patch builder's matching rests on simulation; the proofs decide, and the builder's own
  result was wrong in its first two rounds.
- The ECO's start is what the build makes for release 1.2, not a stored database (design review
  E6). The start DEF of the trial build has sha256 6e0c4958efacd98b...
