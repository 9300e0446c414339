.. ------------------------------------------------------------------------------
.. slice_mutant_kills.rst Slice bench run against the mutant survivors
.. ------------------------------------------------------------------------------

====================================
Slice Bench Mutant Kills Run Record
====================================

1. Survivors
============

The mutant check of the slice's whole sign-off run on the final base
(553621d) caught 28 of 30 mutants over all modules and 17 of 20 in control
logic, which meets both bars. It left the five survivors listed below.

======  =======  ==============================  ================================================================
Number  Draw     Unit                            Change
======  =======  ==============================  ================================================================
16      all      ``g_bank[3].u_bank`` (F3)       ``bank_idle`` high whenever stage 2 is empty
29      all      ``u_cdu``                       ``cd_done`` set after every state but ``MEASURE_FINISH``
91      control  ``g_bank[1].u_bank`` (F1)       ``mnt_ready`` ignores ``clear_busy``
98      control  ``u_ctrl``                      ``idle_all`` stuck at 1
106     control  ``g_bank[5].u_bank`` (C1)       ``bank_drained`` ignores stage 1
======  =======  ==============================  ================================================================

2. Effects
==========

None of the five changes a word on ``mom_`` or ``tbl_``. Three leave the
ports unchanged, and two change only when words leave the slice.

Mutant 29 holds ``cd_done`` high except in the cycle after
``MEASURE_FINISH``. The controller reads it only in step ``SWEEP_FINISH``,
where it sets ``commit_done``, and it leaves that step only when
``commit_done`` is set and all four record words of the pixel are pushed. The
mutant sets ``commit_done`` in the first cycle of the step instead of the
third. The record words take at least four cycles, so they always decide when
the step ends.

Mutant 91 lets the sweep unit take a maintenance access from F1 while a
clear runs. The sweep unit asks a bank only in ``SWEEP``, and a clear runs
only in ``CLEAR``, which ends when the registered OR of the busy flags has
fallen (Histogram Bank Pipeline, section 3.3). The two never overlap.

Mutant 16 marks F3 idle while it still holds its barrier or an increment in
the queue or stage 1. The flag reaches the controller only through the AND
of all six banks, which every other bank holds low until the release pops
every barrier in the same cycle. It also opens the maintenance port, but the
sweep unit asks F3 only in ``SWEEP``, where F3 is drained and the port is
open in the original too.

Mutant 98 ends step ``SWEEP_RELEASE`` in its first cycle instead of its
third. The window drops every hit that follows the mark, so after the
release no bank holds an entry and every bank is idle one cycle later. The
trailer word therefore has the same value and leaves two cycles early, and
the slice is back in IDLE two cycles early. The Interface Specification,
section 8, requires IDLE by the cycle in which the trailer is at the pins,
which both meet. The relation between the trailer and IDLE is the same in
both.

Mutant 106 ends ``DRAIN`` about two cycles early when C1 issued its last
increment in the cycle before its barrier reached the head. That increment
is then written within two cycles, and the first read of C1 in the sweep
comes at pixel 1, after the whole of pixel 0. The records have the same
values and leave early.

3. Evidence
===========

The sign-off's mutant model was built again from the commands of the run's
``bench0/build.log.cmd`` and ``compile.log.cmd``, with a copy of the bench
that printed every ``mom_`` and ``tbl_`` word and every change of
``hit_ready`` with its cycle. Each of the ten runs was started from the
project root with ``+verilator+seed+1 +verilator+rand+reset+1 <plusargs>
+period_ns=0.8888 +signoff_mutant=N``, once with no mutant (N = 150) and once
for each survivor. Every run passed with every mutant. The traces compare as
listed below. For 98 and 106 the table gives the shift of the first word
that moved, in cycles, and how many words moved. Later shifts grow because
the bench's random stalls then fall on other words.

=========================  ======  ==========  ===========================  ===========================
Run                        Words   16, 29, 91  98                           106
=========================  ======  ==========  ===========================  ===========================
``workload`` seed 1        1,865   identical   same words, -2, 1,561 moved  identical
``ordering`` seed 2        8,219   identical   same words, -2, 7,921 moved  same words, -2, 5,385 moved
``saturation`` seed 3      518     identical   same words, -2, 258 moved    same words, -2, 514 moved
``density`` seed 4         8,335   identical   same words, -1, 6,913 moved  same words, -2, 5,495 moved
``reset`` seed 5           13,961  identical   same words, -2, 10,626 moved identical
``reset`` seed 6           14,352  identical   same words, -1, 2,221 moved  identical
``stress`` seed 11         4,881   identical   same words, -2, 4,362 moved  identical
``stress`` seed 12         5,457   identical   same words, -1, 5,197 moved  identical
``stress`` seed 13         5,459   identical   same words, -2, 5,198 moved  identical
``lanes`` seed 7           2,381   identical   same words, -2, 2,120 moved  same words, -3, 2,349 moved
=========================  ======  ==========  ===========================  ===========================

The runs on the sign-off's model with no mutant took the times listed below
(wall-clock time that Verilator reports). The sign-off allows 40 s for all
runs together.

=========================  ======
Run                        Time
=========================  ======
``workload`` seed 1        0.4 s
``ordering`` seed 2        0.7 s
``saturation`` seed 3      0.5 s
``density`` seed 4         1.0 s
``reset`` seed 5           1.3 s
``reset`` seed 6           0.9 s
``stress`` seed 11         0.4 s
``stress`` seed 12         0.5 s
``stress`` seed 13         0.5 s
``lanes`` seed 7           0.7 s
total                      6.8 s
=========================  ======

4. Bench
========

The slice bench is unchanged. A check that fails on 98 or 106 has to hold the
trailer or the first record to an exact cycle. The Interface Specification
gives no such latency, and both mutants make the slice faster, so a bound
would not catch them either. Such a check would fix the slice's timing in
the bench where the specification leaves it free. Mutants 16, 29 and 91
change no port in any run, and section 2 gives the reason for every state
that the slice can reach.

5. Sign-off
===========

``signoff run signoff/tcal_slice.toml --only lock,design,bench,mutants --out
build/h9/slice`` on the bench of commit f770a93 gave the following::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 20 s
   PASS  bench        13 of 13 items passed, 33 s
   PASS  mutants      2 of 2 items passed, 139 s
   SIGNOFF PARTIAL tcal_slice (not signed off): 4 passed; ...

The mutant figures are those of the final base, as listed below. The same
five mutants survived.

=======  ==========================  ====================  ==========
Draw     Caught                      Proved equivalent     Set aside
=======  ==========================  ====================  ==========
all      28 of 30 (93.3 %, bar 85)   3                     1
control  17 of 20 (85 %, bar 70)     1                     0
=======  ==========================  ====================  ==========

The ten runs of the mutant check's own build took 9.3 s together.

6. Open items
=============

The following remain open:

* The five mutants stay survivors of the slice's mutant check.
* The reasons of section 2 rest on the controller's sequence. They were not
  proved formally, and the traces of section 3 cover the ten runs only.
