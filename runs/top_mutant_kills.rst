.. ------------------------------------------------------------------------------
.. top_mutant_kills.rst   Top bench run against three bank mutants
.. ------------------------------------------------------------------------------

==================================
Top Bench Mutant Kills Run Record
==================================

1. Survivors
============

The mutant check of the top's sign-off left three survivors, all in the bank
of one slice instance. The slice's other banks and the other slices keep the
original logic. The survivors are listed below.

======  =======  ===================================  ================================================
Number  Draw     Instance                             Change (``slice_bank``)
======  =======  ===================================  ================================================
2       all      ``u_slice_7.g_bank[5].u_bank`` (C1)  lane saturation value 16'hFFF7 for 16'hFFFF
103     control  ``u_slice_2.g_bank[0].u_bank`` (F0)  ``clear_count[8]`` stuck at 0 in ``clear_write``
106     control  ``u_slice_1.g_bank[4].u_bank`` (C0)  ``pop`` stuck at 1 in ``youngest_open``
======  =======  ===================================  ================================================

2. Cause
========

Mutant 2 changes a count only when a lane passes 65,535. No earlier top test
comes near 65,536 hits on one code, so no count in C1 of slice 7 ever
saturated. The mutant leaves such a count below 65,535, which lowers N, and
with ``N_MIN`` at 65,535 the pixel's ``n_ok`` and worst residual change in
its ``PIXEL`` record.

Mutant 106 refuses a merge into the youngest entry while that entry waits
alone in the queue and is not issued, so the increment takes an entry of its
own. Every count stays exact, and only the bank's rate falls. The rate is
seen at the top as ``ev_ready`` going low, and only under a load that keeps
C0 of slice 1 at its limit. The workload test's ambient phases send one hit
per slice and beat to changing words, so a lone youngest entry seldom has a
merge to take.

Mutant 103 lets the clear write once more when its count reaches 256, which
writes zero to word 0 again in the cycle after ``bank_clear_busy`` falls.
That word was zeroed at the start of the same clear. While the clear runs no
increment is issued and no maintenance access is taken, and the slice's
controller pulses ``bank_clear`` only in its IDLE state, in which every bank
is idle (Histogram Bank Pipeline, section 3.3). The word therefore holds zero when it
is written again, and neither the memory nor any port of the slice or the top
changes. No test at either level can catch it.

3. Test
=======

The new run ``+test=hot_codes +seed=10`` sends one flash of 32,768 beats at
one beat a cycle, after ``N_MIN`` = 65,535 and ``ITER_LIMIT`` = 2 are
written. Its two hot streams are listed below.

=======  =====  ===================  ==================================================
Slice    Pixel  Bank and codes       Pattern
=======  =====  ===================  ==================================================
7        13     C1, code 160         both lanes of every beat, 65,536 hits
1        22     C0, codes 224, 228   per five beats: two pairs on 224, a pair on 228,
                                     224 and 228 split over the lanes, a pair on 224
=======  =====  ===================  ==================================================

The reference model checks every ``PIXEL`` record and the ``READY`` record.
The test also fails when the 32,667 beats after the first 100 take more
cycles than beats, and when the model's count of the hot code of slice 7 is
not the saturated 65,535 with ``n_ok`` set. The second check failed as it
should on a copy of the bench with one beat fewer::

   ERROR ... scene: the hot code of slice 7 did not saturate

The slice 1 pattern was found with a harness that ran one bank beside its
mutant on every periodic pattern of up to five beats, built from seven kinds
of beat (pairs and single hits on two words, split pairs and gaps). This one
stalls the mutant once in every five beats and never stalls the original
bank from an empty queue. The harness stays in the build folder and is not
part of the project.

4. Kills
========

``tests/bench/top/mutants.sh`` copies ``rtl/`` for each survivor and puts the
change behind a parameter that only the named bank of the named slice sets,
so the hierarchy keeps its names. It then builds the bench on the copy with
``tests/bench/top/run.sh`` and runs the given runs::

   MUTANT_BUILD=build/mut_kill bash tests/bench/top/mutants.sh "+test=hot_codes +seed=10"
   MUTANT_BUILD=build/mut_kill bash tests/bench/top/mutants.sh -4 "+test=hot_codes +seed=10"
   BENCH_BUILD=build/mut_kill/orig bash tests/bench/top/run.sh "+test=hot_codes +seed=10"

The outcomes are listed below, in Verilator and in the four-state simulator.
Times are wall-clock seconds of the run, and include compilation in the
four-state simulator.

================  ==============  =====================  =====================
RTL               Run             Verilator              Four-state
================  ==============  =====================  =====================
original          ``hot_codes``   PASS, 16.2 s           PASS, 9.0 s
mutant 2          ``hot_codes``   FAIL, 15.7 s           FAIL, 8.3 s
mutant 103        ``hot_codes``   PASS, 17.3 s           PASS, 7.4 s
mutant 106        ``hot_codes``   FAIL, 22.2 s           FAIL, 8.9 s
================  ==============  =====================  =====================

The failures read as follows::

   mutant 2:   res_ word 112: expected 1e341400000002fe, seen 1e34100000000000
               (PIXEL slice 7 pixel 13 iter 1: ... n_ok 1/0 ... worst 383/0 ...)
   mutant 106: hot codes stalled the event link: 32667 beats took 39201 cycles

Mutant 103 also passed every other run of ``runs.txt`` on its copy, and the
slice bench's ten runs with the change in all six banks of the slice. A
second harness fed one bank and its mutant the same inputs for 1.2 million
cycles, with random increments, sweeps and 1,864 clears on an idle bank. The
extra write came 1,862 times, always onto a zero word, and the memories and
outputs never differed. With clears also allowed on a busy bank, the extra
write landed on a nonzero word 0 (113 times in 600,000 cycles) and
increments were lost.

5. Whole bench
==============

Every line of ``runs.txt`` passed on the original RTL, one run at a time
(``BENCH_BUILD=build/mut_kill/orig bash tests/bench/top/run.sh``, and with
``-4``). The times are listed below.

==================  =============  ==============
Run                 Verilator      Four-state
==================  =============  ==============
``workload``        5.9 s          5.5 s
``calibration``     19.6 s         9.3 s
``link``            10.9 s         5.3 s
``failed``          21.8 s         9.1 s
``reset_cal``       10.6 s         4.6 s
``reset_both``      7.5 s          3.0 s
``reset_sweep``     12.5 s         6.0 s
``hot_codes``       16.2 s         7.1 s
total               105.3 s        50.1 s
==================  =============  ==============

6. Sign-off
===========

``signoff run signoff/tcal_top.toml --only lock,design,bench --out
build/mut_kill/signoff_bench`` gave the following::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 39 s
   PASS  bench        11 of 11 items passed, 225 s
   SIGNOFF PARTIAL tcal_top (not signed off): 3 passed; ...

The sign-off takes its runs from the bench entry of ``designs/tcal_top.json``,
not from ``runs.txt``, so this check ran the seven earlier runs and not
``hot_codes``. Its own simulation of those seven took 32.4 s of the 40 s that
the sign-off allows all runs together.

7. Open items
=============

The following remain open:

* ``hot_codes`` reaches the sign-off's bench, gate-level and mutant checks, and
  CI, only once its plusargs are added to ``designs/tcal_top.json`` (eight runs
  of at most twelve). It needs 32,768 cycles of the event link at the least,
  so it is the longest run after ``calibration`` and ``failed``. Scaled by
  the ratio of the sign-off's times to those of section 5, it adds about 6 s
  and brings the total to about 38 s of the 40 s allowance.
* Mutant 103 stays a survivor of the sign-off's mutant check, because it
  changes no port under the controller's use of the clear.
* The sign-off's mutant check itself was not run.
