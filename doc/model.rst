.. ------------------------------------------------------------------------------
.. model.rst              Reference model and protocol model datasheet
.. ------------------------------------------------------------------------------

==========================================
Digby-TCAL Reference and Protocol Models
==========================================

1. Reference model
==================

``model/tcal_model.py`` is a bit-exact model of the whole calibration as the
Interface Specification states it in sections 3, 4, 6 and 9. It takes the
event-link beats of one or more passes as 384-bit integers and returns the
``wb_`` words and ``res_`` records as 64-bit integers, in the order in which
the top sends them. It is pure Python 3.11 with NumPy.

The model works at the transaction level. Each slice holds its offsets, its
width table and its fine and code-density histograms per pixel. The bank
layout is present only as mapping functions, which the tests check against the
table of section 4.2. Hits between two packets are applied as one batch,
which is exact because every count only grows and saturates at 65,535.

SETUP and WRITEBACK complete before the model takes the next beat, because
``ev_ready`` is low in both. At ``END_OF_FLASH`` the model sweeps every slice
and sends the flash's ``PIXEL`` records at once, and the top then stays in
PROCESS while the caller feeds beats with ``hold=True``. Those beats stand for
beats sent at once after ``END_OF_FLASH``, which the top takes in PROCESS: hit
beats are dropped and packets other than ``REG_WRITE`` are dropped and counted.
Any other beat after ``END_OF_FLASH`` stands for one sent after ``READY`` or
``PASS_DONE``. A testbench that replays the beats must wait for that record at
each wait point of section 1.2.

1.1 Programming interface
-------------------------

The functions and classes that benches and tests use are listed below.

=================================  =======================================================================
Name                               Use
=================================  =======================================================================
``Calibrator(revision)``           the top and eight slices; ``revision`` is ``"A"`` or ``"B"``
``Calibrator.feed(beats, hold)``   takes beats in order and appends to ``.wb`` and ``.res``; with
                                   ``hold=True`` the top stays in PROCESS after ``END_OF_FLASH``
``Calibrator.end_process()``       ends PROCESS with ``READY``, or with the write-back, ``GROUP`` and
                                   ``PASS_DONE``
``Calibrator.converge(records)``   the top's step for one flash, from eight slices' ``mom_`` words
``Calibrator.history``             per flash: ``mom_`` words, offsets, tables and frozen groups
``Slice.count(words)``             counting of one slice's hit words in COUNT
``Slice.sweep()``                  the end-of-flash sweep: ``mom_`` words, table update, bank clear
``Slice.readback()``               the ``tbl_`` words of one slice
``run(beats, revision, waits)``    ``(wb, res)`` of a beat list; without ``waits`` every ``END_OF_FLASH``
                                   is followed by a wait
``canonical_order(res)``           ``res_`` records with each flash's ``PIXEL`` records sorted by slice
``packet_accepted``                whether a packet is taken: legal in the state, slice below 8 for a
                                   load, pass base below 128
``packet(opcode, ...)``            one packet beat (``reg_write_packets``, ``offset_load_packets`` and
                                   ``width_load_packet`` build the loads)
``moments``                        M0, M1, M2 and peak of 64 counts
``density``                        N, ``n_ok``, recip, widths, residuals and worst of 32 counts
``table_update``                   the width-row step with ``GAIN_SHIFT`` and clamp
``centroid_spread``                centroid and spread of section 4.3
``offset_delta``                   delta of a residual
``pixel_passes``                   the pixel's pass rule
``fine_location``                  bank, word address and lane of a fine count
``density_location``               bank, word address and lane of a code-density count
``width_location``                 macro, row and bit position of a width entry
``unpack_record``                  fields of a ``res_`` record
``unpack_wb``                      fields of a ``wb_`` word
``unpack_moments``                 fields of a moment record (four ``mom_`` words)
=================================  =======================================================================

``model/tcal_scenario.py`` builds scenarios and drives them through the model
as the controller would. A ``Scenario`` gives, per slice and pixel of the
column group, the true skew in codes, the return spread, the fine-code widths
(32 values in LSB that add up to 32), and the return and ambient hits per
flash. It can also add a drift per flash, flashes without returns, merge
marks, hits of pixels outside the pass and extra beats at set points.
``generate(scenario)`` returns the beats, the expected outputs and the wait
points.

Ambient hits are shared out over the fine codes in proportion to their widths
(largest remainder), so that a few hundred hits per pixel measure a width
without counting noise. Scenario skews are whole codes plus one half, which
puts the mean return code on a bin. Section 5, item 1, explains why.

1.2 Command line
----------------

``python3 model/tcal_model.py --scenario NAME --out DIR`` writes the files
below, one word per line in hexadecimal.

==============  ============  ====================================================================
File            Digits        Content
==============  ============  ====================================================================
``beats.hex``   96            event-link beats, lane 15 first
``wb.hex``      16            expected ``wb_`` words
``res.hex``     16            expected ``res_`` records
``waits.txt``   decimal       index of each beat that may be sent only after the ``READY`` or
                              ``PASS_DONE`` that follows the previous ``END_OF_FLASH``; the last
                              index equals the number of beats
==============  ============  ====================================================================

The beats between an ``END_OF_FLASH`` and the next wait point must be sent at
once, so that they arrive in PROCESS. The top may send the ``PIXEL`` records of
one flash in any order between slices, so a testbench compares its records with
``res.hex`` after ``canonical_order`` on both sides.

The scenarios are listed below.

=================  ===================================================================================
Name               Content
=================  ===================================================================================
``smoke``          one pass of group 0, skews up to 12 codes, no ambient hits
``two_groups``     groups 0 and 1, ambient hits, 5% merge marks, 100 outside hits per flash
``wide_code``      fine code 9 of slice 0 20% wide, 1,024 ambient hits per pixel, slice 3 drifting,
                   an ``OFFSET_LOAD`` and a ``WIDTH_LOAD`` to slice 0 after it froze
``dead_pixel``     group 1 with ``LAST_PIXEL`` = 120 and pixel 69 of slice 2 without returns
``failed_flash``   flash 2 without returns, ``ITER_LIMIT`` = 2
``low_density``    pixels 0-15 without ambient hits, pixels 16-31 below ``N_MIN``
``revision_b``     revision B with 10% merge marks
``mixed_packets``  illegal packets in IDLE, LOAD, COUNT and PROCESS, ``PASS_START`` with arguments 2
                   and 255, loads to slices 8 and 255, hit beats in IDLE and PROCESS, a
                   ``REG_WRITE`` amid hits and in PROCESS, and an ``OFFSET_LOAD`` with a pixel of
                   64 or more
=================  ===================================================================================

2. Tests of the model
=====================

``python3 -m pytest tests/model`` runs 177 cases in about 10 s. They hold every
formula to values computed by hand (moments and the peak tie, reciprocal,
width, residual, clamp, centroid and spread rounding, delta rounding of
negative residuals, the default ``THRESH_C``), check the legality table of
section 3.3 for every opcode and state, the dropping and counting of packets,
the beats taken in PROCESS and the clearing of the drop counts, and run the
whole-pass cases below.

=======================================  ========================================================================
Case                                     Check
=======================================  ========================================================================
Pass sequence                            ``PIXEL`` records only of groups not frozen before the flash, each
                                         slice's in pixel order, then ``READY``, and at the end eight ``GROUP``
                                         records and ``PASS_DONE``
Two groups per column group (R1)         every pixel's offset and eight width words on ``wb_`` and a ``PIXEL``
                                         record for every pixel of both passes, offsets equal to the true
                                         skew, ``GROUP`` sums over every flash of the pass
Wide fine code (R2)                      the worst residual of slice 0 falls from 24 to 7 and the group freezes
                                         at flash 6, its tables unchanged over the ten flashes that follow
                                         although loads reach it, while slice 3 runs to ``ITER_LIMIT``
Dead pixel and ``LAST_PIXEL`` (R3)       invalid pixels report centroid, spread and passed as 0 and keep
                                         ``OFFSET_INIT``, and the groups still converge
Failed flash                             every group stays unconverged; in revision B a flash without returns
                                         restarts the count of passing iterations
N = 0 and N below ``N_MIN``              the row stays at 128 and ``worst`` is 0
=======================================  ========================================================================

Every test was seen to fail at least once against a deliberately broken copy
of the model (one change at a time, 80 changes for the first 155 cases and 17
more for the settled points of the specification). No broken copy was
committed.

3. Protocol model
=================

``model/murphi/protocol.m`` models the message protocol between the
controller, the top's decoder and sequencer and two slices, the smallest size
at which requests of the slices meet at the top. Its messages are the packets
of section 3.3, hit beats, the end-of-flash mark in the hit stream, the
``cfg_`` commands and writes, their acknowledgements and the records on
``mom_``, the read-back on ``tbl_``, and ``PIXEL``, ``READY``, ``GROUP`` and
``PASS_DONE`` on ``res_``. The states are those of sections 4.1, 5 and 8. A
reset of the ``clk_cal`` domain can occur in any state and drops every word in
flight.

``cfg_`` and ``hit_`` share one ordered path per slice, as their equal register
stages do. Commands and writes act when they reach the slice, and hit beats and
the mark enter the slice's hit FIFO and act when they leave it. A message that a
state does not expect is an error, except where the specification drops it
(hit beats outside COUNT, illegal packets, commands outside the slice's IDLE),
and those drops are counted. The pass or fail outcome of each group in each
flash is a free choice, which covers both revisions.

The checks are listed below.

==============================================  ===============================================================
Property                                        Form
==============================================  ===============================================================
no deadlock                                     rumur's stuttering deadlock check
the pass ends                                   liveness: ``PASS_DONE`` is reachable from every state; every
                                                path without a reset is finite because of ``ITER_LIMIT``
each record and acknowledgement taken once      assertions at the top (``mom_``, ``tbl_``) and the controller
                                                (``PIXEL`` per active group, ``READY``, eight ``GROUP``)
no hit counted in the wrong flash               each hit carries its flash; assertion when a slice counts it,
                                                and every hit of a flash counted by the mark
a frozen group's tables unchanged               assertion on every offset write, row write and sweep update
==============================================  ===============================================================

The sizes of the run are listed below.

=============================  ========
Size                           Value
=============================  ========
slices                         2
flashes per pass at most       3
hit beats per flash            0 to 2
late hit beats per flash       0 or 1
resets per calibration         0 to 2
``cfg_``/``hit_`` path depth   3
hit FIFO room                  2
``mom_`` depth                 2
``res_`` depth                 2
=============================  ========

The correct model explores 560,094 states and 2,002,078 rules in about 7 s
with two threads. ``tests/model/run_protocol.sh`` builds it with
``rumur --threads 2`` and ``cc -O2 -mcx16``, requires it to pass, and requires
each broken variant of section 4 to fail with its own counterexample. With two
threads the first error found can differ between runs, so variant 3 may end
either in the deadlock or in the width row write lost outside IDLE. A time-out
or a missing tool fails the script.

The model leaves out the data (moments, offsets, widths), the ready latency
and skid buffers of section 7.1 (a cycle-level matter), register writes other
than ``FROZEN``, the ``wb_`` handshake, and the ``clk_rd`` domain. A hit beat
carries hits for both slices, and a load goes to one slice.

4. Counterexamples and decisions
================================

Each broken variant below was found by the checker, and each one fixed a
reading of the specification that the model and the RTL follow. The last
column names the bench case that should cover it.

=======  ==============================  ===========================================  ==============================================================
Variant  Change                          Counterexample                               Decision and bench case
=======  ==============================  ===========================================  ==============================================================
1        the top forwards hit beats      a late hit waits in the slice's hit FIFO     The top never forwards a hit beat outside COUNT.
         that arrive in PROCESS          while the next ``ARM`` (not queued) takes    Top bench: hit beats between ``END_OF_FLASH`` and ``READY``
                                         effect, and it counts in the next flash      with the hit FIFO full, counts of the next flash unchanged.
2        the top takes packets in        ``FLASH_START`` sent right after             ``ev_ready`` is low from ``PASS_START`` to the end of SETUP.
         SETUP                           ``PASS_START`` is dropped as illegal, and    Top bench: ``OFFSET_LOAD`` and ``FLASH_START`` directly
                                         the top and controller wait for each other   behind ``PASS_START``, no packet error counted.
3        a slice returns to IDLE one     ``INIT`` arrives just after the ``CLEAR``    A slice is in IDLE when its acknowledgement, trailer or last
         step after its last word        acknowledgement, is ignored, and SETUP       ``tbl_`` word leaves its pins. Slice bench: ``INIT``, ``ARM``
                                         waits for ever                               and ``READBACK`` at the earliest cycle after that word.
4        loads reach a frozen group      a frozen group's offset changes              Loads to a frozen group are ignored and not counted as errors.
                                                                                      Top bench: ``OFFSET_LOAD`` and ``WIDTH_LOAD`` to a frozen
                                                                                      group, ``wb_`` unchanged.
5        the controller is not told of   the controller waits for ``READY`` while     The controller starts the pass again with ``PASS_START``
         a reset                         the top waits in IDLE                        after every ``rst_cal_n``. Top bench: reset in each state,
                                                                                      then a new pass.
=======  ==============================  ===========================================  ==============================================================
