.. ------------------------------------------------------------------------------
.. release_1.2.rst        Release 1.2: whole run, release bars and hand-off
.. ------------------------------------------------------------------------------

==================================
Release 1.2 Run Record
==================================

Release 1.2 adds the 1.25 GHz grade (``tcal_slice_hs``, ``tcal_top_hs``) to
revisions A, B and C of release 1.1. This record gives the release's whole
run, the seven configurations' verdicts with the release bars, their timing
and other figures, the grade against revision C, the flat timing, the
hand-off views, CI, and what failed or went unchecked.

1. Whole run
============

Commit ``23218dd`` was cloned into an empty folder beside the project's
locked files, whose ``build`` was a link to a new, empty folder, and
``make signoff SIGNOFF_FLAGS=--release`` ran there from 15:42 UTC on
27 December 2026, at the project's pinned thread counts (``TOOL_THREADS`` =
4 for layout and simulation, ``SYNTH_THREADS`` = 8 for synthesis; the
sign-off command's ``-j`` left to the command). It built both levels of
revisions A and B from the RTL to GDS, revision C's top by its metal-only
stage on revision B's routed top, and both levels of the grade from
revision C's RTL (``make hs``); it ran the sign-off command with the release
bars on all seven configurations, and the four revisions' own checks. It
took 166 minutes (9,967 s) and exited with status 2, because the four
clock window steps fail, which stand open in ``signoff/pending`` (row
``flat_window``). The summary below is as the run printed it (lines cut at
140 characters):

.. code-block:: text

   make signoff: summary
   step                verdict                  min  log
   signoff-slice       PASS                     9.7  SIGNOFF PASS tcal_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faul
   signoff-top         PASS                    33.8  SIGNOFF PASS tcal_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff-revb-slice  PASS                     9.6  SIGNOFF PASS tcal_slice_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff-revb-top    PASS                    34.0  SIGNOFF PASS tcal_top_b: 31 passed; not applicable: antenna, rebuilt, faults
   signoff-revc-top    PASS                    32.8  SIGNOFF PASS tcal_top_c: 31 passed; not applicable: antenna, rebuilt, faults
   signoff-hs-slice    PASS                     8.2  SIGNOFF PASS tcal_slice_hs: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff-hs-top      PASS                    32.4  SIGNOFF PASS tcal_top_hs: 31 passed; not applicable: antenna, rebuilt, faults
   xcheck-slice        PASS                     0.0  xcheck: 1 passed, 0 failed
   xcheck-top          PASS                     0.0  xcheck: 1 passed, 0 failed
   vt-check            PASS                     0.1  SLVT share 2.7% against at most 35.0%
   scan-shift          PASS                     0.2  scan_shift: 1 passed, 0 failed
   flat-timing         PASS                     0.4  flat timing: PASS, 6 of 6 sessions pass
   flat-window         open (flat_window)       0.0  clock window: FAIL, 12 blocks and directions over the limit in 4 sessions
   flat-timing-bad     PASS                     0.4  flat timing: FAIL, 0 of 1 sessions pass
   slice-check         PASS                     0.0  16 passed, 0 failed
   top-check           PASS                     0.0  14 passed, 0 failed
   eco-count           PASS                     0.1  verdict        PASS
   eco-links           PASS                     0.1  eco links: tcal_top shift SS, 18 links, worst setup 9720.7 ps, worst hold 27.7 ps, 0 fault
   eco-links-bad       PASS                     0.1  grep -q "^FAULT: link" build/revb/eco_links_bad/tcal_slice_b_shift_FF.log
   xcheck-revb         PASS                     0.0  xcheck: 1 passed, 0 failed
   vt-check-revb       PASS                     0.0  SLVT share 2.7% against at most 35.0%
   scan-shift-revb     PASS                     0.1  scan_shift: 1 passed, 0 failed
   flat-timing-revb    PASS                     0.4  flat timing: PASS, 6 of 6 sessions pass
   flat-window-revb    open (flat_window)       0.0  clock window: FAIL, 12 blocks and directions over the limit in 4 sessions
   floorplan-revb      PASS                     0.6  14 passed, 0 failed
   floorplan-revb-bad  PASS                     0.4  FAIL  hold band              1 logic cells in [33.36, 75.98, 48.36, 88.25] ['g_bank\\[0\\]
   revc-start-bad      PASS                     0.0  grep -q "^FAIL  b/odb/tcal_top.odb" build/revc/start_bad/report.txt
   revc-masks-bad      PASS                     1.0  MASK DIFF FAIL
   eco-count-revc      PASS                     0.1  verdict        PASS
   xcheck-revc         PASS                     0.0  xcheck: 1 passed, 0 failed
   vt-check-revc       PASS                     0.0  SLVT share 2.7% against at most 35.0%
   scan-shift-revc     PASS                     0.1  scan_shift: 1 passed, 0 failed
   flat-timing-revc    PASS                     0.4  flat timing: PASS, 6 of 6 sessions pass
   flat-window-revc    open (flat_window)       0.0  clock window: FAIL, 12 blocks and directions over the limit in 4 sessions
   floorplan-revc      PASS                     0.3  14 passed, 0 failed
   xcheck-hs           PASS                     0.0  xcheck: 1 passed, 0 failed
   vt-check-hs         PASS                     0.0  SLVT share 3.4% against at most 35.0%
   scan-shift-hs       PASS                     0.1  scan_shift: 1 passed, 0 failed
   flat-timing-hs      PASS                     0.4  flat timing: PASS, 6 of 6 sessions pass
   flat-window-hs      open (flat_window)       0.0  clock window: FAIL, 40 blocks and directions over the limit in 4 sessions
   floorplan-hs        PASS                     0.0  14 passed, 0 failed
   hs-hold-buffers     PASS                     0.0  hold buffers top: 3999
   pending flat_window: registers across the slice boundaries are up to 15.9 ps apart at SS and 17.3 ps at FF in revision A, 15.9 and 17.4 ps i
   38 of 42 steps passed

The own checks' verdicts are the exit status of each step; each log column
shows the step's last line, which for the two-level checks is the top's.
``flat-timing-bad``, ``floorplan-revb-bad``, ``eco-links-bad``,
``revc-start-bad`` and ``revc-masks-bad`` pass because the check under test
failed on its bad input, as it must. The step minutes include the builds that
each step needed first: the grade's two steps built revision C's RTL copy and
both grade levels from synthesis to GDS.

A first whole run of the same commit, started at 14:46 UTC from a clone in a
folder with no locked files beside it, printed ``N/A lock`` for its first
three configurations (``SIGNOFF PASS tcal_slice: 28 passed; not applicable:
lock, frozen, ...``), since the sign-off's lock check then had nothing to
compare. It was stopped after 56 minutes, and its folders were removed; the
run above is the release's.

2. Release bars
===============

The seven configurations' verdicts with the release bars, as printed:

.. code-block:: text

   signoff run signoff/tcal_slice.toml --release
   SIGNOFF PASS tcal_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/tcal_top.toml --release
   SIGNOFF PASS tcal_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff run signoff/tcal_slice_b.toml --release
   SIGNOFF PASS tcal_slice_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/tcal_top_b.toml --release
   SIGNOFF PASS tcal_top_b: 31 passed; not applicable: antenna, rebuilt, faults
   signoff run signoff/tcal_top_c.toml --release
   SIGNOFF PASS tcal_top_c: 31 passed; not applicable: antenna, rebuilt, faults
   signoff run signoff/tcal_slice_hs.toml --release
   SIGNOFF PASS tcal_slice_hs: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/tcal_top_hs.toml --release
   SIGNOFF PASS tcal_top_hs: 31 passed; not applicable: antenna, rebuilt, faults

The grade top's checks, in the order and with the times that the command
printed them (an excerpt of ``build/signoff_steps/signoff-hs-top.log``; the
seconds count from the run's start):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    6 of 6 items passed, 37 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 65 s
   PASS  design       14 of 14 items passed, 88 s
   PASS  placement    4 of 4 items passed, 107 s
   PASS  rtl          6 of 6 items passed, 110 s
   PASS  crossings    3 of 3 items passed, 114 s
   PASS  frozen       3 of 3 items passed, 118 s
   PASS  parasitics   3 of 3 items passed, 163 s
   PASS  electrical   13 of 13 items passed, 163 s
   PASS  slack        36 of 36 items passed, 164 s
   PASS  corners      11 of 11 items passed, 164 s
   PASS  grid         7 of 7 items passed, 369 s
   PASS  bench        16 of 16 items passed, 375 s
   PASS  coverage     3 of 3 items passed, 437 s
   PASS  gatesim      24 of 24 items passed, 493 s
   PASS  power        4 of 4 items passed, 526 s
   PASS  macros       7 of 7 items passed, 527 s
   PASS  clocks       16 of 16 items passed, 530 s
   PASS  exceptions   3 of 3 items passed, 530 s
   PASS  constrained  19 of 19 items passed, 530 s
   PASS  sdc          21 of 21 items passed, 532 s
   PASS  lvs          7 of 7 items passed, 781 s
   PASS  routing      6 of 6 items passed, 920 s
   PASS  ir           2 of 2 items passed, 1126 s
   PASS  mutants      2 of 2 items passed, 1220 s
   PASS  drc          3 of 3 items passed, 1800 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s

Four notes of that run, as printed: the slack check timed the slices by the
project's Liberty views (``timed by the project's Liberty views as given,
not flat: tcal_slice``), which the flat timing of section 5 stands beside;
LVS traced metal and vias to the cells' pins, with no device extracted; the
drop was static, with ideal supplies on the 144 VDD and 147 VSS pin shapes
on M9; and the DRC deck ran on 467 of the die's 2,332 windows, with
1,094,490 markers in 15 rules that stock blocks break too not judged.

Each run's ``report.json`` has ``"release": true`` and an empty
``not_run``. The lock check passed in all seven (3 of 3 items in the
grade's runs). The grade's frozen check held pins, pin order and outline
against revision B's routed slice and revision C's routed top (3 of 3 items
at each level). The checks left not applicable are those of release 1.1: no
view is listed for ``rebuilt``, the kit has no antenna rules, revision A
freezes nothing, the slice holds no hardened block, and no project fault is
listed.

3. Timing
=========

The worst slack of each clock, mode and corner, in ps, read from the timing
reports of the seven sign-off runs. The grade's clk_cal runs at 0.8 ns in
func mode, the other revisions' at 0.8888 ns; clk_rd is 1.0 ns in all;
shift mode runs the clocks at 10 ns.

==================  =====  ========  ========  ========  =======  =======  =======
Level               Mode   Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
==================  =====  ========  ========  ========  =======  =======  =======
A slice             func   +50.7     +143.2    +182.7    +26.2    +16.1    +7.5
A slice             shift  +5736.8   +5816.2   +5855.7   +26.2    +16.1    +7.5
A top clk_cal       func   +52.9     +180.8    +236.2    +27.5    +15.4    +9.2
A top clk_cal       shift  +5558.3   +5674.6   +5739.6   +27.5    +15.4    +9.2
A top clk_rd        func   +115.1    +210.9    +265.7    +9.9     +6.4     +0.6
A top clk_rd        shift  +5615.1   +5710.9   +5765.7   +9.9     +6.4     +0.6
B slice             func   +37.0     +142.0    +182.6    +24.7    +16.1    +6.6
B slice             shift  +5737.0   +5815.0   +5855.6   +24.7    +16.1    +6.6
B top clk_cal       func   +46.4     +180.7    +236.8    +27.4    +13.5    +3.2
B top clk_cal       shift  +5555.7   +5674.5   +5740.2   +27.4    +13.5    +3.2
B top clk_rd        func   +115.1    +210.9    +265.7    +9.9     +6.4     +0.6
B top clk_rd        shift  +5615.1   +5710.9   +5765.7   +9.9     +6.4     +0.6
C top clk_cal       func   +46.4     +180.7    +236.0    +27.4    +13.5    +3.2
C top clk_cal       shift  +5555.7   +5674.5   +5739.4   +27.4    +13.5    +3.2
C top clk_rd        func   +115.1    +210.9    +265.7    +9.9     +6.4     +0.6
C top clk_rd        shift  +5615.1   +5710.9   +5765.7   +9.9     +6.4     +0.6
Grade slice         func   +33.3     +148.4    +186.3    +22.9    +15.7    +6.2
Grade slice         shift  +5751.7   +5821.4   +5859.3   +22.9    +15.7    +6.2
Grade top clk_cal   func   +35.2     +122.3    +170.1    +30.2    +19.0    +8.4
Grade top clk_cal   shift  +5611.8   +5711.2   +5771.1   +30.2    +19.0    +8.4
Grade top clk_rd    func   +162.1    +245.7    +292.1    +10.2    +9.1     +4.3
Grade top clk_rd    shift  +5662.1   +5745.7   +5792.1   +10.2    +9.1     +4.3
==================  =====  ========  ========  ========  =======  =======  =======

Revisions A, B and C equal release 1.1's figures to the tenth of a ps, and
the grade equals the figures of the Grade Closure run record, section 4,
which were made on the working build. Against revision C (its slice is
revision B's), the grade in func mode, in ps:

=====================  =============================  =============================
Figure                 Revision C, 0.8888 ns          Grade, 0.8 ns
=====================  =============================  =============================
slice setup SS/TT/FF   +37.0 / +142.0 / +182.6        +33.3 / +148.4 / +186.3
slice hold SS/TT/FF    +24.7 / +16.1 / +6.6           +22.9 / +15.7 / +6.2
top clk_cal setup      +46.4 / +180.7 / +236.0        +35.2 / +122.3 / +170.1
top clk_cal hold       +27.4 / +13.5 / +3.2           +30.2 / +19.0 / +8.4
top clk_rd setup       +115.1 / +210.9 / +265.7       +162.1 / +245.7 / +292.1
top clk_rd hold        +9.9 / +6.4 / +0.6             +10.2 / +9.1 / +4.3
=====================  =============================  =============================

4. Repeatability
================

The databases and GDS that this run built have the SHA-256 of the working
build's, which holds release 1.1's run and the grade's closure runs at
commit ``a2b0158``: revision A's slice and top, revision B's slice and top,
revision C's top, and both levels of the grade (DEF, database and GDS of
each). Revision C's start check passed against release 1.0's manifest, and
``revc-start-bad`` saw it fail on a changed database. Every figure of the
seven ``report.json`` files (bench, coverage, mutants, size, power, drop,
slack) equals the working build's.

5. Flat timing
==============

Both levels timed flat together, from the sign-off outputs of the run, in
ps (``make flat-timing``, ``-revb``, ``-revc``, ``-hs``; the window from
``make flat-window`` and its variants):

========  ======  ======  =====  ============  ============  ================
Revision  Corner  Setup   Hold   Across setup  Across hold   Clock window
========  ======  ======  =====  ============  ============  ================
A         SS      +50.7   +11.4  +173.4        +74.6         -13.2 to +15.9
A         FF      +230.4  +0.5   +339.8        +20.6         -17.3 to +16.4
B         SS      +31.8   +9.9   +171.3        +72.9         -13.4 to +15.9
B         FF      +230.3  +0.5   +339.7        +20.6         -17.4 to +16.4
C         SS      +31.8   +9.9   +173.2        +74.8         -13.4 to +15.9
C         FF      +230.0  +0.5   +339.3        +20.3         -17.4 to +16.4
Grade     SS      +28.2   +10.1  +88.8         +79.8         -21.1 to +23.3
Grade     FF      +158.3  +4.3   +278.8        +24.6         -22.0 to +22.3
========  ======  ======  =====  ============  ============  ================

These are func mode's; shift mode's setup is over 5.5 ns and its hold equals
func's. Every setup and hold slack is positive, and the four flat timing
verdicts pass, none under a pending row. The clock window misses 15 ps in
every revision: in each mode, 1 slice and direction over it at SS and 5 at
FF in revisions A to C, 8 at SS and 12 at FF in the grade, and stays in ``signoff/pending``
under ``flat_window`` with each revision's figure. ``flat-timing-bad`` saw
the flat verdict fail with 60 ps more hold uncertainty across the boundary:
hold -52.5 ps inside a slice, and -39.4 ps across the boundary at FF.

The grade's slices lie, on mean, -1.0..+9.9 ps from the top's registers at
SS and +3.2..+15.3 ps at FF; the window's worst pairs are a reset row into
slice 7 (+23.3 ps at SS) and hit lanes into slices 1, 2 and 6.

6. Other figures
================

==========================  ============  ============  ============  ============  ============  ============  ============
Figure                      A slice       A top         B slice       B top         C top         Grade slice   Grade top
==========================  ============  ============  ============  ============  ============  ============  ============
cells, synthesis            28,650        13,501        28,411        13,467        13,508        29,030        14,011
cells, placed               34,768        20,684        34,932        20,720        20,720        35,283        22,236
die area, um2               23,441        229,741       23,441        229,741       229,741       23,441        229,741
SLVT share of cells         4.6%          2.7%          4.6%          2.7%          2.7%          5.9%          3.4%
static IR drop              0.23%         0.88%         0.23%         0.88%         0.88%         0.27%         0.97%
power at TT, workload       51.5 mW       423.3 mW      51.5 mW       423.3 mW      423.3 mW      57.1 mW       469.1 mW
line / branch coverage      99.4 / 98.1%  99.1 / 97.1%  99.4 / 98.1%  99.2 / 97.5%  99.2 / 97.5%  99.4 / 98.1%  99.2 / 97.5%
mutants, all / control      93.3 / 85%    100 / 95%     93.3 / 85%    100 / 95%     100 / 95%     93.3 / 85%    100 / 95%
DRC violations              0             0             0             0             0             0             0
==========================  ============  ============  ============  ============  ============  ============  ============

The tops' power includes the slices'. The grade's own figures from the run:
hold buffers 3,621 in the slice and 3,999 in the top (``hs-hold-buffers``);
utilization 47.4% of the slice core at placement (``floorplan-hs``, target
46 +- 2%) and 49.3% at the end of layout (11,500 um2 of 23,309 in the
layout's final report), and 12.8% of the top's spine (3,363 um2 of cells in
26,330); scan chains of 957 flops each in the slice and 521 or 522 on
clk_cal and 386 on clk_rd in the top, all traced and flushed by
``scan-shift-hs`` (8,177 cycles for chain 0, whose output is inverted, and
8,178 for chains 1 to 7 through the slices); top channels 4.36 to 6.33 um
against 12 um. The grade's RTL is revision C's without a patch, so it adds
no cycle, and its bench, coverage and mutant figures are revision C's.

7. Hand-off
===========

``make handoff`` ran in the run's build at the run's commit ``23218dd`` in
18 s and wrote 84 views: release 1.1's 60 (GDS, database, LEF, Liberty at
SS, TT and FF, netlist, SPEF at SS, TT and FF, SDC of both modes, for both
levels of revisions A and B and revision C's top) and the same 24 of both
levels of the grade in ``c_hs``. Each file's name gives its level, revision
and grade (``tcal_top_c_hs_SS.lib``), and the manifest
``runs/handoff_manifest.tsv`` (written by ``scripts/handoff_manifest.py``)
gives each view's revision, grade, level, size, SHA-256, commit and the
sign-off run that judged it, all seven with ``PASS`` and the release bars.

Against release 1.1's manifest, 45 of the 60 views of revisions A to C have
the same SHA-256 (the GDS and databases among them). The 15 SPEF differ
in the extraction date of their header alone (``*DATE "15:44:25 Sunday
December 27, 2026"`` in revision A's slice at SS, against ``02:45:37`` in
release 1.1's run): each was compared line by line with its copy from
release 1.1's run in the working build, and all other lines are equal. The
grade's 24 views equal, file by file, those of the hand-off made on the
working build at ``4ccab61``, but for the header date of their 6 SPEF,
compared the same way.

8. CI
=====

``.ci/run`` passed 25 of 25 steps in 21 minutes (1,239 s) on ``caf0d95``,
whose design and checks are those of ``23218dd`` (the commit after it
changes the README alone); its design and bench steps include revisions B
and C and both grade configurations. The run of the commit that adds this
record is given in the README.

9. What failed or went unchecked
================================

- The clock window across the slice boundaries (section 5) fails in all
  four revisions and stays pending (``flat_window``).
- Margins, all positive: the through bus's input hold at FF (+0.6 ps in
  revisions A to C, +4.3 ps in the grade), revision B's and C's top clk_cal
  hold at FF on the one cross-unit scan link (+3.2 ps), and flat hold at FF
  across the slices (+0.5 ps in revisions A to C). Flat hold inside the
  grade's slice equals its hold alone (+6.2 ps at FF).
- The sign-off's DRC ran on the windows that the command draws, not on the
  whole layout; markers of the rules that stock blocks break too are not
  judged. LVS traced metal and vias to the cells' pins; the kit has no LVS
  deck and no antenna rules. ``make lvs`` of the flow is not used: it fails
  as installed.
- The SRAMs are black boxes with the project's models; their power is what
  Liberty and the configuration state, and paths through them use typical
  timing views only. The grade's bank loop closes at an SRAM clock-to-output
  of up to about 323 ps (Grade Budget run record), which rests on that view.
- Equivalence was judged with ``scan_en`` at 0, and the scan outputs are not
  compared; the chains are checked by the scan shift simulations.
- Mutants. The slice's draw leaves survivors 16, 29, 91, 98 and 106 in
  revisions A, B and the grade, and the top's draw survivor 103 in revisions
  A to C and the grade (Slice and Top Bench Mutant Kills run records); none
  survives on the grade alone.
- The views of revisions A to C were compared with release 1.1's run in the
  working build (section 7), not with release 1.1's hand-off folder, which
  is not kept; release 1.1's manifest gives the same SHA-256 for the 45 views
  that are equal.
