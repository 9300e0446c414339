.. ------------------------------------------------------------------------------
.. release_1.0.rst        Release 1.0: whole run, release bars and hand-off
.. ------------------------------------------------------------------------------

==================================
Release 1.0 Run Record
==================================

1. Whole run
============

Commit ``b31809b`` was cloned into an empty folder whose ``build`` was a link
to a new, empty folder, and ``make signoff SIGNOFF_FLAGS=--release`` ran there
from 13:18 UTC on 26 December 2026, at the project's pinned thread counts
(``TOOL_THREADS`` = 4 for layout and simulation, ``SYNTH_THREADS`` = 8 for
synthesis; the sign-off command's ``-j`` left to the command). It built both levels of revision A
from the RTL to GDS, made revision B by netlist ECO on those layouts, ran the
sign-off command with the release bars on all four configurations, and ran
both revisions' own checks. It took 114 minutes (6,854 s) and exited with
status 2, because the two flat timing steps fail on the clock window, which
stands open in ``signoff/pending``. The summary below is as the run printed
it (lines cut at 140 characters):

.. code-block:: text

   make signoff: summary
   step                verdict                  min  log
   signoff-slice       PASS                    14.0  SIGNOFF PASS tcal_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff-top         PASS                    39.7  SIGNOFF PASS tcal_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff-revb-slice  PASS                    12.2  SIGNOFF PASS tcal_slice_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff-revb-top    PASS                    45.1  SIGNOFF PASS tcal_top_b: 31 passed; not applicable: antenna, rebuilt, faults
   xcheck-slice        PASS                     0.0  xcheck: 1 passed, 0 failed
   xcheck-top          PASS                     0.0  xcheck: 1 passed, 0 failed
   vt-check            PASS                     0.1  SLVT share 2.7% against at most 35.0%
   scan-shift          PASS                     0.3  SCAN FAIL tcal_slice 2 of 8 chains
   flat-timing         open (flat_timing)       0.6  make[1]: *** [Makefile:392: flat-timing] Error 1
   slice-check         PASS                     0.0  PASS  chain balance          longest minus shortest [0]
   top-check           PASS                     0.1  PASS  chain balance          longest minus shortest [1, 0]
   eco-count           PASS                     0.1  verdict        PASS
   xcheck-revb         PASS                     0.0  xcheck: 1 passed, 0 failed
   vt-check-revb       PASS                     0.0  SLVT share 2.7% against at most 35.0%
   scan-shift-revb     PASS                     0.2  scan_shift: 1 passed, 0 failed
   flat-timing-revb    open (flat_timing)       0.5  make[1]: *** [Makefile:476: flat-timing-revb] Error 2
   floorplan-revb      PASS                     0.7  PASS  chain balance          longest minus shortest [1, 0]
   floorplan-revb-bad  PASS                     0.5  FAIL  hold band              1 logic cells in [33.36, 75.98, 48.36, 88.25] ['g_bank\\[0\\].u_bank.ec
   pending flat_timing: registers across the slice boundaries are up to 15.9 ps apart at SS and 17.3 ps at FF against the 15 ps target (design revi
   pending flat_timing: registers across the slice boundaries are up to 15.9 ps apart at SS and 17.3 ps at FF against the 15 ps target (design revi
   16 of 18 steps passed

The summary's log column quoted a line that misleads for three steps: for
``scan-shift`` it is the line of the script's own test on a broken netlist,
which must fail (the step's last line is ``scan_shift: 1 passed, 0 failed``),
and for the flat timing steps make's error line (their own last line is
``flat timing: FAIL, 2 of 6 sessions pass``). The summary script now quotes
a step's last verdict line and prints each pending row once (commit
``1ec9ff3``); the verdicts are unchanged. The own checks' verdicts are the
exit status of each step; ``floorplan-revb-bad`` passes because the floorplan
check failed on its bad input, as it must.

Two of the run's own steps checked less than their names say, and were run
again on the same build afterwards:

- ``xcheck-slice`` and ``xcheck-top`` ran the four-state reset check on the
  RTL, as CI does. At commit ``1ec9ff3`` they run on the signed-off
  netlists, and there both gave ``XCHECK PASS`` (``slice_netlist: pass``,
  ``top_netlist: pass``). Revision B's step ran on its netlists in the run.
- The timing of the ECOs' new scan links (section 4) was added after the
  run, and ran on the run's sign-off outputs.

2. Release bars
===============

Before the long runs, ``signoff run signoff/tcal_slice.toml --release -j 8``
ran on the slice of the working build (the Third Sign-off layout, commit
``46bc36c``), while ``signoff/pending`` held the project's own rows
``flat_timing`` and ``floorplan_revb``. The command did not refuse because
of them; it printed:

.. code-block:: text

   signoff 1.6d: tcal_slice (block, asap7); logs in .../build/release_probe/tcal_slice
   ...
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tcal_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release rows name no check of the sign-off command, which judges the
configurations' own checks; the clock window across the slice boundaries is
judged only by the project's flat timing (section 5). The whole run then
applied the release bars to all four configurations. Their verdicts, as
printed:

.. code-block:: text

   signoff run signoff/tcal_slice.toml --release
   SIGNOFF PASS tcal_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/tcal_top.toml --release
   SIGNOFF PASS tcal_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff run signoff/tcal_slice_b.toml --release
   SIGNOFF PASS tcal_slice_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/tcal_top_b.toml --release
   SIGNOFF PASS tcal_top_b: 31 passed; not applicable: antenna, rebuilt, faults

Each run's ``report.json`` has ``"release": true``. The checks left not
applicable are the same as without the bars: no view is listed for
``rebuilt``, the kit has no antenna rules, revision A freezes nothing, the
slice holds no hardened block, and no project fault is listed.

3. Timing
=========

The worst slack of each clock, mode and corner, in ps, from the timing
reports of the four sign-off runs. Shift mode runs the clocks at 10 ns.

=============  =====  ========  ========  ========  =======  =======  =======
Level          Mode   Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
=============  =====  ========  ========  ========  =======  =======  =======
A slice        func   +50.7     +143.2    +182.7    +26.2    +16.1    +7.5
A slice        shift  +5736.8   +5816.2   +5855.7   +26.2    +16.1    +7.5
A top clk_cal  func   +52.9     +180.8    +236.2    +27.5    +15.4    +9.2
A top clk_cal  shift  +5558.3   +5674.6   +5739.6   +27.5    +15.4    +9.2
A top clk_rd   func   +115.1    +210.9    +265.7    +9.9     +6.4     +0.6
A top clk_rd   shift  +5615.1   +5710.9   +5765.7   +9.9     +6.4     +0.6
B slice        func   +37.0     +142.0    +182.6    +24.7    +16.1    +6.6
B slice        shift  +5737.0   +5815.0   +5855.6   +24.7    +16.1    +6.6
B top clk_cal  func   +46.4     +180.7    +236.8    +27.4    +13.5    +3.2
B top clk_cal  shift  +5555.7   +5674.5   +5740.2   +27.4    +13.5    +3.2
B top clk_rd   func   +115.1    +210.9    +265.7    +9.9     +6.4     +0.6
B top clk_rd   shift  +5615.1   +5710.9   +5765.7   +9.9     +6.4     +0.6
=============  =====  ========  ========  ========  =======  =======  =======

Revision A's figures equal the Third Sign-off's to the tenth of a ps: the
flow and RTL of revision A did not change. Revision B's slice gained 3.7 ps
of setup at SS (from +33.3 ps) and lost 0.8 ps of hold at FF (from +7.4 ps)
against the Revision B Sign-off: its worst hold is now the new scan link into
bank 3's ``stage2_carry[2]``. Revision B's top's clk_cal hold at FF fell from
+9.4 to +3.2 ps, on the new scan link from ``u_hit_dist.g_row[0].lanes_q[271]``
into ``u_converge.passed_before[3]``, the one flop that the chain balance had
to link outside its unit (section 4). Both are positive; neither ECO stage's
estimate showed them under its 5 ps margin.

4. Revision B
=============

The ECOs' new flops now join the chains that keep the chains of one clock
within one flop of each other (ECO Count run record, section 5):

==============================  ==================================  =========================
Chains, own flops               Before (Revision B Sign-off)        Release 1.0
==============================  ==================================  =========================
slice, 8 on clk_cal             961 959 954 954 954 954 958 962     957 on each
top, 8 on clk_cal               520 521 523 528 520 521 521 521     522 on 0 to 6, 521 on 7
top, 2 on clk_rd                386 386                             386 386
==============================  ==================================  =========================

``make eco-count`` in the run: the slice's ECO adds 262 cells, removes 98 and
moves or resizes none (limit 347); the top's adds 36 and moves none (limit
206). The slice's 262 are the patch's 257 cells and 5 buffers of the stage's
setup repair.

The new scan links were timed in shift mode on each sign-off run's netlist,
parasitics and effective constraints, one corner loaded (``make eco-links``,
commits ``1ec9ff3`` and ``e9e504f``, on the run's build):

.. code-block:: text

   eco links: tcal_slice shift FF, 48 links, worst setup 9873.0 ps, worst hold 6.6 ps, 0 faults
   eco links: tcal_slice shift SS, 48 links, worst setup 9758.2 ps, worst hold 31.1 ps, 0 faults
   eco links: tcal_top shift FF, 18 links, worst setup 9856.9 ps, worst hold 3.2 ps, 0 faults
   eco links: tcal_top shift SS, 18 links, worst setup 9720.7 ps, worst hold 27.7 ps, 0 faults

With 50 ps more hold uncertainty (``make eco-links-bad``) every one of the
slice's 48 links fails at FF, as it must. The scan shift simulation passed
through every chain of both levels of revision B in the run, and the floorplan
check of revision B passed all 16 items of the slice and 14 of the top: the
placement items on revision A's placed layouts with the ECOs' cells applied
(slice utilization 47.3%, no cell in the hold band), and the chain items on
the routed layouts. It fails on an ECO cell moved into the band
(``floorplan-revb-bad`` in the run).

5. Flat timing
==============

Both levels timed flat together, from the sign-off outputs of the run:

========  ======  ======  =====  ============  ================
Revision  Corner  Setup   Hold   Across hold   Clock window
========  ======  ======  =====  ============  ================
A         SS      +50.7   +11.4  +74.6         -13.2 to +15.9
A         FF      +230.4  +0.5   +20.6         -17.3 to +16.4
B         SS      +31.8   +9.9   +72.9         -13.4 to +15.9
B         FF      +230.3  +0.5   +20.6         -17.4 to +16.4
========  ======  ======  =====  ============  ================

Every slack is positive; the window across the slice boundaries misses the
15 ps target by up to 2.4 ps on six register pairs, in both revisions, and
stays in ``signoff/pending`` (row ``flat_timing``). Its fourth and last
attempt is in the Clock Balance run record, section 5: the spans of the
registers on both sides of each pair (15 ps among the top's hit distribution
registers and table buffer at FF, 8 ps among a slice's port registers) leave
no buffer choice within 15 ps.

6. Recorded figures
===================

The ``record`` check passed in all four runs: every main figure lay within 2%
of ``runs/signoff.csv``. Some had moved all the same, and were renewed with
``signoff run ... --record --only slack,placement,routing,power`` on the run's
layouts:

==============  ==========================  =================  =================
Configuration   Figure                      Recorded before    Release 1.0 run
==============  ==========================  =================  =================
tcal_slice      setup slack                 +42.9 ps           +50.7 ps
tcal_slice      hold slack                  +7.8 ps            +7.5 ps
tcal_slice      cell area                   5,576.1 um2        5,558.3 um2
tcal_slice      wire length                 269,475 um         269,073 um
tcal_slice_b    setup slack                 +33.3 ps           +37.0 ps
tcal_slice_b    hold slack                  +7.4 ps            +6.6 ps
tcal_slice_b    wire length                 272,497 um         273,032 um
tcal_top_b      setup slack                 +45.5 ps           +46.4 ps
tcal_top_b      hold slack                  +0.1 ps            +0.6 ps
tcal_top_b      wire length                 415,216 um         415,365 um
==============  ==========================  =================  =================

The slices' power moved by 0.001 mW and the top's of revision B from
423.318 to 423.329 mW, and revision B's slice's cell area by 0.3 um2; they
were renewed with the rest. ``tcal_top``'s figures had not moved, and its
rows stand as they were. Each renewal ran ``--only`` and so printed a partial
verdict, as it must:

.. code-block:: text

   SIGNOFF PARTIAL tcal_slice (not signed off): 4 passed; not applicable: record; not run: lock, design, ...
   SIGNOFF PARTIAL tcal_slice_b (not signed off): 4 passed; not applicable: record; not run: lock, design, ...
   SIGNOFF PARTIAL tcal_top_b (not signed off): 4 passed; not applicable: record; not run: lock, design, ...

7. Other figures
================

==========================  ==============  ==============  ==============  ==============
Figure                      A slice         A top           B slice         B top
==========================  ==============  ==============  ==============  ==============
cells, synthesis            28,650          13,501          28,411          13,467
cells, placed               34,768          20,684          34,932          20,720
die area, um2               23,441          229,741         23,441          229,741
static IR drop              0.23%           0.88%           0.23%           0.88%
power at TT, workload       51.5 mW         423.3 mW        51.5 mW         423.3 mW
SLVT share of cells         4.6%            2.7%            4.6%            2.7%
line / branch coverage      99.4 / 98.1%    99.1 / 97.1%    99.4 / 98.1%    99.2 / 97.5%
mutants, all / control      93.3 / 85%      100 / 95%       93.3 / 85%      100 / 90%
return words per cycle      2.000           16.000          2.000           16.000
ambient words per cycle     1.000           8.000           1.000           8.000
DRC violations              0               0               0               0
==========================  ==============  ==============  ==============  ==============

Revision B counts merged words as two hits: 2.524 and 1.226 hits per cycle in
the slice, 19.957 and 9.992 at the top. The top's power includes the
slices'.

8. Hand-off
===========

``make handoff`` ran in the run's build at the run's commit ``b31809b``. It
built what ``make signoff`` does not need, the top's abstract and timing
views of revision A, checked each level's DEF against the one its sign-off
run read, and wrote the 48 views (GDS, database, LEF, Liberty at SS, TT and
FF, netlist, SPEF at SS, TT and FF, SDC of both modes, for both levels of
both revisions) with ``build/handoff/manifest.tsv``. The manifest, written by
``scripts/handoff_manifest.py`` and committed as ``runs/handoff_manifest.tsv``,
gives each view's path, size, SHA-256, revision and level, the commit
``b31809b``, and the sign-off run that judged its layout with that run's
verdict, release flag and the SHA-256 of its ``report.json``. The script
fails when a view is missing or extra, or when a GDS is not the one that its
sign-off run read; it did so once on the working build, where the hand-off
held GDS files streamed after the signed-off copies.

9. CI
=====

``.ci/run`` passed 18 of 18 steps with an empty ``HOME`` in a fresh clone of
commit ``b31809b`` (22 minutes, 1,312 s) and again of commit ``e9e504f``
(21 minutes, 1,270 s), the unit tests of the chain balance included, and a
third time of commit ``e2174d2`` (19 minutes, 1,136 s), whose revision B
bench runs ``hot_return`` as well (section 10). The commits after
``e2174d2`` change documents and records only.

10. What failed or went unchecked
=================================

- The clock window across the slice boundaries (section 5) fails in both
  revisions and stays pending.
- Margins, all positive: the through bus's input hold at FF (+0.6 ps in both
  revisions), revision B's top clk_cal hold at FF on its one cross-unit scan
  link (+3.2 ps), and flat hold at FF across the slices (+0.5 ps).
- The width table's hold band in the routed slice holds two CDU cells, a full
  adder and a register, moved 0.03 and 0.14 um into its edge by the clock
  tree stage (design review L1); they are not the table's hold buffers.
  Revision B's floorplan check judges the band at placement, as revision A's
  does.
- The sign-off's DRC ran on 51 of the slice's 253 windows and 467 of the
  top's 2,332 windows, as drawn by the command; markers of 11 and 15 rules
  that stock blocks break too are not judged. LVS traced metal and vias to
  the cells' pins; the kit has no LVS deck and no antenna rules.
- The SRAMs are black boxes with the project's models; their power is what
  Liberty and the configuration state, and paths through them use typical
  timing views only.
- Equivalence was judged with ``scan_en`` at 0, and the scan outputs are not
  compared; the chains are checked by the scan shift simulation.
- ``make lvs`` of the flow is not used: it fails as installed.
- Mutants. The slice's draw left survivors 16, 29, 91, 98 and 106 in both
  revisions (Slice Bench Mutant Kills run record) and revision A's top
  survivor 103 (Top Bench Mutant Kills run record), as before. Revision B's
  top left 103 and a new control survivor, 108: ``merge_first`` held at 0 in
  ``merge_first || merge_second``, the write enable of entry 3 of bank 3's
  queue in slice 1. A first-lane hit that merges into that entry would then
  be dropped, so the mutant can change a record word; the top bench's runs
  never merged a first-lane hit into that entry of that slice's bank. Both
  draws pass the limits (93.3 / 85% and 100 / 90% against 85 / 70%). After
  the release, revision B's top bench gained ``+test=hot_return +seed=28``,
  which sends slice 1's bank 3 merging returns; the mutant check on the same
  layout then reported mutant 108 caught by it (30 of 30, 19 of 20; Top
  Bench Mutant Kills run record, section 9). The release's verdicts are for
  the bench without that run.

11. Main after the release
==========================

The ``hot_return`` run made revision B's top bench 13 runs, one above the
sign-off's limit of 12. A clean checkout of ef48ca8 with an empty build
folder ran ``make signoff SIGNOFF_FLAGS=--release`` in 110 minutes. Every
figure of the README's table came out as in section 3 and 6 to the tenth of a
ps, and the routed databases of both levels of both revisions had the
SHA-256 of the hand-off manifest, but the revision B top gave the line below
and the summary ended at 17 of 20 steps.

.. code-block:: text

   fail bench/runs: 13 runs (at most 12)
   SIGNOFF FAIL tcal_top_b (not signed off): 30 passed; failed: design

Main failed this way from e2174d2 on. The release commit b31809b, whose
bench has 12 runs, did not. CI ran the sign-off's design and bench checks on
revision A's configurations only, so it passed on those commits.
