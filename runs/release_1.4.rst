.. ------------------------------------------------------------------------------
.. release_1.4.rst        Release 1.4: slice clock trim, tops laid out again
.. ------------------------------------------------------------------------------

======================
Release 1.4 Run Record
======================

Release 1.4 lays the tops of every revision and the grade out again with the
slice clock trim on their detailed routes (Clock Balance run record, section
6), so that the clock window across the slice boundaries lies within the
figures that release 1.2 listed. The slices' layouts are release 1.3's. This
record gives the runs, the seven configurations' verdicts with the release
bars, the flat timing and clock window, the other figures, the hand-off
views, CI, and what failed or went unchecked.

1. Runs
=======

Layouts. The working build of release 1.3's layouts ran the flow of commit
``3cc452c`` (``make top-final``, then ``make revb-top revc-top hs-top``) on
28 December 2026 between 19:05 and 19:31 UTC. The stages up to the detailed
route gave DEFs with release 1.3's SHA-256 (``5_stitch``, ``7_groute`` and
``8_route`` of revision A's and the grade's tops, and the final DEF of every
slice: revision A's, revision B's and the grade's); the tops then went
through the trim stage's two rounds, the hold ECO and the final stage.
Revision B's top was made again by ECO 1 and 2 on the trimmed revision A,
and revision C's by the metal-only stage on it, after ``make
revc-start-manifest`` had written revision B's new database hash into
``runs/revc_start.tsv`` (commit ``416c5a4``). No ECO or metal-change script
became unneeded.

First sign-off of the tops. The four tops were signed off one at a time with
the release bars in that build, from 19:34 UTC, at commits ``416c5a4`` to
``b0ab391``: ``tcal_top`` SIGNOFF PASS (30 passed, 43 minutes),
``tcal_top_b`` PASS (31, 49), ``tcal_top_c`` PASS (31, 46) and
``tcal_top_hs`` PASS (31, 42), the slices' verdicts read from copies of
release 1.3's sign-off folders, whose layouts, GDS, LEF and timing views
have the same SHA-256. The clock window steps of all four then stood open
at -12.6..+14.7 / -15.7..+14.5 ps in revision A and -20.2..+20.9 /
-19.4..+18.1 ps in the grade (SS / FF). Commit ``63d9ffa`` then made each
window step fail where a window lies beyond the figures of row
``flat_window``, and wrote those figures into the row. On release 1.3's
flat timing the step fails against release 1.2's figures in every revision
and the grade, for example revision A at SS, -15.4..+17.5 beyond
-13.2..+15.9, and the grade at SS, -20.6..+25.8 beyond -21.1..+23.3.

The release run. In the project's checkout at ``63d9ffa``, clean, ``make
signoff SIGNOFF_FLAGS=--release`` ran from 03:13 to 06:49 UTC on 29
December 2026 (216 minutes), on all seven configurations and the project's
own checks, alone on the machine but for 17 s at 04:03 UTC, when revision
A's top abstract and timing views were written for the hand-off. Its build folder held the
layouts above; the flow, RTL and constraints of ``63d9ffa`` equal
``3cc452c``'s, and ``runs/revc_start.tsv`` is the one that revision C's
layout was made against. The checkout's file dates were set back before the
run, so that make, which judges dates, ran no layout stage again. The flat
timing input check and ``make handoff`` compare each layout's DEF with the
one that its sign-off judged, by SHA-256. Its summary
(``build/signoff_steps/summary.txt``):

==================  ==================  ======
Step                Verdict             min
==================  ==================  ======
signoff-slice       PASS                   9.8
signoff-top         PASS                  37.5
signoff-revb-slice  PASS                  10.1
signoff-revb-top    PASS                  46.0
signoff-revc-top    PASS                  48.5
signoff-hs-slice    PASS                   9.1
signoff-hs-top      PASS                  46.4
xcheck-slice        PASS                   0.0
xcheck-top          PASS                   0.0
vt-check            PASS                   0.1
scan-shift          PASS                   0.3
flat-timing         PASS                   0.7
flat-window         open (flat_window)     0.0
flat-window-bad     PASS                   0.0
flat-timing-bad     PASS                   0.6
slice-check         PASS                   0.0
top-check           PASS                   0.0
eco-count           PASS                   0.1
eco-links           PASS                   0.1
eco-links-bad       PASS                   0.1
xcheck-revb         PASS                   0.0
vt-check-revb       PASS                   0.1
scan-shift-revb     PASS                   0.2
flat-timing-revb    PASS                   0.7
flat-window-revb    open (flat_window)     0.0
floorplan-revb      PASS                   0.7
floorplan-revb-bad  PASS                   0.6
revc-start-bad      PASS                   0.0
revc-masks-bad      PASS                   1.5
eco-count-revc      PASS                   0.1
xcheck-revc         PASS                   0.0
vt-check-revc       PASS                   0.0
scan-shift-revc     PASS                   0.2
flat-timing-revc    PASS                   0.6
flat-window-revc    open (flat_window)     0.0
floorplan-revc      PASS                   0.5
xcheck-hs           PASS                   0.1
vt-check-hs         PASS                   0.1
scan-shift-hs       PASS                   0.2
flat-timing-hs      PASS                   0.7
flat-window-hs      open (flat_window)     0.0
floorplan-hs        PASS                   0.1
hs-hold-buffers     PASS                   0.0
==================  ==================  ======

39 of 43 steps passed; the other four are the clock window steps, each open
within the figures of row ``flat_window``, so ``make signoff`` exits
non-zero. ``flat-window-bad`` showed the window step failing against a row
whose revision A windows lie 0.1 ps inside the layout's, and against a
pending file without the row.

2. Verdicts and timing
======================

=============  ==================================
Configuration  Verdict with the release bars
=============  ==================================
tcal_slice     SIGNOFF PASS, 29 passed
tcal_top       SIGNOFF PASS, 30 passed
tcal_slice_b   SIGNOFF PASS, 30 passed
tcal_top_b     SIGNOFF PASS, 31 passed
tcal_top_c     SIGNOFF PASS, 31 passed
tcal_slice_hs  SIGNOFF PASS, 30 passed
tcal_top_hs    SIGNOFF PASS, 31 passed
=============  ==================================

Worst slack in ps, func mode, from each run's timing reports (shift mode's
hold equals func's; its setup has over 5 ns):

==================  ========  ========  ========  =======  =======  =======
Level and clock     Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
==================  ========  ========  ========  =======  =======  =======
A slice             +43.2     +147.7    +187.3    +27.6    +17.1    +8.6
A top clk_cal       +104.6    +197.7    +249.1    +27.2    +18.4    +9.3
A top clk_rd        +149.3    +243.4    +294.5    +30.6    +10.8    +3.4
B slice             +34.6     +147.7    +186.5    +28.3    +16.9    +7.7
B top clk_cal       +103.5    +197.7    +249.1    +27.2    +11.8    +0.9
B top clk_rd        +149.3    +243.4    +294.5    +30.2    +10.8    +3.4
C top clk_cal       +103.5    +197.6    +249.0    +27.2    +11.8    +0.9
C top clk_rd        +149.3    +243.4    +294.5    +30.2    +10.8    +3.4
Grade slice         +30.2     +127.5    +168.5    +19.9    +14.2    +7.0
Grade top clk_cal   +28.0     +112.9    +159.2    +35.8    +19.3    +4.6
Grade top clk_rd    +144.1    +259.3    +317.5    +34.1    +19.3    +6.4
==================  ========  ========  ========  =======  =======  =======

The slices' figures equal release 1.3's, as do revision A's top's. Against
release 1.3, the tops of revisions B and C gain 0.1 to 0.2 ps of setup at SS
and 0.1 ps of hold at FF, and the grade's top loses 1.3 ps of setup at SS
and 1.4 ps of hold at FF. The least hold: in revisions B and C the scan link
from ``u_converge.trailers[3]`` into ECO 2's flop
``u_converge.passed_before[0]`` (+0.9 ps at FF); in the clk_rd of the tops
of revisions A to C the input ``scan_in[8]`` into
``u_through.south_data[85]`` (+3.4 ps at FF).

3. Flat timing and clock window
===============================

``make flat-timing`` (and ``-revb``, ``-revc``, ``-hs``) times the top with
every slice's netlist and SPEF in one session a corner and mode, on the
sign-off runs' outputs. Slack in ps, and the clock window against release
1.2's listed figures:

========  ====================  ====================  ============================  ============================
Revision  func SS setup / hold  func FF setup / hold  Window SS, FF                 Release 1.2 listed, SS, FF
========  ====================  ====================  ============================  ============================
A         +42.7 / +27.1         +243.8 / +3.3         -12.6..+14.7, -15.7..+14.5    -13.2..+15.9, -17.3..+16.4
B         +27.1 / +27.1         +243.8 / +0.9         -12.9..+14.8, -15.9..+14.9    -13.4..+15.9, -17.4..+16.4
C         +27.1 / +27.1         +243.6 / +0.9         -12.9..+14.8, -15.9..+14.9    -13.4..+15.9, -17.4..+16.4
Grade     +18.7 / +20.0         +160.3 / +3.4         -20.2..+20.9, -19.4..+18.1    -21.1..+23.3, -22.0..+22.3
========  ====================  ====================  ============================  ============================

Shift mode gives the same windows. Every window lies at or within release
1.2's listed figures, and equals the trim stage's own record (Clock Balance
run record, section 6). Revisions A to C lie within 15 ps at SS; at FF one
pair lies over, out of slice 2, from its table output register
``u_ctrl.u_table_out.link_data[12]`` into the top's table buffer
``u_gather.u_table_buffer.g_entry[3]`` (-15.7 ps in A, -15.9 ps in B and C).
The slices' mean latency lies within +0.7..+7.4 ps of the top's registers at
SS and +2.5..+7.3 ps at FF in revisions A to C. In the grade, 19 slices and
directions lie over in func mode (12 at SS, 7 at FF), by 0.1 to 5.9 ps, with
the slices' mean latency at -0.2..+11.7 ps (SS) and -4.8..+7.5 ps (FF).

Hold inside the slice at FF is the same flat as alone in all four (+8.6,
+7.7, +7.7 and +7.0 ps). Setup at SS inside the slices of revisions B and C
is +27.1 ps flat against +34.6 ps alone, on ``g_bank[0].u_bank.access_wdata``
of slices 5 and 6; the grade's flat setup at SS is its top's input
``res_ready`` into the result port's clock gate (+18.7 ps, +21.7 ps in
release 1.3).

4. Other figures
================

==========================  =========  =========  =========  =========  =========  =========  =========
Figure                      A slice    A top      B slice    B top      C top      Gr. slice  Gr. top
==========================  =========  =========  =========  =========  =========  =========  =========
cells, synthesis            28,688     13,480     28,443     13,564     13,528     29,040     13,603
cells, placed               34,540     21,157     34,721     21,195     21,195     36,008     21,404
wire length, um             264,174    422,018    268,645    423,038    423,091    271,302    414,335
static IR drop              0.23%      0.88%      0.23%      0.88%      0.88%      0.25%      0.97%
power at TT, workload       51.5 mW    423.7 mW   51.5 mW    423.7 mW   423.7 mW   57.1 mW    469.2 mW
line coverage               99.4%      99.2%      99.4%      99.2%      99.2%      99.4%      99.2%
branch coverage             98.1%      97.3%      98.1%      97.3%      97.3%      98.1%      97.3%
mutants, all / control      93.3/85%   100/95%    93.3/85%   100/95%    100/95%    93.3/85%   100/95%
SLVT share                  4.5%       2.6%       4.5%       2.6%       2.6%       6.0%       3.9%
DRC violations              0          0          0          0          0          0          0
==========================  =========  =========  =========  =========  =========  =========  =========

The tops' power includes the slices. Each top has one placed cell more than
in release 1.3: the buffer that the trim added in front of slice 2's clock
buffer chain. ECO counts: revision B's slice added, moved or resized 300 cells (limit 345;
119 removed, 195 reconnected), its top 38 (limit 211); revision C reconnected
one spare (``spare_converge_7_5``) with no cell added, removed, moved or
resized. Revision B's new scan links hold +10.2 ps (slice) and +0.9 ps (top)
in shift mode at FF (``make eco-links``). The grade top's hold ECO added 86
buffers (``hs-hold-buffers``).

5. Hand-off
===========

``make handoff`` ran in the same checkout after the run, at ``63d9ffa``,
with no layout stage run again; revision A's top abstract and timing views
had been written from its final database during the run (section 1),
because they were older than it. It wrote 84 views of the seven
configurations, each from a configuration with SIGNOFF PASS under the
release bars in the run, and their manifest, ``runs/handoff_manifest.tsv``
(commit column ``63d9ffa``). Of release 1.3's 84 views, 39 keep their
SHA-256: every slice view but the SPEF (21), the tops' LEF abstracts (4) and
the 14 SDC files. The tops' GDS, databases, netlists and Liberty views
differ, as their layouts changed, and every SPEF carries the date of its
extraction.

6. CI
=====

``.ci/run`` passed 27 of 27 steps in 1,283 s on ``63d9ffa``, the release
run's commit, in a fresh clone under ``env -i`` with an empty ``HOME``,
from 06:49 UTC, after the release run, with ``make handoff`` (ten seconds)
beside it in its first minutes. The commits after it change documents,
records, pictures, the run table and the hand-off manifest only.

7. Open and unchecked
=====================

- The clock window across the slice boundaries: one pair over 15 ps at FF
  in revisions A to C, 19 slices and directions in the grade (section 3).
- Hold at FF of +0.9 ps on the scan link into ``passed_before[0]`` in
  revisions B and C, and +3.4 ps on ``scan_in[8]`` in the clk_rd of
  revisions A to C.
- The release run did not build its layouts: they came from the working
  build's run of the flow of ``3cc452c`` on release 1.3's layouts, whose
  flow, RTL and constraints equal ``63d9ffa``'s. No single run went from an
  empty folder to every verdict at this release.
- The trim stage's record and its choice of cells rest on OpenROAD's
  extraction, which gave the sign-off's windows to 0.1 ps on these layouts;
  the router's own extraction was not used for it.
- Two sign-off runs at once do not fit this machine's memory with a top
  among them.
