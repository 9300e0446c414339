.. ------------------------------------------------------------------------------
.. signoff_1.rst          First whole sign-off of both levels
.. ------------------------------------------------------------------------------

==================================
First Sign-off Run Record
==================================

1. Runs
=======

``signoff run signoff/tcal_slice.toml -j 8`` and then
``signoff run signoff/tcal_top.toml -j 8`` ran on the routed layouts of the
Slice Routing and Top Routing records, after three changes that the first
runs of both levels called for (section 3). Every check ran, in both modes
and at SS, TT and FF.

2. Slice
========

The slice gave SIGNOFF PASS. The main lines of its report are below.

.. code-block:: text

   PASS  structure    7 of 7 items passed
           note: unread inputs that are listed: 2
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 51 of the die's 253 windows; --seed draws others
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS tcal_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The slice's figures are listed below.

=============================  ==============
Figure                         Value
=============================  ==============
setup slack, SS                +34.9 ps
hold slack, FF                 +6.3 ps
clock skew                     30.5 ps
clock slew                     36.1 ps
static drop                    0.23% (1.6 mV)
power, workload                51.3 mW
utilization                    49.0%
placed cells                   34,611
SLVT share                     5.0%
=============================  ==============

Notes that the report makes, and that remain true of these figures: the SRAM
paths rest on typical-only views with a 10% derate, so they are estimates;
56 of 23,680 equivalence points of the code-density multiply rest on random
simulation, not proof; the DRC deck ran on 51 of 253 windows; and the drop
and power of the SRAMs are the 3 mW and 5 mW that the requirements give.

3. Changes before these runs
============================

The first runs of both levels failed on the items below. Each was fixed at its
cause.

=======================================  ==================================================  ==========================================
Item                                     Cause                                               Fix
=======================================  ==================================================  ==========================================
slice ``structure:unread_input``         ``hit_word[22]`` and ``[46]`` are the spare bits    listed under ``[[allow]]`` with the
                                         that the specification ignores                      specification's reason
top ``crossings``                        the reset bypass mux was mapped to one OA222 that   ``test_mode`` now holds the first stage
                                         held the raw ``rst_rd_n`` and the synchronized      inactive; the raw port reaches that flop
                                         reset, so the raw reset reached two clock-gate      alone
                                         enables and a pipeline flop
top ``exceptions``                       ``set_clock_groups`` matched no path, because no    removed; a path that appeared between
                                         signal crosses between the clocks                   the clocks would now be timed
top ``levels``                           the slice GDS was streamed again after its run      the slice's whole run above
=======================================  ==================================================  ==========================================

4. Top
======

The top gave SIGNOFF FAIL on four checks. The main lines of its report are
below.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  crossings    3 of 4 items passed
           fail other/rst_cal_n: rst_cal_n, rst_rd_n: matches no crossing that an
           earlier entry has not taken
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.6047 % (at most 1.5), 25.2 mV at u_slice_6 (118.222, 379.047)
           fail drop/VSS: 3.737 % (at most 1.5), 26.2 mV at u_slice_3 (405.108, 163.239)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  levels       1 of 2 items passed
           fail pending/tcal_slice: nothing fails under the pending row
           tcal_top:levels:tcal_slice: remove the row
   FAIL  record       15 of 18 items passed
   SIGNOFF FAIL tcal_top (not signed off): 26 passed; failed: crossings, ir, levels, record

The top's figures are listed below.

=============================  ==============
Figure                         Value
=============================  ==============
setup slack, SS                +122.0 ps
hold slack, FF                 +10.1 ps
clock skew                     26.6 ps
static drop                    3.74% (26.2 mV), fails
power, workload                421.9 mW
placed cells, own              20,753
cells of both levels           242,653
SLVT share                     4.7%
=============================  ==============

The four failures and what follows them:

* ``crossings``: the shift-mode entry for the reset ports matched nothing once
  ``test_mode`` held the synchronizers' first stages, and it was removed from the
  configuration after this run. ``signoff run signoff/tcal_top.toml --only
  crossings`` then passed on the same layout.
* ``levels``: the pending row for the slice's verdict outlived its cause, since
  the slice now passes on its own, and it was removed.
* ``record``: power, setup slack and the exception count moved with the rebuilt
  top. They are recorded at the next whole run.
* ``ir``: the drop is real. The first top run read a lower drop because the
  slices' own runs were not yet counted. With each slice drawing its 51.35 mW
  the top's M8 and M9 straps and their joins down to the slices' M6 pins are
  too sparse, and the worst points lie inside the slices' footprints. The grid
  is the next work.

The flat timing check, run again on these layouts, finds every slack positive
(+34.8 ps setup at SS, +7.5 ps hold at FF) and the boundary window at
-24.9 to +23.9 ps at SS and -36.8 to +31.5 ps at FF, against 15 ps.
