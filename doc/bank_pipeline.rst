.. ------------------------------------------------------------------------------
.. bank_pipeline.rst      Histogram bank pipeline and its model check
.. ------------------------------------------------------------------------------

=====================================
Digby-TCAL Histogram Bank Pipeline
=====================================

1. Design
=========

Each of the six banks of a slice (F0 to F3, C0 and C1) is one single-port
256x64 SRAM with an increment queue in front of it and a read-modify-write
pipeline behind it. The SRAM's address, write data, enable and write inputs
come from one register next to the macro, the access register. An access held
in that register in cycle t is performed at the edge that ends cycle t, and the
read data appear at the macro's output in cycle t + 1. The macro performs one
access per cycle, so an increment costs two cycles of the port, one read and
one write.

A queue entry holds the increments of one word. Its fields are listed below.

=============  =====  ==============================================================
Field          Bits   Meaning
=============  =====  ==============================================================
``barrier``    1      the entry is the end-of-flash barrier and holds no increment
``address``    8      word address
``hits``       4 x 3  hit words to add to each 16-bit lane
``marks``      4 x 3  marked hit words among them
=============  =====  ==============================================================

The queue holds four entries. A lane count of an entry reaches at most 7.

2. Normal operation
===================

2.1 Read-modify-write
---------------------

The head entry is issued when the port is free. Issuing pops it from the queue
into stage 1 and places its read in the access register. One cycle later the
entry moves to stage 2, where the macro's output (or the forwarded word) plus
the entry's increments, saturated at 65,535 per lane, goes into the access
register as the write. The sequence below shows two increments A and B issued
back to back at full load.

=====  ====================  =========  =========  ====================================
Cycle  Access register       Stage 1    Stage 2    Action
=====  ====================  =========  =========  ====================================
0                                                  A issued from the head
1      read A                A                     B issued from the head
2      read B                B          A          A' = SRAM output + A
3      write A'                         B          B' = SRAM output (or A') + B
4      write B'                                    next entry issued
=====  ====================  =========  =========  ====================================

The port is free for a new read in cycle t + 1 when stage 2 is empty in cycle t
and the access register does not hold a maintenance read. A bank therefore
issues two entries in every four cycles at full load (read, read, write,
write), which is one increment every two cycles. Four fine banks take two
increments per cycle when return hits rotate evenly over them, and the two
code-density banks take one per cycle when ambient hits alternate between them.

2.2 Merging
-----------

An increment for the word of the youngest queue entry is added to that entry
instead of taking a new one. The merge is made only when the youngest entry is
not the barrier, is not being issued in the same cycle, and has no lane count
above 5, so that an addition of two still fits the field. Both lanes of one
beat that hit one word form a single entry, and both lanes that hit one bin add
two to its lane. Two lanes that go to different words of one bank push two
entries in one cycle, and either of them can merge into the youngest entry.

2.3 Forwarding
--------------

An entry issued in the cycle after another entry for the same word reads the
word before that entry's write reaches the macro. Its stage 2 then takes the
word from the access register, which holds that write in the same cycle,
instead of the macro's output. The match is found when the entry is issued and
is carried in stage 1 as a flag, so the macro's output passes through one 2:1
multiplexer and one 16-bit adder per lane before the access register. Reads
issued two or more cycles apart need no forwarding, because the earlier write
has reached the macro.

2.4 Stalls
----------

The steer pushes a beat's entries into the six queues only when every queue
that receives entries has room for all of them before any merge, judged from
the registered fill alone. Otherwise it holds the beat and stalls the window
pipeline and the hit FIFO. A bank never refuses an entry that the steer
pushes.

2.5 Marked words
----------------

Every entry carries the marked words of each lane as their own count. Revision
A adds the hit count to a lane and adds the entry's marked words to
``marked_count`` when the entry passes stage 2. Revision B changes the lane
increment to the hit count plus the marked count. Because a forwarded word
already contains the earlier increment, the forwarding path needs no change.

3. End of flash and maintenance
===============================

3.1 Barrier
-----------

The end-of-flash mark enters every queue as a barrier entry, in order with the
hits of the beats ahead of it. The barrier is never issued. It stays at the
head, and no entry behind it is issued, until ``bank_release``. Increments that
arrive behind the barrier queue up behind it and can merge with each other, but
never with an entry ahead of it.

The bank status outputs are defined below.

==================  ==============================================================
Signal              High when
==================  ==============================================================
``bank_drained``    the barrier is at the head and stages 1 and 2 are empty
``bank_idle``       the queue is empty and stages 1 and 2 are empty
==================  ==============================================================

Both flags may be high while the access register still holds the last write,
because any access that follows is performed at a later edge.

3.2 Maintenance port
--------------------

``mnt_ready`` is high when the bank is drained or idle, no clear is running,
and the port is free as defined in section 2.1. An access taken at the edge
that ends cycle t reads the word in cycle t + 1 and writes zero to it in
cycle t + 2. ``mnt_rvalid`` is high in cycle t + 2, and ``mnt_rdata`` is the
macro's output in that cycle. It is not registered in the bank, so the
receiver must register it before any arithmetic. A bank takes one maintenance
access every two cycles.

``bank_release`` may follow the last maintenance access as soon as that access
has been taken. The zero write that follows it holds the port for one cycle, so
an increment issued after the release reads the cleared word.

3.3 Clear
---------

``bank_clear`` writes zero to the 256 words, one per cycle. ``bank_clear_busy``
is high from the edge that samples the pulse to the edge that performs the
last write, which is 257 cycles on an idle bank. No increment is issued and no
maintenance access is taken while the clear runs. The controller sends the
pulse only while the bank is idle.

4. Path in front of the banks
=============================

4.1 Stages
----------

A beat passes the register stages below on its way to the queues. Every stage
from stage 1 to the steer register holds while the steer holds a beat, so the
path stalls as a whole and never drops or repeats a beat.

================  ==============================================================
Register          Work done before it
================  ==============================================================
pin register      none (the spare bit of each word is not captured)
hit FIFO          32 entries, one clock gate each
head register     read of the FIFO entry
stage 1           p = pixel - pass base, drop of outside hits and of hits
                  outside COUNT or after the mark
stage 2           first offset select, one candidate per group of 16 pixels
stage 3           second offset select, d = (code - offset) modulo 2^15
steer register    return or ambient, bank, word and lane, same-word compare
bank queue        room check, merge or append
================  ==============================================================

An offset write is registered with the old value of its pixel and applied at
the next edge, so the P:1 read and the adder of an add are in separate cycles.
A request for a pixel whose write is still pending takes the new value.

4.2 Hit FIFO and ready
----------------------

The FIFO and the head register hold 33 beats. ``hit_ready`` is a register that
is set when the beats held after the current edge number 15 or fewer. After the
last cycle with ``hit_ready`` high, up to 16 more beats can be sent (the
largest round trip), and the beat at the pin inputs and the beat in the pin
register were not yet counted, so 15 + 16 + 2 = 33 beats fit. The counting
path testbench stalls the slice behind the barriers and fills the FIFO to
exactly 33 beats.

4.3 Marks
---------

The window takes the first mark in COUNT and passes it on in order with the
hits. It drops every later hit and mark until ``count_enable`` falls, so a hit
sent after the mark cannot join the sweep. ``mark_out`` pulses when the mark
moves into the steer register.

5. Model check
==============

5.1 Model
---------

The model (``model/murphi/bank_pipeline.m``) describes one bank cycle by cycle
with the queue, stages 1 and 2, the access register, the macro, the forwarding
flag, the merge rules, the steer's room check, the barrier and a sweep that
reads and clears every word through the maintenance port and then releases the
barrier. In every cycle the steer may push nothing, one increment, two
increments to any words and lanes, or the barrier, and the sweep may request
or hold back its next access. Fields that hold no information (empty queue
slots, empty stages, the read data when no read was made) are undefined, so
that equal designs give equal states and a read of stale data is an error.

The model runs at the smallest size at which the requests collide. Its sizes
are listed below.

================  =====  =====================================================
Constant          Value  Meaning
================  =====  =====================================================
``WORDS``         2      words in the bank
``LANES``         2      count lanes in a word
``DEPTH``         3      queue entries
``COUNT_MOD``     8      a lane count wraps at this value
``FIELD_MAX``     3      largest lane count of an entry, merge limit 1
``INCREMENTS``    7      increments pushed in one flash
================  =====  =====================================================

5.2 Properties
--------------

The properties checked are listed below.

=============================================  ===================================================================
Property                                       Statement
=============================================  ===================================================================
no increment lost or counted twice             in every state, each lane's stored count plus the increments in the
                                               queue, the stages and an unconsumed maintenance read equals the
                                               increments pushed
nothing behind the barrier counted early       until the release, the stored count plus the increments ahead of
                                               the barrier equals the count at the moment the barrier was pushed
sweep sees every earlier increment             each maintenance read returns exactly the increments pushed before
                                               the barrier
memory exact at the end                        after the release every increment pushed after the barrier is in
                                               the memory
no deadlock                                    no reachable state stutters (the default deadlock check), and from
                                               every state a state with all work done is reachable (liveness)
=============================================  ===================================================================

5.3 Results
-----------

The correct model and six variants, each a design alternative that was
considered and rejected, are checked by ``tests/unit/slice_count/run_model.sh``
with three threads. The script fails when the correct model reports an error or
a variant does not, and when a run exceeds 300 s. The results are listed below.
A failing variant stops at its first error, so its state count differs a
little from run to run.

======================  ==================================================  =========  ==========  =====================================
Variant                 Change                                              States     Time        Result
======================  ==================================================  =========  ==========  =====================================
correct                 none                                                1,013,140  78 s        no error
no_forwarding           stage 2 always takes the macro's output              16,744     < 1 s       increment lost
drain_before_write      drained ignores stage 1                              16,174     < 1 s       sweep misses an increment
forward_from_stage2     forwarding flag compared against stage 2             16,451     < 1 s       increment lost
merge_into_issued       merge into the youngest entry while it is issued     61         < 1 s       increment lost
merge_past_limit        merge while a lane count is 2 (limit 3)              1,029      < 1 s       lane count overflows
one_slot_for_two        two entries pushed with one free slot                1,437      < 1 s       queue overflows
======================  ==================================================  =========  ==========  =====================================

Each rejected variant was a design decision. The counterexample that decided
it is listed below with the directed case of the bank testbench (section 6)
that replays it.

======================  ============================================================  ==========================
Variant                 Counterexample                                                Directed case
======================  ============================================================  ==========================
no_forwarding           increments to one word in two consecutive cycles, the second  ``forward_back_to_back``
                        pushed while the first is issued, so they issue back to back
drain_before_write      one increment, the barrier in the next cycle, and a sweep     ``barrier_after_increment``
                        access taken while the increment is still in stage 2
forward_from_stage2     as for no_forwarding                                          ``forward_back_to_back``
merge_into_issued       two increments to one bin in consecutive cycles, the second   ``merge_while_issued``
                        merged into the entry that leaves the queue in that cycle
merge_past_limit        both lanes on one bin in consecutive cycles                   ``hot_bin``
one_slot_for_two        two words of one bank in one beat with three entries queued   ``two_words_one_slot``
======================  ============================================================  ==========================

One further alternative passed. Releasing the barrier in the cycle after the
last maintenance access is taken, before its data return, loses nothing, which
is why section 3.2 allows it. The case ``release_after_last_access`` covers it.

5.4 What the model leaves out
-----------------------------

The model leaves out the lane saturation at 65,535 (its counts wrap instead),
the marked-word count, the clear, the reset, and the six-bank steer. The steer
is represented by its effect on one bank, which is the room check and the two
pushes of one beat. The unit testbenches cover the rest.

6. Unit testbenches
===================

Two testbenches in ``tests/unit/slice_count`` cover the counting path. The
bank testbench drives one bank as the steer does and checks every maintenance
read against a saturating scoreboard. The counting-path testbench drives the
hit pins under a round trip of 16 cycles, acts as the controller, and checks
every word of the six banks, the outside hits and the marked words after each
flash. Both also check that no control output is unknown after reset. Their
cases are listed below.

==================  ==============================================================================
Testbench           Cases
==================  ==============================================================================
``tb_slice_bank``   the six cases of section 5.3, both lanes on one word, a barrier into a full
                    queue, saturation, clear, maintenance rate and timing, 12,000 random beats with
                    a sweep every 1,500, and the rate of one bank
``tb_slice_count``  return and ambient rates, ambient hits in random pixel order, the mark at full
                    load on one bank, one bin back to back, dropped hits and marks, FIFO skid, the
                    offset port, and random traffic with outside hits at two pass bases
==================  ==============================================================================

The results are listed below. The counting-path testbench runs at P = 64 and
at P = 48. Both testbenches run in Verilator and in the four-state simulator,
and each was seen to fail on a copy of the RTL with one fault put in (no
forwarding multiplexer, a return window of 0 to 127, and a ready limit 4 beats
too high).

=========================================================  ==============================
Measurement                                                Result
=========================================================  ==============================
return hits rotating over F0 to F3, 3,000 cycles           2.000 increments per cycle, no stall
ambient hits alternating between C0 and C1                 1.000 increments per cycle, no stall
ambient hits in random pixel order, two per beat           0.893 increments per cycle
one bank, an increment offered every cycle                 0.502 increments per cycle
FIFO peak with the slice stalled                           33 of 33 beats
=========================================================  ==============================

7. Running the checks
=====================

``tests/unit/slice_count/run.sh`` lints the counting units and the slice, and
builds and runs both testbenches in ``build/unit_slice_a``. It exits non-zero
on any failure.

``tests/unit/slice_count/run_model.sh`` builds every model variant with rumur
and the C compiler (``-O2 -mcx16``) in ``build/unit_slice_a/model`` and prints
one line per variant. Names given as arguments select variants. The tool is
installed with ``apt-get install -y rumur``.
