.. ------------------------------------------------------------------------------
.. revb_bench.rst         Revision B bench runs on both revisions' RTL
.. ------------------------------------------------------------------------------

=================================
Revision B Bench Run Record
=================================

1. Bench
========

The testbench of revision B is ``eco/revb_bench.patch``, applied to a copy of
the frozen benches beside the RTL patches of both changes. Revision A's benches
in ``tb/`` and ``tests/bench/`` are unchanged. The patch adds ``REVISION_B`` to
the slice and top benches. It is set unless the build defines
``TCAL_REVISION_A``, so one source serves both revisions. In revision B the
reference models count a marked word as two hits (saturating at 65,535), keep
the marked-word counts as counts of words, and freeze a group when it passes
with its flag set. The top's scenes form each marked word from two hits of one
pixel and code, as the Design Specification, section 9.4, requires. The slice
bench still marks single words, because it checks every count exactly and
measures no convergence.

The slice bench's case runs also check that the stimulus reaches the bank
cases they are written for. ``tb/tcal_slice_probes.sv`` watches stage 1 of
every bank, where entries still hold words and marked words in both
revisions. Only the RTL file list binds it in, so a gate-level build of the
bench compiles without it and reports the probes as not bound.

``tests/bench/revb.sh`` copies ``rtl/``, ``tb/`` and ``tests/bench/``, applies
both RTL patches and the bench patch, and runs both run lists in Verilator. It
fails when a patch does not apply or a run fails. The runs of this record were
made as follows. Both run lists also passed with the first ECO 1 patch
(5ef4a6f), and the four convergence runs with the first ECO 2 patch
(90344de).

==========================================================================  ===================================
Command                                                                     RTL
==========================================================================  ===================================
``tests/bench/revb.sh``                                                     ECO 1 (578b6eb) and ECO 2 (383ad99)
``REVB_BUILD=build/revb_bench/copy_a REVB_PATCHES= tests/bench/revb.sh``    revision A
==========================================================================  ===================================

2. New runs
===========

The runs added to the slice's run list are listed below, with their outcome
and wall-clock time in Verilator. A failure on revision A's RTL is required
wherever the case differs between the revisions.

==========================================  ==================================================  ================  ===============
Run                                         Case                                                Revision A RTL    Revision B RTL
==========================================  ==================================================  ================  ===============
``+test=merge_forward +seed=21``            two or three words to one bin or code issued back   FAIL, 0.21 s      PASS, 0.23 s
                                            to back at gaps of 0 to 5 beats, both or one
                                            marked (4 and 3 hits), two bins of one word
``+test=merge_lanes +seed=22``              both lanes on one bin with one or both marked       FAIL, 0.20 s      PASS, 0.26 s
                                            (3 and 4 hits), both lanes on two bins of one
                                            word, bursts that merge up to 6 words and 6 marks
``+test=merge_eight +seed=26``              four marked words merged in one entry on a count    FAIL, 0.16 s      PASS, 0.14 s
                                            at 24, in each of the 24 bank lanes (reads 32)
``+test=merge_saturation +seed=23``         marked words on counts at 65,531 to 65,535, fine    FAIL, 3.00 s      PASS, 3.13 s
                                            and code density
``+test=merge_counts +seed=24``             marked ambient and outside words, trailer counts,   FAIL, 0.25 s      PASS, 0.26 s
                                            ``M0_MIN`` and ``N_MIN`` against hits, marked
                                            words behind the mark and in IDLE
``+test=workload +seed=25 +marked=25``      sustained workload with a quarter of the words      FAIL, 0.47 s      PASS, 0.48 s
                                            marked
==========================================  ==================================================  ================  ===============

The runs added to the top's run list are listed below in the same way.

==========================================  ==================================================  ================  ===============
Run                                         Case                                                Revision A RTL    Revision B RTL
==========================================  ==================================================  ================  ===============
``+test=calibration +seed=27 +marked=50``   two groups calibrated with half the same-code       FAIL, 0.84 s      PASS, 17.39 s
                                            pairs merged
``+test=merged_link +seed=21``              configuration beats with bit 23 amid hit beats,     FAIL, 0.83 s      PASS, 12.42 s
                                            ``24'hFFFFFF`` in lanes 1 to 15, ``M0_MIN`` and
                                            ``N_MIN`` against hits, ``GROUP`` marked words
                                            over flashes after a freeze
``+test=converge_restart +seed=22``         a passing iteration followed by a flash with too    FAIL, 26.54 s     PASS, 17.79 s
                                            few tested pixels, none, or a miss
``+test=converge_limit +seed=23``           first passing iteration at ``ITER_LIMIT``,          FAIL, 26.29 s     PASS, 35.55 s
                                            ``ITER_LIMIT`` of 1 and 0, ``MIN_TESTED`` of 0
``+test=converge_clear +seed=24``           flags cleared by ``PASS_START`` and by              FAIL, 6.08 s      PASS, 27.90 s
                                            ``rst_cal_n``
``+test=converge_frozen +seed=25``          frozen groups whose later flashes fail, with        FAIL, 26.04 s     PASS, 15.29 s
                                            loads sent to them
``+test=workload +seed=26 +marked=25``      sustained workload with a quarter of the words      FAIL, 2.82 s      PASS, 5.10 s
                                            marked
``+test=hot_return +seed=28``               returns of slice 1's pixel 23 (bank 3) on bins 8    not run           PASS, 2.40 s
                                            and 12, in the hot pairs of ``hot_codes``, so that
                                            first-lane hits merge into every queue slot
==========================================  ==================================================  ================  ===============

``hot_return`` was added after Release 1.0, for the top's surviving mutant
108 of revision B (Top Bench Mutant Kills run record, section 6). It sends no
merged or marked word, so it does not tell the revisions apart, and was not
run on revision A's RTL. It made the top's list 13 runs, one over the
sign-off's limit of 12, so it was then joined with ``hot_codes`` into
``+test=hot_codes_return +seed=10``: the hot codes' flash, then, with
``ITER_LIMIT`` 3, the hot returns' flash in the same pass, with every check of
both runs and a check that the first flash leaves pixel 23's offset at 0
(Top Bench Mutant Kills run record, section 10).

On revision A's RTL the slice runs fail at the first record whose counts
hold a marked word, and the convergence runs at the first ``READY`` record,
in which revision A has already frozen the groups that passed once::

   merge_eight:       mom_ record of pixel 0 word 0: expected 80000020 last 0, seen 8000001c last 0
   merge_saturation:  mom_ record of pixel 33 word 0: expected 8c00ffff last 0, seen 8c00fffe last 0
   converge_restart:  res_ word 513: expected 2010000000000000, seen 201000000000005b
   merged_link:       res_ word 41: expected 1f141a0000000001, seen 1f14100000000000
                      (PIXEL slice 7 pixel 69 iter 1: m0_ok 1/0 ...)

The saturation run differs between the revisions only in its cases at
65,531 and 65,533. Its cases at 65,534 and 65,535, and both lanes marked at
65,533, read 65,535 in both revisions, as the bench's model says for each.

The cases of the Design Specification, section 9.4, are covered by the runs
below.

====================================================  ====================================================
Case                                                  Runs
====================================================  ====================================================
two marked words to one bin, back to back             ``merge_forward``
both lanes on one bin, one or both marked             ``merge_lanes``
both lanes on one word, two bins, both marked         ``merge_lanes``, ``merge_forward``
marked hit to a bin at 65,534 or 65,535               ``merge_saturation``
both lanes marked on a bin at 65,533                  ``merge_saturation``
four marked hits merged in one entry on a bin at 24   ``merge_eight`` (RTL only, see section 6)
marked ambient hit                                    ``merge_counts``, ``merge_forward``
marked hit of a pixel outside the group               ``merge_counts``, ``merged_link``
configuration beat amid hit beats in COUNT            ``merged_link``
marked words of a flash and of a pass                 every slice run (trailer), ``merged_link`` (GROUP)
a pass, then fewer than ``MIN_TESTED`` pixels tested  ``converge_restart``
a group first passes in flash ``ITER_LIMIT``          ``converge_limit``, ``calibration``
``ITER_LIMIT`` of 1 (or 0)                            ``converge_limit``, ``failed``
a passing last flash, then ``PASS_START``             ``converge_clear``, ``converge_limit``
a passing flash, then ``rst_cal_n``                   ``converge_clear`` (see section 6)
a frozen group whose later flash would fail           ``converge_frozen``
====================================================  ====================================================

3. Revision A's runs under revision B
=====================================

Both run lists keep revision A's runs, which the patch runs with revision B's
models. All 10 slice runs and 8 top runs pass on revision B's RTL (17.8 s and
113.4 s in all, with the new runs). On revision A's RTL every run with marked
words fails, and the slice's ``workload`` and ``density`` and the top's
``workload`` and ``hot_codes``, which send none, pass. The top's
``calibration`` and ``failed`` runs check their scenes against the rule of the
revision. In revision B slices 0 and 6 of group 0 freeze in the second flash,
the two nonuniform densities first pass at the limit and do not converge, and
``ITER_LIMIT`` of 0 converges no group.

4. Workload figures
===================

The workload runs measure words taken a cycle after the warm-up, as revision
A's bench does, and also the hits that these words count, a marked word as
two. The figures are listed below, with revision A's from the unmarked runs
on its own RTL.

=====================================  ===========  ===========  ===========  ===========
Figure                                 Slice A      Slice B      Top A        Top B
=====================================  ===========  ===========  ===========  ===========
``return_ipc``, words a cycle          2.000        2.000        16.000       16.000
``ambient_ipc``, words a cycle         1.000        1.000        8.000        8.000
``return_ipc_counted``, hits a cycle   2.000        2.524        16.000       19.957
``ambient_ipc_counted``, hits a cycle  1.000        1.226        8.000        9.992
=====================================  ===========  ===========  ===========  ===========

The banks take words at revision A's rates, as the Design Specification,
section 9.1, expects, so a merged word adds a hit at no cost in rate.

5. Checks of the bench
======================

With ``TCAL_REVISION_A`` defined, the patched bench passes all 16 slice runs
and all 15 top runs on revision A's RTL in Verilator, and the slice runs in
the four-state simulator. Revision A's runs then give the same figures as the
repository's bench, because no random draw is added where no word is marked.
On revision B's RTL the slice runs and the top's new runs also pass in the
four-state simulator (27.7 s and 36.3 s).

Copies of revision B's RTL with one fault each were run against the bench.
The results are listed below.

=================================================  ===============================================================
Fault                                              Failing runs
=================================================  ===============================================================
ECO 1, increment cut to 3 bits                     ``lanes``, ``merge_lanes``, ``merge_eight``
ECO 1, no marks added to a forwarded entry         ``merge_forward``, ``merge_lanes``, ``merge_saturation``,
                                                   ``merge_counts``, ``ordering``, ``reset`` (seed 6),
                                                   ``stress`` (3), ``lanes``
ECO 2, flags not cleared by ``PASS_START``         ``converge_limit``, ``converge_clear``
ECO 2, a failing iteration leaves the flag set     all four convergence runs
ECO 2, flags not cleared by ``rst_cal_n``          none (section 6)
=================================================  ===============================================================

The probe check was seen to fail once. Without the backlog that holds each
entry in its queue, ``merge_eight`` fails with ``bank 0: not every lane took
four marked words in one entry``.

6. Reference model
==================

The counting rules 1a to 1e and the freeze rules 2a to 2e of the Design
Specification, section 9, agree with ``model/tcal_model.py`` in revision B,
also on the saturation cases at 65,533 to 65,535 and on a configuration beat
amid marked hits. The model disagrees with the specification in two places.

=================================================  ==============================================================
Specification                                      Model
=================================================  ==============================================================
each bank's marked-word count saturates at 65,535  the slice sums marked words unsaturated and the trailer
in one flash (section 9.3)                         saturates at 24 bits, so 70,000 marked words in one bank give
                                                   70,000 where the slice reports 65,535
a marked word replaces two hits of one pixel and   the scenarios mark single words at random, and the
code in the stimulus (section 9.4)                 ``revision_b`` scenario opens ``THRESH_W`` to 64 to converge
=================================================  ==============================================================

The benches' own models share the first gap, as revision A's did, and no run
puts more than 65,535 marked words into one bank, so the per-bank saturation
of the marked-word count is unchecked in both revisions.

7. Not run
==========

The items below were not run or cannot be decided by the benches.

- The bench was not run on the patched netlists here. The specification asks
  for the case of four marked hits on a count at 24 in each lane of the
  patched slice. Revision B's sign-off configuration lists ``merge_eight`` and
  the other new runs with the bench file alone, so its runs, at RTL and at
  gate level, check every count but bind no probes and report the stimulus
  checks as not bound.
- The clearing of the flags by ``rst_cal_n`` cannot be told from their
  clearing by ``PASS_START``, because a pass after a reset must begin with
  ``PASS_START``. The fault that leaves the flags through a reset survives.
- The two-group calibration was not run to convergence. The calibration runs
  take group 0 for two flashes and group 1 for one, so the model's figure of
  seven flashes for revision B is not checked on the RTL.
- Revision A's top runs were not run in the four-state simulator under
  revision B's models.
