.. ------------------------------------------------------------------------------
.. release_1.3.rst        Release 1.3 sign-off runs, not complete
.. ------------------------------------------------------------------------------

======================
Release 1.3 Run Record
======================

Release 1.3 carries the two RTL mends of the RTL Mends run record into every
revision and the grade. This record gives the sign-off runs made for it. They
are not complete: four of the seven configurations have no release verdict on
the final layouts yet.

1. Runs
=======

A first whole run of ``ca878c7`` (clean clone beside the locked files, empty
build folder, ``make signoff SIGNOFF_FLAGS=--release``) was stopped after
revision A's top missed hold at FF (RTL Mends run record, section 4).

A second whole run of ``682c74c`` started at 05:28 UTC on 28 December 2026 in a
new clean clone. Its first three steps, as ``steps.tsv`` gave them:

==================  ======  =====  ================================================
Step                Status  s      Verdict
==================  ======  =====  ================================================
signoff-slice       0       1003   SIGNOFF PASS tcal_slice: 29 passed
signoff-top         2       3006   SIGNOFF FAIL tcal_top: 29 passed; failed: record
signoff-revb-slice  0       915    SIGNOFF PASS tcal_slice_b: 30 passed
==================  ======  =====  ================================================

``tcal_top`` failed the record check alone: setup at SS was +104.6 ps against
the +52.9 ps recorded for release 1.2's layout. The tops' slack was recorded
again in ``041dfc3`` (``--only slack --record`` on the working build, whose
revision A top equals the run's by SHA-256) and pulled into the clone, which
changed only documents and ``runs/signoff.csv``.

At 07:00 a dry run (``make -pn signoff``) in that clone overwrote the step logs
of the first three steps, and of the running ``signoff-revb-top``, with its own
output, and added 42 lines to ``steps.tsv``. The verdicts above are read from
each configuration's ``report.json``, which the dry run did not touch. The
loop was then stopped, and the steps after it were run by hand in two lanes,
a slice beside a top. Those lanes left the release bars out of their first
step (``signoff-hs-slice``), and the out-of-memory killer stopped three
sign-off runs that overlapped with another top's run or with CI. The state at
the end of the session is listed below.

==============  ==============================================================
Configuration   Result on the release 1.3 layouts
==============  ==============================================================
tcal_slice      SIGNOFF PASS with the release bars (682c74c)
tcal_slice_b    SIGNOFF PASS with the release bars (682c74c)
tcal_top_b      SIGNOFF PASS with the release bars, 31 passed (041dfc3)
tcal_top        every check passed but record (682c74c); the run again with
                the renewed record was stopped by the out-of-memory killer
tcal_top_c      run with the release bars stopped by the out-of-memory killer
                after 36 of 36 slack items passed; no verdict
tcal_slice_hs   run without the release bars: 29 passed, failed record on
                wire length (271,300 um against 262,960 recorded, 3.2%); the
                wire length was recorded again; no release verdict
tcal_top_hs     run stopped at the end of the session; no verdict
==============  ==============================================================

The project's own checks (flat timing, clock window, scan shift, reset
checks, floorplan and ECO counts) did not run on these layouts.

2. Figures
==========

Worst slack in ps of the finished runs, func mode (shift mode's hold equals
func's):

=================  ========  ========  ========  =======  =======  =======
Level              Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
=================  ========  ========  ========  =======  =======  =======
A slice            +43.2     +147.7    +187.3    +27.6    +17.1    +8.6
B slice            +34.6     +147.7    +186.5    +28.3    +16.9    +7.7
B top clk_cal      +103.3    +197.7    +249.0    +27.2    +11.8    +0.8
B top clk_rd       +149.3    +243.5    +294.5    +30.3    +10.8    +3.4
Grade slice        +30.2     +127.5    +168.5    +19.9    +14.2    +7.0
=================  ========  ========  ========  =======  =======  =======

==========================  ============  ============  ============  ============
Figure                      A slice       B slice       B top         Grade slice
==========================  ============  ============  ============  ============
cells, synthesis / placed   28,688 /      28,443 /      13,564 /      29,040 /
                            34,540        34,721        21,194        36,008
static IR drop              0.23%         0.23%         0.88%         0.25%
power at TT, workload       51.5 mW       51.5 mW       423.7 mW      57.1 mW
line / branch coverage      99.4 / 98.1%  99.4 / 98.1%  99.2 / 97.3%  99.4 / 98.1%
mutants, all / control      93.3 / 85%    93.3 / 85%    100 / 95%     93.3 / 85%
DRC violations              0             0             0             0
==========================  ============  ============  ============  ============

The grade slice's figures come from its run without the release bars. The
sign-off slack of the other three layouts, from the working build's
``--only slack,electrical`` runs, is in the RTL Mends run record.

3. CI
=====

``.ci/run`` passed 27 of 27 steps in 2,336 s on ``a21ba53``, in a fresh clone
under ``env -i`` with an empty ``HOME``, beside sign-off runs of the release
clone. The two new steps run the top runs that the design descriptions of
revision C and of the grade leave out.

4. Open
=======

- Release verdicts of ``tcal_top``, ``tcal_top_c``, ``tcal_slice_hs`` and
  ``tcal_top_hs`` on these layouts, then the own checks of every revision,
  the hand-off views and their manifest. The hand-off manifest in ``runs/``
  is still release 1.2's.
- The clock window row ``flat_window`` keeps release 1.2's figures; it was
  not judged on these layouts.
- Hold at FF of +0.8 ps on the scan link into ECO 2's flop ``passed_before[0]``
  in revisions B and C, and +3.4 ps on ``scan_in[8]`` in revision A's top.
- ``hs-hold-buffers`` counts the names ``hold<N>`` only, not the hold ECO's
  ``hold_route_<N>`` buffers (54 in revision A's top, 86 in the grade's).
- Two sign-off runs at once do not fit this machine's memory with a top
  among them; the remaining runs must go one at a time.
