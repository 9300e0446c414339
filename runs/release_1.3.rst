.. ------------------------------------------------------------------------------
.. release_1.3.rst        Release 1.3: RTL mends laid out, whole run, release bars
.. ------------------------------------------------------------------------------

======================
Release 1.3 Run Record
======================

Release 1.3 carries the two RTL mends of the RTL Mends run record into every
revision and the grade. This record gives the sign-off runs made for it, the
seven configurations' verdicts with the release bars, their timing and other
figures, the flat timing and clock window, the hand-off views, CI, and what
failed or went unchecked.

1. Runs
=======

A first whole run of ``ca878c7`` (clean clone beside the project's locked
files, empty build folder, ``make signoff SIGNOFF_FLAGS=--release``) was
stopped after revision A's top missed hold at FF by 2.6 ps (RTL Mends run
record, section 4); every top's layout now ends with a hold ECO on its
detailed routes.

A second whole run of ``682c74c``, in a new clean clone with an empty build
folder, built every layout from the RTL from 05:28 UTC, and gave SIGNOFF PASS for
``tcal_slice`` and ``tcal_slice_b``, and ``tcal_top`` failed the record check
alone, which held release 1.2's setup slack (+52.9 ps against +104.6 ps). The
tops' slack was recorded again in ``041dfc3``. A dry run (``make -pn
signoff``) in that clone then overwrote four step logs, and the steps that
followed were run by hand in two lanes, of which three sign-off runs were
stopped by the out-of-memory killer where two tops, or a top and CI, ran at
once. That clone's verdicts are not used below; ``tcal_top_b`` gave SIGNOFF
PASS there as well (31 passed, at ``041dfc3``).

The release run. The same clone was brought to ``1a9e373``, which changes
documents, pictures and ``runs/signoff.csv`` only after ``682c74c``, and
``make signoff SIGNOFF_FLAGS=--release`` ran there alone on the machine from
11:34 to 15:28 UTC on 28 December 2026 (234 minutes). Its layouts were those
that the clone's build folder held from ``682c74c``'s run, whose flow, RTL
and constraints equal ``1a9e373``'s, so no stage ran again; every layout's
DEF has the SHA-256 of the working build's. Its summary (``build/signoff_steps/summary.txt``):

==================  ==================  ======
Step                Verdict             min
==================  ==================  ======
signoff-slice       PASS                   8.3
signoff-top         PASS                  40.8
signoff-revb-slice  PASS                  14.3
signoff-revb-top    PASS                  52.6
signoff-revc-top    PASS                  44.6
signoff-hs-slice    PASS                   9.5
signoff-hs-top      FAIL                  54.0
xcheck-slice        PASS                   0.0
xcheck-top          PASS                   0.0
vt-check            PASS                   0.1
scan-shift          PASS                   0.4
flat-timing         PASS                   0.7
flat-window         open (flat_window)     0.0
flat-timing-bad     PASS                   0.8
slice-check         PASS                   0.1
top-check           PASS                   0.0
eco-count           PASS                   0.2
eco-links           PASS                   0.1
eco-links-bad       PASS                   0.1
xcheck-revb         PASS                   0.1
vt-check-revb       PASS                   0.1
scan-shift-revb     PASS                   0.3
flat-timing-revb    PASS                   0.7
flat-window-revb    open (flat_window)     0.0
floorplan-revb      PASS                   1.0
floorplan-revb-bad  PASS                   0.6
revc-start-bad      PASS                   0.0
revc-masks-bad      PASS                   1.7
eco-count-revc      PASS                   0.1
xcheck-revc         PASS                   0.0
vt-check-revc       PASS                   0.0
scan-shift-revc     PASS                   0.2
flat-timing-revc    PASS                   0.7
flat-window-revc    open (flat_window)     0.0
floorplan-revc      PASS                   0.5
xcheck-hs           PASS                   0.0
vt-check-hs         PASS                   0.1
scan-shift-hs       PASS                   0.2
flat-timing-hs      PASS                   0.7
flat-window-hs      open (flat_window)     0.0
floorplan-hs        PASS                   0.1
hs-hold-buffers     PASS                   0.0
==================  ==================  ======

37 of 42 steps passed. ``tcal_top_hs`` failed the record check alone::

  FAIL  record       20 of 21 items passed, 0 s
          fail synth_cells: 13603, recorded as 14011 (within 280)
  SIGNOFF FAIL tcal_top_hs (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

The count of 14,011 was release 1.2's; the mended RTL synthesizes to 13,603
cells at the grade's top. ``signoff run signoff/tcal_top_hs.toml --only size
--record`` on the same build wrote the new count (``d17adc5``), and
``signoff run signoff/tcal_top_hs.toml --release`` ran again in the clone,
alone on the machine, with that record and no other change, from 15:28 UTC:

::

  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS tcal_top_hs: 31 passed; not applicable: antenna, rebuilt, faults

It ended at 16:20 UTC (52 minutes).

The four clock window steps are the open row ``flat_window``; ``make
signoff`` therefore exits non-zero. ``hs-hold-buffers`` in this run counted
the names ``hold<N>`` alone; from ``3af7665`` it counts the hold ECO's
``hold_route_<N>`` buffers too, which on the same layouts gives 4,211 and 0
in the grade's slice and 3,390 and 86 in its top.

2. Verdicts and timing
======================

=============  =======================================================
Configuration  Verdict with the release bars
=============  =======================================================
tcal_slice     SIGNOFF PASS, 29 passed
tcal_top       SIGNOFF PASS, 30 passed
tcal_slice_b   SIGNOFF PASS, 30 passed
tcal_top_b     SIGNOFF PASS, 31 passed
tcal_top_c     SIGNOFF PASS, 31 passed
tcal_slice_hs  SIGNOFF PASS, 30 passed
tcal_top_hs    SIGNOFF PASS, 31 passed (run again with the renewed record)
=============  =======================================================

Worst slack in ps, func mode, from each run's timing reports (shift mode's
hold equals func's; its setup has over 5 ns):

==================  ========  ========  ========  =======  =======  =======
Level and clock     Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
==================  ========  ========  ========  =======  =======  =======
A slice             +43.2     +147.7    +187.3    +27.6    +17.1    +8.6
A top clk_cal       +104.6    +197.7    +249.1    +27.2    +18.4    +9.3
A top clk_rd        +149.3    +243.4    +294.5    +30.6    +10.8    +3.4
B slice             +34.6     +147.7    +186.5    +28.3    +16.9    +7.7
B top clk_cal       +103.3    +197.7    +249.0    +27.2    +11.8    +0.8
B top clk_rd        +149.3    +243.5    +294.5    +30.3    +10.8    +3.4
C top clk_cal       +103.3    +197.7    +249.5    +27.2    +11.8    +0.8
C top clk_rd        +149.3    +243.5    +294.5    +30.3    +10.8    +3.4
Grade slice         +30.2     +127.5    +168.5    +19.9    +14.2    +7.0
Grade top clk_cal   +29.3     +112.0    +160.6    +35.8    +18.5    +6.0
Grade top clk_rd    +144.1    +259.3    +317.5    +34.1    +19.3    +6.4
==================  ========  ========  ========  =======  =======  =======

The least hold: in revisions B and C the scan link from ``u_converge.trailers[3]``
into ECO 2's flop ``u_converge.passed_before[0]`` (+0.8 ps at FF); in every
top's clk_rd the input ``scan_in[8]`` into ``u_through.south_data[85]``
(+3.4 ps at FF).

3. Flat timing and clock window
===============================

``make flat-timing`` (and ``-revb``, ``-revc``, ``-hs``) times the top with
every slice's netlist and SPEF in one session a corner and mode, on the
sign-off runs' outputs. Slack in ps:

========  ====================  ====================  ============================
Revision  func SS setup / hold  func FF setup / hold  boundary skew SS, FF
========  ====================  ====================  ============================
A         +42.7 / +27.1         +241.0 / +3.3         -15.4..+17.5, -17.1..+16.8
B         +27.1 / +27.1         +241.7 / +0.8         -15.8..+17.6, -17.3..+17.1
C         +27.1 / +27.1         +241.2 / +0.8         -15.8..+17.6, -17.3..+17.1
Grade     +21.7 / +20.0         +160.0 / +2.8         -20.6..+25.8, -19.6..+18.8
========  ====================  ====================  ============================

Hold inside the slice at FF is the same flat as alone in all four (+8.6, +7.7,
+7.7 and +7.0 ps). Setup at SS inside the slices of revisions B and C is
+27.1 ps flat against +34.6 ps alone, on ``g_bank[0].u_bank.access_wdata``;
the grade's flat setup at SS is its top's input ``res_ready`` into the
result port's clock gate.

The clock window fails in every revision. In revisions A to C, 15 slices and
directions in func mode lie over 15 ps (5 at SS, 10 at FF), by 0.4 to 2.6 ps:
into slices 2 to 5 from the top's reset row registers ``u_reset.row_rst_n``
to the slices' reset registers, and out of slices 2 to 7 from the table
output registers ``u_ctrl.u_table_out.link_data`` to the top's table buffer
``u_gather.u_table_buffer``. The slices' mean latency lies within
+3.6..+10.3 ps of the top's registers. In the grade, 22 lie over (15 at SS,
7 at FF), by 0.3 to 10.8 ps, with the slices' mean latency at -1.0..+14.9 ps
(SS) and -5.9..+7.0 ps (FF). Row ``flat_window`` of ``signoff/pending`` holds
these figures.

4. Other figures
================

==========================  =========  =========  =========  =========  =========  =========  =========
Figure                      A slice    A top      B slice    B top      C top      Gr. slice  Gr. top
==========================  =========  =========  =========  =========  =========  =========  =========
cells, synthesis            28,688     13,480     28,443     13,564     13,528     29,040     13,603
cells, placed               34,540     21,156     34,721     21,194     21,194     36,008     21,403
static IR drop              0.23%      0.88%      0.23%      0.88%      0.88%      0.25%      0.97%
power at TT, workload       51.5 mW    423.7 mW   51.5 mW    423.7 mW   423.7 mW   57.1 mW    469.2 mW
line coverage               99.4%      99.2%      99.4%      99.2%      99.2%      99.4%      99.2%
branch coverage             98.1%      97.3%      98.1%      97.3%      97.3%      98.1%      97.3%
mutants, all / control      93.3/85%   100/95%    93.3/85%   100/95%    100/95%    93.3/85%   100/95%
SLVT share                  4.5%       2.6%       4.5%       2.6%       2.6%       6.0%       3.9%
scan chain flops            953-954    520-521    956-957    521-522    521-522    956-957    521-522
DRC violations              0          0          0          0          0          0          0
==========================  =========  =========  =========  =========  =========  =========  =========

The tops' power includes the slices. ECO counts: revision B's slice added,
moved or resized 300 cells (limit 345; 119 removed, 195 reconnected), its top
38 (limit 211); revision C reconnected one spare (``spare_converge_7_5``) with
no cell added, removed, moved or resized. Revision B's new scan links hold
+10.2 ps (slice) and +0.8 ps (top) in shift mode at FF (``make eco-links``).

5. Hand-off
===========

The clone was then brought to ``d17adc5`` (the hold buffer count and the
grade top's record after ``1a9e373``), and ``make handoff`` ran there with no
stage run again. It wrote 84 views of the seven configurations, each from a
run with SIGNOFF PASS under the release bars, and their manifest,
``runs/handoff_manifest.tsv`` (commit column ``d17adc5``). Of release 1.2's 84
views, 21 keep their SHA-256: the 14 SDC files and the 7 LEF abstracts, whose
outline and pins are unchanged. The GDS, databases, netlists, Liberty views
and SPEF differ, since every layout was made again.

6. CI
=====

``.ci/run`` passed 27 of 27 steps in 2,336 s on ``a21ba53``, in a fresh clone
under ``env -i`` with an empty ``HOME``. On ``100dc26``, which holds the
release run's flow and the renewed record, it passed 27 of 27 steps in
1,393 s, in a fresh clone under ``env -i`` with an empty ``HOME``, from 16:20
UTC, beside ``make handoff`` for its first minute. The commits after it
change documents, records and the run table only.

7. Open and unchecked
=====================

- The clock window across the slice boundaries, in every revision and the
  grade (section 3).
- Hold at FF of +0.8 ps on the scan link into ``passed_before[0]`` in
  revisions B and C, and +3.4 ps on ``scan_in[8]`` in every top's clk_rd.
- The release run did not build its layouts: they came from the same
  clone's build of ``682c74c`` from an empty folder, whose flow, RTL and
  constraints equal ``1a9e373``'s. No single run went from an empty folder
  to every verdict at this release.
- The grade's top record holds release 1.2's slack, power and wire length;
  they passed the record check's bounds and were not written again.
- Two sign-off runs at once do not fit this machine's memory with a top
  among them.
