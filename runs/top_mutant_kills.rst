.. ------------------------------------------------------------------------------
.. top_mutant_kills.rst   Top bench run against the bank mutants
.. ------------------------------------------------------------------------------

==================================
Top Bench Mutant Kills Run Record
==================================

1. Survivors
============

The mutant check of the top's whole sign-off run on the final base (553621d)
left two survivors, both in the bank of one slice instance. The slice's other
banks and the other slices keep the original logic. They are listed below.

======  =======  ===================================  ===========================================================
Number  Draw     Instance                             Change (``slice_bank``)
======  =======  ===================================  ===========================================================
2       all      ``u_slice_7.g_bank[5].u_bank`` (C1)  saturation value 16'hFFF7 for 16'hFFFF in the mux of lane 1
103     control  ``u_slice_2.g_bank[0].u_bank`` (F0)  ``clear_count[8]`` stuck at 0 in ``clear_write``
======  =======  ===================================  ===========================================================

Mutant 106 of an earlier check (``pop`` stuck at 1 in ``youngest_open`` of
``u_slice_1.g_bank[4]``) is caught in this one by ``+test=hot_codes
+seed=10``, whose slice 1 stream holds C0 at its merge limit (section 4).

2. Mutant 2 in the sign-off's model
===================================

The saturation mux stands once for each lane of the word, because the lane
loop of ``slice_bank`` is unrolled before the draw. The mutated model
(``mutated.v`` of the run's mutant folder) is flattened, but the select bit of
mutant 2 leads to one mux, whose old word is the forwarded word or the output
of ``\u_slice_7.g_bank[5].u_bank.u_sram.u_ram``::

   assign _08254_ = _08251_[31:16] + _16482_[5:3];
   assign _08255_ = _08254_[16] ? { 12'hfff, _27575_, 3'h7 } : _08254_[15:0];
   assign _27575_ = 1'h1 ^ _27739_[2];

The mutant therefore changes lane 1 only, which holds the fine codes whose
bits 1:0 are 1 (Interface Specification, section 4.2). The earlier
``hot_codes`` saturated code 160 of pixel 13, which is lane 0 of word 48, so
the mutated mux never saw a carry. The kill that the earlier record showed was
made on the project's own rendering in ``tests/bench/top/mutants.sh``, which
changed the mux of all four lanes.

The sign-off's model was built again with the bench of ``tb/``, from the
commands of the run's ``bench0/build.log.cmd`` and ``compile.log.cmd`` with
the bench paths replaced. A copy of the bench took the hot code from a
plusarg and printed the writes to the mutated bank's macro. The last writes
to word 48 are listed below.

=========  ==========  ======================  ==========================================
Hot code   Mutant      Last write of word 48   Outcome
=========  ==========  ======================  ==========================================
160        none        ``000000000000ffff``    PASS
160        2           ``000000000000ffff``    PASS
161        none        ``00000000ffff0000``    PASS
161        2           ``00000000fff70000``    FAIL (``n_ok`` of pixel 13 in slice 7)
=========  ==========  ======================  ==========================================

3. Cause
========

Mutant 2 changes a count only when a lane of C1 in slice 7 passes 65,535.
The mutant then writes 65,527, which lowers N, and with ``N_MIN`` at 65,535
the pixel's ``n_ok`` and worst residual change in its ``PIXEL`` record.

Mutant 103 lets the clear write once more when its count reaches 256, which
writes zero to word 0 again in the cycle after ``bank_clear_busy`` falls.
That word was zeroed at the start of the same clear. While the clear runs no
increment is issued and no maintenance access is taken, and the slice's
controller pulses ``bank_clear`` only in its IDLE state, in which every bank
is idle (Histogram Bank Pipeline, section 3.3). The word therefore holds zero
when it is written again, and neither the memory nor any port of the slice or
the top changes. No test at either level can catch it.

4. Test
=======

``+test=hot_codes +seed=10`` sends one flash of 32,768 beats at one beat a
cycle, after ``N_MIN`` = 65,535 and ``ITER_LIMIT`` = 2 are written. Four
slices now take a saturating hot code, one in each lane of word 48 of C1, and
slice 1 keeps its merge pattern in C0. The streams are listed below.

=======  =====  ===================  ==================================================
Slice    Pixel  Bank and codes       Pattern
=======  =====  ===================  ==================================================
0        13     C1, code 160         both link lanes of every beat, 65,536 hits
7        13     C1, code 161         both link lanes of every beat, 65,536 hits
3        13     C1, code 162         both link lanes of every beat, 65,536 hits
5        13     C1, code 163         both link lanes of every beat, 65,536 hits
1        22     C0, codes 224, 228   per five beats: two pairs on 224, a pair on 228,
                                     224 and 228 split over the lanes, a pair on 224
=======  =====  ===================  ==================================================

The reference model checks every ``PIXEL`` record and the ``READY`` record.
The test also fails when the 32,667 beats after the first 100 take more
cycles than beats, and when the model's count of any of the four hot codes is
not the saturated 65,535 with ``n_ok`` set. That check failed as it should on
a copy of the bench with one beat fewer::

   ERROR ... scene: the hot code of slice 0 did not saturate
   ERROR ... scene: the hot code of slice 7 did not saturate
   ERROR ... scene: the hot code of slice 3 did not saturate
   ERROR ... scene: the hot code of slice 5 did not saturate

The saturation value of ``tests/bench/top/mutants.sh`` is now changed in lane
1 alone, as in the sign-off's model. With that rendering the earlier bench
passed and the new one fails.

5. Kills
========

Each run of the sign-off's model was started from the project root as
``<bench>/obj/bench +verilator+seed+1 <plusargs> +period_ns=0.8888
+signoff_mutant=N``, with N = 150 for no mutant. The outcomes of ``hot_codes``
are listed below, with the wall-clock time that Verilator reports.

===================================  ==========  ==============  ==============
Model                                Mutant      Earlier bench   New bench
===================================  ==========  ==============  ==============
sign-off's model                     none        PASS, 5.3 s     PASS, 5.5 s
sign-off's model                     2           PASS, 6.8 s     FAIL, 5.8 s
``mutants.sh``, lane 1 in slice 7    2           PASS, 15.0 s    FAIL, 16.4 s
RTL, ``run.sh -j 2`` (Verilator)     none        not run         PASS, 14.5 s
RTL, ``run.sh -4`` (four-state)      none        not run         PASS, 6.7 s
===================================  ==========  ==============  ==============

The failure reads as follows::

   res_ word 110: expected 1e341400000002fe, seen 1e34100000000000
   (PIXEL slice 7 pixel 13 iter 1: m0_ok 0/0 n_ok 1/0 centroid 0/0 spread 0/0
   worst 383/0 passed 0/0)

Mutant 103 was checked again on the sign-off's model with every run of the
list. A copy of the bench printed every transfer on ``ev_``, ``wb_``, ``res_``
and ``rd_out_`` with its time. It also counted the writes of zero to word 0
of the mutated bank's macro, which clears and sweeps make, and those that
found the word nonzero. The results are listed below. Every transfer came at
the same time with the same data, and the extra writes of the mutant (one per
clear) all landed on a zero word. The two writes onto a nonzero word are the
same in the original, a sweep's zero write in ``workload`` and the first
clear after a random start in ``reset_both``.

==================================  =========  ===========  ===========  ==============
Run                                 Transfers  Zero writes  On nonzero   Port trace
                                               (orig./103)  (orig./103)
==================================  =========  ===========  ===========  ==============
``workload``                        18,327     2 / 3        1 / 1        identical
``calibration``                     32,475     5 / 7        0 / 0        identical
``link``                            22,326     3 / 4        0 / 0        identical
``failed``                          24,973     6 / 8        0 / 0        identical
``reset_cal``                       22,716     7 / 10       0 / 0        identical
``reset_both``                      19,909     3 / 4        1 / 1        identical
``reset_sweep``                     21,026     15 / 18      0 / 0        identical
``hot_codes``                       49,760     2 / 3        0 / 0        identical
==================================  =========  ===========  ===========  ==============

Earlier, a harness fed one bank and this mutant the same inputs for 1.2
million cycles, with random increments, sweeps and 1,864 clears on an idle
bank. The extra write came 1,862 times, always onto a zero word, and the
memories and outputs never differed. With clears also allowed on a busy bank,
the extra write landed on a nonzero word 0 (113 times in 600,000 cycles) and
increments were lost. The harness is not part of the project.

6. Whole bench
==============

Every run of the list passed on the original RTL in Verilator
(``tests/bench/top/run.sh -j 2``), and ``tests/bench/revb.sh`` ended with
"every run passed". The revision B bench patch applies with an offset of 13
lines in ``tb/top_tests.svh`` and no fuzz. The runs' times on the sign-off's
model with no mutant are listed below, in two passes one run at a time. The
sign-off allows 40 s for all runs together.

==================  ==========  ==========
Run                 Pass 1      Pass 2
==================  ==========  ==========
``workload``        2.3 s       2.4 s
``calibration``     7.0 s       7.1 s
``link``            3.8 s       3.5 s
``failed``          7.2 s       7.3 s
``reset_cal``       3.5 s       3.4 s
``reset_both``      2.8 s       2.4 s
``reset_sweep``     4.3 s       4.3 s
``hot_codes``       6.2 s       5.3 s
total               37.0 s      35.7 s
==================  ==========  ==========

The earlier ``hot_codes`` took 5.3 s to 5.6 s in three runs beside 5.5 s to
5.7 s for the new one, so the three added streams cost about 0.2 s. The final
base's own mutant folder gives 38.8 s and 34.3 s for its two passes of the
earlier list.

7. Sign-off
===========

``signoff run signoff/tcal_top.toml --only lock,design,bench,mutants --out
build/h9/top`` on the bench of commit f770a93 gave the following::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 29 s
   PASS  bench        12 of 12 items passed, 196 s
   PASS  mutants      2 of 2 items passed, 661 s
           note: survivor 103 (control): rtl/slice_bank.sv:109: ...
   SIGNOFF PARTIAL tcal_top (not signed off): 4 passed; ...

The mutant check drew the same mutants and now reports mutant 2 as caught by
``test=hot_codes,seed=10``. The figures before and after are listed below.

=======  ==========================  ==========================  ==================  ==========
Draw     Final base                  This bench                  Proved equivalent   Set aside
=======  ==========================  ==========================  ==================  ==========
all      29 of 30 (96.7 %, bar 85)   30 of 30 (100 %, bar 85)    2                   1
control  19 of 20 (95 %, bar 70)     19 of 20 (95 %, bar 70)     1                   0
=======  ==========================  ==========================  ==================  ==========

The check's own build ran the eight runs in 38.8 s and again in 36.0 s, and
the bench check's build in 36.0 s. Other jobs shared the machine during the
run.

8. Open items
=============

The following remain open:

* Mutant 103 stays a survivor of the sign-off's mutant check, because it
  changes no port under the controller's use of the clear.
* The run list takes 36 s to 39 s of the 40 s that the sign-off allows, so a
  further run of several seconds does not fit without shortening another.
* At the top a hot code saturates one count lane of C1 in four slices. The
  saturation muxes of C0, of the fine banks and of the other four slices are
  not saturated there. The slice bench's saturation run saturates one fine
  bin and one code of a random pixel.

9. Revision B: survivor 108
===========================

The mutant check of revision B's top in the Release 1.0 run (commit
``b31809b``) drew a new control survivor:

.. code-block:: text

   note: survivor 108 (control): .../revb/src/rtl/slice_bank.sv:187:
   u_slice_1.g_bank[3].u_bank.merge_first stuck at 0 in 'merge_first || merge_second',
   in the logic of u_slice_1.g_bank[3].u_bank.g_entry[3].write_merge

The mutant leaves entry 3 of the queue of slice 1's bank 3 unwritten when a
first-lane hit merges into it as the youngest entry, so the hit is lost and
the records of its pixel change. No run of the top bench merged a first-lane
hit into that entry: bank 3 counts the returns of pixels 3, 7, 11 and so on,
and the runs that drive one bank hard enough to keep an entry waiting in its
queue (``hot_codes``) drive the code-density banks of slice 1 and C1 of four
other slices.

``+test=hot_return +seed=28`` (revision B's bench, Revision B Bench run
record, section 2) sends slice 1 the returns of pixel 23, which bank 3
counts, on bins 8 and 12 in the pattern of ``hot_codes``: per five beats two
pairs on bin 8, a pair on bin 12, bins 12 and 8 split over the lanes, and a
pair on bin 8, for 2,000 beats. First-lane hits then merge into the youngest
entry in each of the queue's four slots.

The run passed on revision B's RTL (2.4 s in Verilator). On a copy whose
``write_merge`` ignored ``merge_first`` in entry 3 of every bank's queue,
which for this run's traffic acts as mutant 108, it failed::

   res_ word 186: expected 125c1893300d8000, seen 125c1893300d9800
   (PIXEL slice 1 pixel 23 iter 1: m0_ok 1/1 n_ok 0/0 centroid 2355/2355
   spread 864/870 worst 0/0 passed 0/0)

``signoff run signoff/tcal_top_b.toml --only bench,coverage,mutants`` on the
working build with the new run drew the same mutants, and reported mutant 108
caught by ``test=hot_return,seed=28``:

=======  ===========================  ===========================
Draw     Release 1.0 run              With ``hot_return``
=======  ===========================  ===========================
all      30 of 30 (100 %, bar 85)     30 of 30 (100 %, bar 85)
control  18 of 20 (90 %, bar 70)      19 of 20 (95 %, bar 70)
=======  ===========================  ===========================

Mutant 103 stays the one survivor, as in revision A (section 8). Coverage
stayed at 99.2% of lines and 97.5% of branches, and the bench check passed
its 17 items. ``--only gatesim`` then passed its 26 items, ``hot_return``
among them on the synthesized and the final netlist from every start state. The run was added after the release, so the Release 1.0 run's
verdicts are for the bench without it.

10. Runs joined
===============

With ``hot_return`` the top bench of revision B had 13 runs, and the
sign-off allows 12, so a clean whole run of ef48ca8 failed
``tcal_top_b`` on ``bench/runs`` (Release 1.0 run record, section 11). The
two hot runs are now one, ``+test=hot_codes_return +seed=10``. It sends the
hot codes' flash as before, then sets ``ITER_LIMIT`` to 3 and sends the hot
returns' flash in the same pass, so both flashes end in ``READY`` and every
check of both runs stays. It also checks that the first flash leaves pixel
23's offset at 0, so that the second flash's returns land on bins 8 and 12.

``signoff run signoff/tcal_top_b.toml --only lock,design,bench,coverage,mutants``
on the working build after the change reported 12 runs, coverage of 99.2% of
lines and 97.5% of branches, and the draw below, with mutant 108 caught by
``test=hot_codes_return,seed=10``. A copy with mutant 108 built in by hand
(slice 1, bank 3, entry 3 only) failed the run at ``res_`` word 699, the
``PIXEL`` record of slice 1's pixel 23 in the second flash. Revision C's
bench, the same list with ``reset_identify`` in place of ``reset_both``, drew
the same mutants with the same result in the same kind of run.

=======  ===========================  ===========================
Draw     With ``hot_return``          With ``hot_codes_return``
=======  ===========================  ===========================
all      30 of 30 (100 %, bar 85)     30 of 30 (100 %, bar 85)
control  19 of 20 (95 %, bar 70)      19 of 20 (95 %, bar 70)
=======  ===========================  ===========================

Mutant 103 stays the one survivor.

