.. ------------------------------------------------------------------------------
.. release_1.1.rst        Release 1.1: whole run, release bars and hand-off
.. ------------------------------------------------------------------------------

==================================
Release 1.1 Run Record
==================================

1. Whole run
============

Commit ``319e641`` was cloned into an empty folder whose ``build`` was a link
to a new, empty folder, and ``make signoff SIGNOFF_FLAGS=--release`` ran there
from 02:43 UTC on 27 December 2026, at the project's pinned thread counts
(``TOOL_THREADS`` = 4 for layout and simulation, ``SYNTH_THREADS`` = 8 for
synthesis; the sign-off command's ``-j`` left to the command). It built both levels of revisions A
and B from the RTL to GDS, made revision C's top by the metal-only stage on
revision B's routed top, ran the sign-off command with the release bars on
all five configurations, and ran the three revisions' own checks. It took
168 minutes (10,074 s) and exited with status 2, because the
three flat timing steps fail on the clock window, which stands open in
``signoff/pending``. The summary below is as the run printed it (lines cut at
140 characters):

.. code-block:: text

   make signoff: summary
   step                verdict                  min  log
   signoff-slice       PASS                    10.3  SIGNOFF PASS tcal_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faul
   signoff-top         PASS                    45.3  SIGNOFF PASS tcal_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff-revb-slice  PASS                    11.3  SIGNOFF PASS tcal_slice_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff-revb-top    PASS                    47.1  SIGNOFF PASS tcal_top_b: 31 passed; not applicable: antenna, rebuilt, faults
   signoff-revc-top    PASS                    47.3  SIGNOFF PASS tcal_top_c: 31 passed; not applicable: antenna, rebuilt, faults
   xcheck-slice        PASS                     0.0  xcheck: 1 passed, 0 failed
   xcheck-top          PASS                     0.0  xcheck: 1 passed, 0 failed
   vt-check            PASS                     0.1  SLVT share 2.7% against at most 35.0%
   scan-shift          PASS                     0.4  scan_shift: 1 passed, 0 failed
   flat-timing         open (flat_timing)       0.5  flat timing: FAIL, 2 of 6 sessions pass
   slice-check         PASS                     0.1  16 passed, 0 failed
   top-check           PASS                     0.0  14 passed, 0 failed
   eco-count           PASS                     0.1  verdict        PASS
   eco-links           PASS                     0.1  eco links: tcal_top shift SS, 18 links, worst setup 9720.7 ps, worst hold 27.7 ps, 0 fault
   eco-links-bad       PASS                     0.1  grep -q "^FAULT: link" build/revb/eco_links_bad/tcal_slice_b_shift_FF.log
   xcheck-revb         PASS                     0.0  xcheck: 1 passed, 0 failed
   vt-check-revb       PASS                     0.1  SLVT share 2.7% against at most 35.0%
   scan-shift-revb     PASS                     0.2  scan_shift: 1 passed, 0 failed
   flat-timing-revb    open (flat_timing)       0.6  flat timing: FAIL, 2 of 6 sessions pass
   floorplan-revb      PASS                     0.8  14 passed, 0 failed
   floorplan-revb-bad  PASS                     0.6  FAIL  hold band              1 logic cells in [33.36, 75.98, 48.36, 88.25] ['g_bank\\[0\\]
   revc-start-bad      PASS                     0.0  grep -q "^FAIL  b/odb/tcal_top.odb" build/revc/start_bad/report.txt
   revc-masks-bad      PASS                     1.5  MASK DIFF FAIL
   eco-count-revc      PASS                     0.1  verdict        PASS
   xcheck-revc         PASS                     0.0  xcheck: 1 passed, 0 failed
   vt-check-revc       PASS                     0.1  SLVT share 2.7% against at most 35.0%
   scan-shift-revc     PASS                     0.2  scan_shift: 1 passed, 0 failed
   flat-timing-revc    open (flat_timing)       0.6  flat timing: FAIL, 2 of 6 sessions pass
   floorplan-revc      PASS                     0.4  14 passed, 0 failed
   pending flat_timing: registers across the slice boundaries are up to 15.9 ps apart at SS and 17.3 ps at FF against the 15 ps target (design 
   26 of 29 steps passed

The own checks' verdicts are the exit status of each step.
``floorplan-revb-bad``, ``eco-links-bad``, ``revc-start-bad`` and
``revc-masks-bad`` pass because the check under test failed on its bad
input, as it must; their log column quotes that failure or the line that
looks for it.

An earlier whole run, of commit ``3625d91`` from 00:16 UTC the same day in
another empty folder, ended the same way for every step but one:
``signoff-revc-top`` printed, among others, the lines below (the last one
wrapped here):

.. code-block:: text

   error run: the design's files: there is no file build/revc/src/rtl/tcal_pkg.sv
   error run: files.synth: there is no file build/revc/synth/tcal_top/tcal_top.v
   SIGNOFF FAIL tcal_top_c (not signed off): 17 passed; failed: design, bench, coverage, mutants, gatesim, size,
   equiv, rtl, macros, power, ir, levels, goals, record; not applicable: antenna, rebuilt, faults

The step made revision C's layout but not revision C's RTL copy and its
synthesized reference, which the configuration reads; on the working build,
where revision C had been signed off before, both were there from earlier
targets. Commit ``319e641`` makes the step build them first, and nothing else.
That run's other 28 steps gave the verdicts and figures listed here, and its
revision C stage the same record (section 4), so the layouts are those of a
second clean build.

2. Release bars
===============

The five configurations' verdicts with the release bars, as printed:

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

Each run's ``report.json`` has ``"release": true``. The checks left not
applicable are those of release 1.0: no view is listed for ``rebuilt``, the
kit has no antenna rules, revision A freezes nothing, the slice holds no
hardened block, and no project fault is listed.

3. Timing
=========

The worst slack of each clock, mode and corner, in ps, from the timing
reports of the five sign-off runs. Shift mode runs the clocks at 10 ns.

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
C top clk_cal  func   +46.4     +180.7    +236.0    +27.4    +13.5    +3.2
C top clk_cal  shift  +5555.7   +5674.5   +5739.4   +27.4    +13.5    +3.2
C top clk_rd   func   +115.1    +210.9    +265.7    +9.9     +6.4     +0.6
C top clk_rd   shift  +5615.1   +5710.9   +5765.7   +9.9     +6.4     +0.6
=============  =====  ========  ========  ========  =======  =======  =======

Revisions A and B equal release 1.0's figures to the tenth of a ps. Revision
C's top equals revision B's but for clk_cal's setup at FF, +236.0 ps in func
mode against +236.8 ps (+5739.4 against +5740.2 ps in shift mode), as on the
working build (Metal-only ECO run record, section 5).

4. Revision C
=============

Start check. Before the metal-only stage, ``eco/revc_start_check.py``
compared the rebuilt revision B databases with release 1.0's hand-off
manifest:

.. code-block:: text

   PASS  b/odb/tcal_slice.odb: build/revb/slice/final.odb sha256 3f1ae153eaa6c733f1468f86cf57951bf18e7628c1b08e27c8961366d75d0b1c (commit b31809b)
   PASS  b/odb/tcal_top.odb: build/revb/top/final.odb sha256 bdd7727db3ffec9cd0583048c9a4cfaff1bb84c24c1f17f05dff30eab5486eaa (commit b31809b)
   START CHECK PASS: 2 of 2 databases equal release runs/handoff_manifest_1.0.tsv

``revc-start-bad`` in the run changed one byte of a copy of the top's database
and saw the check fail on it, as it must.

Metal-only stage. ``make revc`` wrote ``build/revc/top/record.txt``; its
figures equal those of the Metal-only ECO run record, which were made on the
working build:

=====================================  =============================================
Figure                                 Release 1.1 run
=====================================  =============================================
spare used                             ``spare_converge_1_5``, OR2x2 of cluster
                                       ``spare_converge_1`` at (262.4, 165.5), 2.8 um
                                       from record bit 0's cells
cells added, removed, moved, resized   0, 0, 0, 0
pin connections changed                5
nets changed and rerouted              4: ``u_res._009_``, ``u_res._025_``,
                                       ``spare_converge_1_low``, ``revc_record_code_0``
                                       (new)
nets held                              22,001, with 424,042 shapes
router violations                      0
paths through the new gate             setup at SS +81.0 ps, hold at FF +69.7 ps
                                       (the stage's own two-corner timing)
=====================================  =============================================

Masks. The layers whose shapes differ from revision B's top GDS, as the
stage's comparison printed them:

.. code-block:: text

   M1       drawing     19/0       29 pieces     0.0115 um2
   M2       drawing     20/0       26 pieces     0.2006 um2
   V1       drawing     21/0       29 pieces     0.0094 um2
   V2       drawing     25/0       29 pieces     0.0094 um2
   M3       drawing     30/0       12 pieces     0.2034 um2
   V3       drawing     35/0        9 pieces     0.0039 um2
   M4       drawing     40/0        5 pieces     0.2056 um2
   V4       drawing     45/0        2 pieces     0.0006 um2
   instances in one file only: 33 before, 35 after (VIA_VIA12, VIA_VIA23, VIA_VIA34, VIA_VIA45)
   masks that differ: 8 (M1 M2 M3 M4 V1 V2 V3 V4)
   MASK DIFF PASS

The base layers, M5 to M9, V5 to V9 and Pad are equal, so the change costs
the masks of M1 to M4 and V1 to V4.

Frozen layers. The sign-off's ``frozen`` check compared revision C's layout
with revision B's routed top (base layers, pins, pin order, outline, clock
tree, and the layers M5 to M9, V5 to V9 and Pad):

.. code-block:: text

   PASS  frozen       17 of 17 items passed, 203 s
           note: layer/M5: frozen.except allows 1 changes

Revision C's own checks in the run:

======================  ==================  =====================================================
Step                    Verdict             Figure
======================  ==================  =====================================================
``eco-count-revc``      PASS                0 added, moved or resized of 207; 3 reconnected, 1 spare
``xcheck-revc``         PASS                ``XCHECK PASS tcal_top`` on the signed-off netlists
``vt-check-revc``       PASS                SLVT share 2.7% against at most 35.0%
``scan-shift-revc``     PASS                ``SCAN PASS tcal_top 10 chains``
``floorplan-revc``      PASS                14 of 14 items; chains within 1 flop
``flat-timing-revc``    open (flat_timing)  section 5
``revc-start-bad``      PASS                the start check failed on a changed database
``revc-masks-bad``      PASS                ``MASK DIFF FAIL`` on revision B against revision A
======================  ==================  =====================================================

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
C         SS      +31.8   +9.9   +74.8         -13.4 to +15.9
C         FF      +230.0  +0.5   +20.3         -17.4 to +16.4
========  ======  ======  =====  ============  ================

Every slack is positive; the window across the slice boundaries misses the
15 ps target by up to 2.4 ps on six register pairs, in all three revisions,
and stays in ``signoff/pending`` (row ``flat_timing``), as in release 1.0
(Clock Balance run record, section 5).

6. Other figures
================

==========================  ============  ============  ============  ============  ============
Figure                      A slice       A top         B slice       B top         C top
==========================  ============  ============  ============  ============  ============
cells, synthesis            28,650        13,501        28,411        13,467        13,508
cells, placed               34,768        20,684        34,932        20,720        20,720
die area, um2               23,441        229,741       23,441        229,741       229,741
static IR drop              0.23%         0.88%         0.23%         0.88%         0.88%
power at TT, workload       51.5 mW       423.3 mW      51.5 mW       423.3 mW      423.3 mW
line / branch coverage      99.4 / 98.1%  99.1 / 97.1%  99.4 / 98.1%  99.2 / 97.5%  99.2 / 97.5%
mutants, all / control      93.3 / 85%    100 / 95%     93.3 / 85%    100 / 95%     100 / 95%
DRC violations              0             0             0             0             0
==========================  ============  ============  ============  ============  ============

Revision C's synthesized reference, the RTL with the code patch, has 41
cells more than revision B's; its layout has revision B's 20,720 placed
cells, one spare of which is now connected. Revision B's top now catches 20 of 20
control mutants (19 in release 1.0): mutant 108 is caught by
``hot_codes_return``, which release 1.0's bench did not hold. The top's power
includes the slices'. The ``record`` check passed in all five runs.

7. Hand-off
===========

``make handoff`` ran in the run's build at the run's commit ``319e641`` and
wrote 60 views: those of release 1.0 (GDS, database, LEF, Liberty at SS, TT
and FF, netlist, SPEF at SS, TT and FF, SDC of both modes, for both levels of
revisions A and B) and the same 12 of revision C's top. The manifest
``runs/handoff_manifest.tsv`` (written by ``scripts/handoff_manifest.py``)
gives each view's size, SHA-256, commit and the sign-off run that judged it,
all five with ``PASS`` and the release bars. Release 1.0's manifest is kept as
``runs/handoff_manifest_1.0.tsv``.

Against release 1.0's manifest, 32 of the 48 views of revisions A and B have
the same SHA-256, the two databases of revision B among them (the start
check). Sixteen differ, each at the size that the reason below explains:

- The four GDS (``a/gds/tcal_slice.gds``, ``a/gds/tcal_top.gds``,
  ``b/gds/tcal_slice.gds``, ``b/gds/tcal_top.gds``), at the same sizes,
  because GDS is now written without time stamps (Metal-only ECO run record,
  section 6, where they were compared record by record with release 1.0's
  files).
- The twelve SPEF of revisions A and B, each 2 bytes shorter. The sign-off
  command's extraction writes the date into the SPEF header
  (``*DATE "00:19:12 Sunday December 27, 2026"`` in revision A's slice at SS
  in the first run of this record); release 1.0's runs were on a Saturday.
  The SPEF of this record's two whole runs differ in that line alone. The
  release 1.0 files themselves were not on this machine, so that
  comparison was by size and hash only.

8. CI
=====

``.ci/run`` passed 22 of 22 steps with an empty ``HOME`` in a fresh clone of
commit ``319e641`` (23 minutes, 1,401 s), while the whole run shared the
machine, and again in a fresh clone of commit ``14b4191``, which adds this
record (20 minutes, 1,181 s); its design and bench steps include revision
B's and revision C's tops. The commits after ``319e641`` change documents,
records and the hand-off manifest only.

9. What failed or went unchecked
================================

- The clock window across the slice boundaries (section 5) fails in all
  three revisions and stays pending.
- Margins, all positive: the through bus's input hold at FF (+0.6 ps in all
  three revisions), revision B's and C's top clk_cal hold at FF on the one
  cross-unit scan link (+3.2 ps), and flat hold at FF across the slices
  (+0.5 ps).
- The sign-off's DRC ran on the windows that the command draws, not on the
  whole layout; markers of the rules that stock blocks break too are not
  judged. LVS traced metal and vias to the cells' pins; the kit has no LVS
  deck and no antenna rules. ``make lvs`` of the flow is not used: it fails
  as installed.
- The SRAMs are black boxes with the project's models; their power is what
  Liberty and the configuration state, and paths through them use typical
  timing views only.
- Equivalence was judged with ``scan_en`` at 0, and the scan outputs are not
  compared; the chains are checked by the scan shift simulation.
- Mutants. The slice's draw leaves survivors 16, 29, 91, 98 and 106 in both
  revisions and the top's draw survivor 103 in all three (Slice and Top Bench
  Mutant Kills run records). The draw held no mutant of the revision code;
  the revision C bench was seen to fail on revision B's RTL (Metal-only ECO
  run record, section 7).
- The stage's own timing of the new gate loads both corners in one session;
  the sign-off's one-corner runs give the figures of section 3.
- The release 1.0 hand-off files were not on this machine, so the GDS and
  SPEF views of revisions A and B were compared with release 1.0 by size and
  SHA-256 from its manifest only (section 7); the record-by-record GDS
  comparison is that of the Metal-only ECO run record, section 6.
