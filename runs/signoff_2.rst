.. ------------------------------------------------------------------------------
.. signoff_2.rst          Second whole sign-off of both levels
.. ------------------------------------------------------------------------------

==================================
Second Sign-off Run Record
==================================

1. Runs
=======

Both levels were laid out again from the frozen RTL (RTL Freeze record) with
the flow of commit 9dc8fb2: the top grid of the Top Power Grid record, the
spare gates of both levels, and the clock balance of the Clock Balance
record. ``signoff run signoff/tcal_slice.toml -j 8 --record`` and then
``signoff run signoff/tcal_top.toml -j 8 --record`` ran every check, in both
modes and at SS, TT and FF, and wrote their figures to ``runs/signoff.csv``
(commit 38afa6c). The top's run failed only on its pending row for the
record figures, which nothing failed under any more. The row was removed and
``signoff run signoff/tcal_top.toml -j 8`` ran again on the same layout
(section 3). The slice's run took 14 minutes and the top's 66 and 77, of
which the DRC deck took most.

2. Slice
========

The slice gave SIGNOFF PASS.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 208 s
   PASS  clocks       10 of 10 items passed, 559 s
   PASS  drc          3 of 3 items passed, 747 s
           note: the deck ran on 51 of the die's 253 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 795 s
   PASS  mutants      2 of 2 items passed, 853 s
   SIGNOFF PASS tcal_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its slack in each mode and corner is listed below, in ps. Shift mode runs
the clock at 10 ns, so its setup slack is large.

=====  ========  ========  ========  ========
Mode   Setup SS  Setup FF  Hold SS   Hold FF
=====  ========  ========  ========  ========
func   +42.9     +167.6    +28.2     +7.8
shift  +5715.9   +5840.6   +28.2     +7.8
=====  ========  ========  ========  ========

The slice's other figures are listed below.

=============================  ==========================================
Figure                         Value
=============================  ==========================================
clock skew, slew               28.3 ps, 34.1 ps at TT
port register skew             10.4 ps at SS against 44.4 ps
static drop                    0.23% (1.59 mV)
power, workload                51.49 mW (45.15 mW of it in the SRAMs)
die                            226.800 x 103.356 um
utilization                    49.1% (cells 5,576 um2, macros 5,770 um2)
placed cells                   34,845 (28,650 from synthesis)
SLVT share                     4.5% (``make vt-check``)
router violations, DRC         0, 0 (32,588 markers in 12 rules that stock
                               blocks break too, not judged)
=============================  ==========================================

3. Top
======

The first run's report ended as follows.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1384 s
   PASS  ir           2 of 2 items passed, 1787 s
   PASS  mutants      2 of 2 items passed, 2356 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row tcal_top:record: remove the row
   SIGNOFF FAIL tcal_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

After the row was removed, the second run on the same layout gave SIGNOFF
PASS.

.. code-block:: text

   PASS  levels       tcal_slice build/signoff/tcal_slice/report.json says PASS
   PASS  ir           2 of 2 items passed, 2168 s
   PASS  mutants      2 of 2 items passed, 2752 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tcal_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its slack in each mode and corner is listed below, in ps.

=====  ========  ========  ========  ========  ========  ========
Mode   Setup SS  Setup TT  Setup FF  Hold SS   Hold TT   Hold FF
=====  ========  ========  ========  ========  ========  ========
func   +94.8     +188.7    +239.7    +24.6     +13.9     +7.0
shift  +5595.2   +5693.7   +5750.6   +24.6     +13.9     +7.0
=====  ========  ========  ========  ========  ========  ========

The top's other figures are listed below.

=============================  ==========================================
Figure                         Value
=============================  ==========================================
clock latency, skew, slew      596.7 ps at SS, 32.4 ps, 40.4 ps at TT
port register skew             17.4 ps (clk_cal) and 25.7 ps (clk_rd) at
                               SS against 44.4 and 50 ps
static drop                    0.88% VDD, 0.79% VSS (6.15 mV)
power, workload                423.1 mW, 411.9 mW of it in the slices
die                            523.368 x 438.966 um
spine cells                    3,280 um2 in a spine core of 26,330 um2
placed cells, own              21,497 (13,489 from synthesis), 104 of them
                               spare gates
cells of both levels           242,614 from synthesis
SLVT share                     1.9% (``make vt-check``)
router violations, DRC         0, 0 (markers only in the rules that stock
                               blocks break too, not judged)
=============================  ==========================================

4. Project checks
=================

The project's own checks ran on the same layouts and sign-off outputs.

==============================  =======  ================================================
Check                           Result   Figures
==============================  =======  ================================================
four-state reset, both levels   pass     no control output unknown after reset
scan shift, both levels         pass     slice 8 chains of 954; top 10 chains, 8,152 or
                                         8,153 and two of 386 flops; the broken slice
                                         fails as it must
SLVT share                      pass     slice 4.5%, top 1.9%, against 35%
floorplan, slice and top        pass     slice utilization 47.1% placed; channels 4.36
                                         to 6.33 um
flat timing                     fail     every slack positive (setup +43.5 ps SS, hold
                                         +2.8 ps FF); boundary window -22.4 to +18.1 ps
                                         SS and -21.2 to +14.0 ps FF against 15 ps
==============================  =======  ================================================

The flat timing miss stands in ``signoff/pending`` with its cause (Clock
Balance run record). The flat hold figure of +2.8 ps is a path from the
event link port ``ev_data[118]`` into its pin register, under the port
budget.
