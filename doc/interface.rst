.. ------------------------------------------------------------------------------
.. interface.rst          Ports, registers, records and ordering rules
.. ------------------------------------------------------------------------------

======================================
Digby-TCAL Interface Specification
======================================

1. Overview
===========

Digby-TCAL is the TDC skew and nonlinearity calibrator of the sensor's logic
die. The top level (``tcal_top``) receives hit words and configuration packets
on the event link, steers them to eight column-group slices (``tcal_slice``),
turns the slices' moment records into per-pixel offsets and convergence
decisions, and writes the resulting tables to the front end's correction RAM.
A 256-bit through bus from the depth engine crosses the block on its own clock.

Every number that a testbench needs is stated once in this document. The
parameter ``PIXELS`` (P) is 64. Sections that depend on P give the value for
P = 64 and the formula.

The clocks and resets are listed in the following table.

=============  ==================================================================
Name           Meaning
=============  ==================================================================
``clk_cal``    main clock, 888.8 ps period in mission mode
``clk_rd``     through-bus clock, 1000 ps, asynchronous to ``clk_cal``
``rst_cal_n``  reset of the ``clk_cal`` domain, active low
``rst_rd_n``   reset of the ``clk_rd`` domain, active low
=============  ==================================================================

2. Top-level ports
==================

All ports are sampled or launched on the rising edge of the clock named in the
table. A valid/ready link transfers one word at every edge at which both valid
and ready are high. A sender never withdraws valid or changes data before the
transfer, and a receiver may raise or lower ready at any time.

===================  ====  =====  =========  ==================================================
Port                 Dir   Width  Clock      Function
===================  ====  =====  =========  ==================================================
``clk_cal``          in    1                 main clock
``clk_rd``           in    1                 through-bus clock
``rst_cal_n``        in    1      async      reset of the ``clk_cal`` domain
``rst_rd_n``         in    1      async      reset of the ``clk_rd`` domain
``ev_valid``         in    1      clk_cal    event beat offered
``ev_ready``         out   1      clk_cal    event beat taken
``ev_data``          in    384    clk_cal    sixteen 24-bit lanes, lane k in bits 24k+23:24k
``wb_valid``         out   1      clk_cal    correction word offered
``wb_ready``         in    1      clk_cal    correction word taken
``wb_data``          out   64     clk_cal    correction word (section 6.2)
``res_valid``        out   1      clk_cal    result record offered
``res_ready``        in    1      clk_cal    result record taken
``res_data``         out   64     clk_cal    result record (section 6.3)
``rd_in_valid``      in    1      clk_rd     through-bus word present
``rd_in_data``       in    256    clk_rd     through-bus word
``rd_out_valid``     out   1      clk_rd     through-bus word present
``rd_out_data``      out   256    clk_rd     through-bus word
``scan_en``          in    1      static     scan shift enable
``test_mode``        in    1      static     test mode, holds both synchronized resets inactive
``scan_in``          in    10     both       scan inputs, chains 0-7 on clk_cal, 8-9 on clk_rd
``scan_out``         out   10     both       scan outputs
===================  ====  =====  =========  ==================================================

The through bus has no ready. A word that is present on ``rd_in_`` at an edge
appears on ``rd_out_`` three ``clk_rd`` cycles later, in order, whatever the
state of the ``clk_cal`` domain. ``rd_out_data`` is defined only while
``rd_out_valid`` is high.

3. Event link
=============

3.1 Beats
---------

An event beat holds sixteen 24-bit lanes. Lanes 2s and 2s+1 belong to slice s.
Each lane is one of the following.

=================  ===============================================================
Lane value         Meaning
=================  ===============================================================
``24'h007FFF``     empty lane (the TDC's no-hit code)
``24'hFFFFFF``     in lane 0 only: the beat is a configuration packet
any other value    a hit word (section 3.2)
=================  ===============================================================

A beat whose lane 0 is exactly ``24'hFFFFFF`` is a packet, and lanes 1 to 15
carry its payload. Every other beat is a hit beat. Lane 0 of a hit beat can
hold any value but ``24'hFFFFFF``, so a hit beat can never read as a packet.
In lanes 1 to 15 of a hit beat, ``24'hFFFFFF`` is an ordinary hit word.

3.2 Hit word
------------

The hit word's fields are listed below.

=======  ========  ==============================================================
Bits     Field     Meaning
=======  ========  ==============================================================
23       mark      merge mark: the front end merged two same-code hits
22       spare     ignored
21:15    pixel     pixel in the column group, 0 to 127
14:5     coarse    coarse TDC code
4:0      fine      fine TDC code
=======  ========  ==============================================================

The TDC code is ``code = {coarse, fine}`` (15 bits). Revision A counts a marked
word once and counts it in the slice's marked-word count. Revision B counts it
twice.

3.3 Packets
-----------

Lane 1 of a packet is its header: bits 23:16 hold the opcode, bits 15:8 the
slice number and bits 7:0 the argument. The opcodes are listed below, with the
states of section 5 in which each is legal.

======  ================  ==========  ===========================================================
Code    Name              Legal in    Action
======  ================  ==========  ===========================================================
8'h01   ``REG_WRITE``     every       lanes 2-15 each hold ``{addr[7:0], data[15:0]}``; addr 0 is no write
8'h02   ``PASS_START``    IDLE        start the pass of pixel group ``arg`` (arg x P < 128); pass base = arg x P
8'h03   ``OFFSET_LOAD``   LOAD        set offsets of slice ``slice``; lanes 2-15 each hold ``{load, pixel[6:0], 1'b0, offset[14:0]}``, lane skipped when load = 0; bit 15 is ignored
8'h04   ``WIDTH_LOAD``    LOAD        set one width row of slice ``slice``; lane 2 bits 6:0 hold the pixel, lanes 3-13 the 256-bit row, row bits 24k+23:24k in lane 3+k (lane 13 carries bits 255:240 in its bits 15:0)
8'h05   ``FLASH_START``   LOAD        arm every slice and count the hits that follow
8'h06   ``END_OF_FLASH``  COUNT       send the end-of-flash mark to every slice behind all earlier hits
======  ================  ==========  ===========================================================

The lanes of a packet act in order from lane 2, so of two lanes with one
address or pixel the higher stands. Bits that a packet's layout does not name
are ignored. The pixel in ``OFFSET_LOAD`` and ``WIDTH_LOAD`` is counted from
the pass base (0 to P-1); a pixel of P or more is skipped. A load in LOAD for a
group that is frozen is ignored and not counted. A packet with another opcode,
a load for a slice number of 8 or more, a ``PASS_START`` whose pass base would
be 128 or more, or a packet received in a state where it is not legal, is
dropped and counted in the dropped-packet count of the ``PASS_DONE`` record.
Packets take effect in the order received. Hit beats received outside COUNT are
taken and dropped, and counted in the dropped-beat count of ``PASS_DONE``.
Reset clears both counts, and so does the end of WRITEBACK (below). A beat
taken in PROCESS of the last flash counts in this ``PASS_DONE``, or acts in the
next pass when it is taken as WRITEBACK starts (order free).

``ev_ready`` is low from the edge that takes a ``PASS_START`` to the end of
SETUP, in WRITEBACK, while a packet is being expanded into slice writes (at
most 16 cycles for one packet), while any slice has no room for the beats in
flight (section 7.1), and while the top is in reset. So a ``FLASH_START`` sent at
once after ``PASS_START`` is taken when SETUP ends, and a ``PASS_START`` sent at
once after the last ``READY`` waits until ``PASS_DONE``. ``END_OF_FLASH`` holds
``ev_ready`` low until its mark has entered every slice, which waits for room
and can take more than 16 cycles; PROCESS starts then. In PROCESS ``ev_ready``
stays high: hit beats are dropped there, and packets other than ``REG_WRITE``
are dropped and counted, because the controller must wait for ``READY`` before
it sends the next flash. WRITEBACK ends, and the drop counts clear, when
``PASS_DONE`` is formed; with ``res_`` stalled the last ``GROUP`` record and
``PASS_DONE`` may still wait at the port when ``ev_ready`` rises.

3.4 Top registers
-----------------

``REG_WRITE`` sets the registers below. Reset loads the default. Writes to
addresses not listed are ignored. A register keeps the low bits that its Bits
column gives and ignores the rest. A register takes effect for the next use
after the write; the ones marked "slice" are forwarded to every slice at once.

=====  ================  =====  =========  ==========================================================
Addr   Name              Bits   Default    Meaning
=====  ================  =====  =========  ==========================================================
8'h01  ``TARGET``        14     16'h2000   target centroid in bins, 6.8 fixed point (32.0)
8'h02  ``THRESH_C``      14     16'h00C0   centroid residual limit, 6.8 fixed point (0.75 bin)
8'h03  ``THRESH_W``      9      16'h0008   width residual limit, 1/128 LSB
8'h04  ``ITER_LIMIT``    8      16'h0010   flashes per pass at most; 0 acts as 1; the pass ends after the first flash whose count reaches or passes it
8'h05  ``M0_MIN``        16     16'h0040   minimum return count of a valid pixel (slice)
8'h06  ``N_MIN``         16     16'h0100   minimum ambient count for a width update (slice)
8'h07  ``GAIN_SHIFT``    3      16'h0002   width update moves by residual / 2^GAIN_SHIFT (slice)
8'h08  ``MIN_TESTED``    7      16'h0008   pixels a group must test for its iteration to pass; 0 acts as 1
8'h09  ``OFFSET_INIT``   15     16'h0000   offset given to every pixel at ``PASS_START``
8'h0A  ``LAST_PIXEL``    7      16'h007F   last pixel of the column group (slice)
=====  ================  =====  =========  ==========================================================

4. Calibration
==============

4.1 Pass sequence
-----------------

A calibration runs pass by pass. A pass calibrates pixel group g: pixels g x P
to g x P + P - 1 of each column group, one group in each slice. The controller
drives it as follows.

1. ``PASS_START`` with arg g. The top sets every slice's pass base, clears its
   six banks, sets every offset to ``OFFSET_INIT`` and every width to 128
   (1.0 LSB), and unfreezes every group. It then enters LOAD.
2. Optional ``OFFSET_LOAD`` and ``WIDTH_LOAD`` packets.
3. ``FLASH_START``, the flash's hit beats, and ``END_OF_FLASH``.
4. The top waits for every slice's records, updates offsets, and sends one
   ``PIXEL`` record per pixel of each group that was not frozen before the
   flash. If the pass goes on, it then sends ``READY`` and returns to LOAD, and
   the controller repeats from step 2. Hit beats that arrive between
   ``END_OF_FLASH`` and ``READY`` are dropped.
5. When every group has converged, or after ``ITER_LIMIT`` flashes, the top
   writes every slice's offsets and width rows to ``wb_`` (slice 0 first), then
   sends eight ``GROUP`` records and one ``PASS_DONE`` record, and returns to
   IDLE.

4.2 Slice computation
---------------------

For each hit word of a lane with a hit, the slice computes the pixel index
p = pixel - base. A hit with p outside 0 to P-1 is dropped and counted as an
outside hit. Otherwise, with d = (code - offset[p]) modulo 2^15, the hit is a
return hit when d is 0 to 63, with bin b = d[5:0], and an ambient hit
otherwise. A window whose start lies below code 0 therefore holds the codes
from 0 up to its end.

The memory mapping is listed below (P = 64). Each 64-bit word holds four
16-bit counts, lane j in bits 16j+15:16j. A count saturates at 65,535.

====================  ===========  ===========  ====================  ===========
Histogram             Banks        Bank         Word address          Lane
====================  ===========  ===========  ====================  ===========
fine (return hits)    F0 to F3     p[1:0]       {p[5:2], b[5:2]}      b[1:0]
code density          C0 and C1    p[0]         {p[5:1], fine[4:2]}   fine[1:0]
width table           W            (one)        p                     code c in bits 8c+7:8c
====================  ===========  ===========  ====================  ===========

At the end-of-flash mark, for every pixel p in order 0 to P-1, the slice reads
and clears the pixel's 64 fine counts c_b and its 32 code-density counts n_c,
and computes the following.

=================  =================================================================
Figure             Definition
=================  =================================================================
M0                 sum of c_b
M1                 sum of b x c_b
M2                 sum of b^2 x c_b
peak               the bin with the largest count, the lowest one on a tie
``m0_ok``          M0 > 0, M0 >= ``M0_MIN`` and base + p <= ``LAST_PIXEL``
N                  sum of n_c
``n_ok``           N >= ``N_MIN`` and N > 0
recip              floor(2^30 / N)
width_c            min(511, (n_c x recip) >> 18), the measured width in 1/128 LSB
r_c                width_c - table_c (signed)
worst              max over c of abs(r_c) when ``n_ok``, else 0
=================  =================================================================

When ``m0_ok`` and ``n_ok`` hold and the group is not frozen, each table entry
moves to ``clamp(table_c + sign(r_c) x (abs(r_c) >> GAIN_SHIFT), 0, 255)``.
Otherwise the row is unchanged.

4.3 Top computation
-------------------

For each moment record of a group that was not frozen before the flash, with
``m0_ok`` set, the top computes the values below. A pixel without ``m0_ok`` is
invalid: it is not tested, its offset is kept and its ``PIXEL`` record says so.

=================  =====================================================================
Figure             Definition
=================  =====================================================================
centroid           floor(M1 x 256 / M0), 6.8 fixed point
mean square        floor(M2 x 256 / M0), 12.8 fixed point
spread             max(0, mean square - floor(centroid^2 / 256)), saturated to 18 bits
residual           centroid - ``TARGET`` (signed)
delta              (residual + 128) >>> 8 (arithmetic), the offset change in codes
=================  =====================================================================

When abs(residual) > ``THRESH_C`` and delta is not 0, the pixel's offset moves
by delta (modulo 2^15). A pixel passes when abs(residual) <= ``THRESH_C`` and,
if ``n_ok``, worst <= ``THRESH_W``.

An iteration passes for a group when the group tested at least ``MIN_TESTED``
pixels and every tested pixel passed. Revision A freezes a group after one
passing iteration. Revision B freezes it after two passing iterations in a row;
a failing iteration starts the count again. A frozen group keeps its offsets
and width rows until the next ``PASS_START``. Its slice still counts and sweeps,
and the top drops its records.

Offsets move in whole codes, so after the last move a pixel's residual lies
anywhere within half a bin of the target, plus counting noise. ``THRESH_C``
must therefore exceed 0.5 bin (128), or pixels near the edge pass or fail on
noise alone. A group with fewer valid pixels than ``MIN_TESTED`` never passes
and runs to ``ITER_LIMIT``.

5. Top states
=============

The top's pass states are listed below.

=========  ==========================================================================
State      Meaning
=========  ==========================================================================
IDLE       after reset and after a pass; waits for ``PASS_START``
SETUP      clearing the banks and tables of every slice
LOAD       waits for loads and ``FLASH_START``
COUNT      hits are counted
PROCESS    records are gathered; hit beats are dropped
WRITEBACK  tables are written out on ``wb_``, then ``GROUP`` and ``PASS_DONE`` are sent; it ends when
           ``PASS_DONE`` is formed, which may still wait at the port with ``res_`` stalled
=========  ==========================================================================

6. Output records
=================

6.1 Common rules
----------------

``wb_`` and ``res_`` carry 64-bit words. Their order is the order of section
4.1. Unused bits are 0.

6.2 Correction words
--------------------

Each slice's table goes out as P times nine words, pixel by pixel, an offset
word followed by the row's eight width words.

=======  =======  ===================================================================
Bits     Field    Meaning
=======  =======  ===================================================================
63:62    kind     1 offset, 2 width
61:59    slice    slice number
58:52    pixel    pixel in the column group (base + p)
51:48    index    0 for an offset; 0 to 7 for width word w
31:0     data     offset in bits 14:0; or codes 4w to 4w+3, code 4w+j in bits 8j+7:8j
=======  =======  ===================================================================

6.3 Result records
------------------

Bits 63:60 hold the record type. The records are listed below.

=====  =============  =====================================================================================
Type   Name           Fields
=====  =============  =====================================================================================
1      ``PIXEL``      59:57 slice, 56:50 pixel (base + p), 49:44 iteration, 43 ``m0_ok``, 42 ``n_ok``,
                      41:28 centroid, 27:10 spread, 9:1 worst, 0 passed
2      ``READY``      59:52 iteration count so far, 7:0 frozen groups (bit s for slice s)
3      ``GROUP``      59:57 slice, 56 converged, 55:48 iterations used, 47:24 marked words over the pass,
                      23:0 outside hits over the pass, the sum of the trailers' counts
4      ``PASS_DONE``  59:52 pixel group g, 47:40 converged groups, 39:24 dropped hit beats, 23:8 dropped packets,
                      7:0 revision code
=====  =============  =====================================================================================

For an invalid pixel, centroid, spread and passed are 0. Iteration counts from 1
for the first flash of a pass. Counts saturate at their field's maximum.
``PIXEL`` records of one slice come in pixel order; the order between slices is
free. The ``GROUP`` records come in slice order, 0 to 7. In ``GROUP``, iterations used counts the flashes in which the group was not
frozen beforehand, and the sums cover every flash of the pass, also those
after the group froze. ``PASS_DONE``'s converged groups are a mask, bit s for
slice s. Revision B counts a marked word once in the marked-word count.

The revision code of ``PASS_DONE`` tells the steppings apart. Its values are
listed below.

=====  =============================================================
Code   Stepping
=====  =============================================================
8'h00  revision A, or revision B as released in 1.0
8'h01  revision C, which is revision B with this code
=====  =============================================================

7. Slice ports
==============

Every slice input is captured by a flop next to its pin, and every output
comes straight from a flop. The slice's ports are listed below.

=============  ===  =====  ===============================================================
Port           Dir  Width  Function
=============  ===  =====  ===============================================================
``clk_cal``    in   1      clock
``rst_cal_n``  in   1      synchronous reset, active low, from the top's synchronizer
``hit_valid``  in   2      lane has a hit (bit 0 for ``hit_word[23:0]``, bit 1 for ``[47:24]``)
``hit_word``   in   48     two hit words
``hit_mark``   in   1      end-of-flash mark; the beat has no hits
``hit_ready``  out  1      room for the beats in flight (section 7.1)
``cfg_valid``  in   1      register or command write
``cfg_addr``   in   12     write address (section 8)
``cfg_wdata``  in   32     write data
``mom_valid``  out  1      record word
``mom_ready``  in   1      receiver has room (section 7.1)
``mom_data``   out  32     record word (section 9)
``mom_last``   out  1      last word of a record group
``tbl_valid``  out  1      table word
``tbl_ready``  in   1      receiver has room
``tbl_data``   out  32     table word (section 9)
``tbl_last``   out  1      last table word
``scan_en``    in   1      scan shift enable
``scan_in``    in   8      scan chain inputs
``scan_out``   out  8      scan chain outputs
=============  ===  =====  ===============================================================

7.1 Ready latency
-----------------

The streams between the levels have no same-cycle handshake, because both
ends register their pins. Each word offered is taken.

``mom_`` and ``tbl_``: the slice may assert valid at its pins in cycle t only
when ready was high at its pins in cycle t - 2. The top keeps room for every
word that can arrive after it lowers ready, including the words in its own
register stages.

``hit_``: a beat is one with ``hit_valid`` not 0 or ``hit_mark`` set. The slice
raises ``hit_ready`` only when its FIFO has room for 16 beats beyond those
already at its pins. The top sends a beat in cycle t only when ``hit_ready`` of
that slice was high in cycle t - L, where L, at most 16, is the top's round trip
from the ``hit_ready`` pin through ``ev_ready`` to the hit pins. ``cfg_`` has no
ready; the top paces commands by their acknowledgements.

``hit_`` and ``cfg_`` have the same number of register stages from the top's
decoder to each slice, so a write issued before a beat reaches the slice before
that beat.

8. Slice registers and commands
===============================

Writes on ``cfg_`` are taken at every cycle. Register fields are in the low bits
of ``cfg_wdata``; unused bits are ignored. The slice's registers have no defined
value after reset, so the top writes ``M0_MIN``, ``N_MIN``, ``GAIN_SHIFT``,
``LAST_PIXEL``, ``PASS_BASE`` and ``FROZEN`` in SETUP, ahead of ``CLEAR`` and
``INIT``. A slice holds ``hit_ready`` low while it is in reset. The address map
is listed below.

====================  =====  ==============================================================
Address               Bits   Meaning
====================  =====  ==============================================================
12'h000               4      command (table below)
12'h001               7      ``PASS_BASE``
12'h002               16     ``M0_MIN``
12'h003               16     ``N_MIN``
12'h004               3      ``GAIN_SHIFT``
12'h005               1      ``FROZEN``
12'h006               7      ``LAST_PIXEL``
12'h100 + p           15     set offset of pixel p
12'h180 + p           15     add the signed delta in ``cfg_wdata[14:0]`` to offset p (modulo 2^15)
12'h200 + 8p + w      32     width row p, word w; the row is written when word 7 arrives
====================  =====  ==============================================================

The commands are listed below. A command is taken only in the slice's IDLE
state; one that arrives in another state is ignored. Width row writes are taken
only in IDLE. Register and offset writes are taken in every state.

====  ===============  ===========================================================================
Code  Name             Action
====  ===============  ===========================================================================
1     ``CLEAR``        zero the six banks; acknowledged by one ``mom_`` word when done
2     ``INIT``         set every offset to ``cfg_wdata[30:16]`` and every width to 128; acknowledged
3     ``ARM``          enter COUNT: hits are counted until the end-of-flash mark
4     ``READBACK``     send the offsets and width rows on ``tbl_``
====  ===============  ===========================================================================

The slice's states are IDLE, CLEAR, INIT, COUNT, DRAIN (from the mark until
every bank queue and pipeline is empty), SWEEP and READBACK. Hits are dropped
outside COUNT. The mark is ignored outside COUNT. The slice is back in IDLE, and
takes the next command, by the cycle in which its acknowledgement, its trailer
or its last ``tbl_`` word is at its pins.

9. Slice records
================

After the sweep the slice sends P moment records of four words, in pixel order,
and one trailer word with ``mom_last`` set.

====  =====================================================================================
Word  Fields
====  =====================================================================================
0     31 ``m0_ok``, 30 ``n_ok``, 29:24 peak, 23:0 M0
1     31:30 M2[33:32], 27:0 M1
2     31:0 M2[31:0]
3     31:21 worst, 20:0 N
T     31:8 marked words counted in this flash, 7:0 outside hits in this flash (saturating)
====  =====================================================================================

Each bank counts marked words up to 65,535 in one flash and then saturates, so
the trailer's marked count is exact while no bank receives more.

An acknowledgement is one word with ``mom_last`` set: bits 3:0 hold the
command code, the rest 0.

``READBACK`` sends P times nine words on ``tbl_``: for each pixel the offset
(bits 14:0) and then width words 0 to 7 of its row, the last with ``tbl_last``
set.

10. Ordering where requests meet
================================

The outcomes where two requests meet on one address or resource are listed
below.

=============================================  ===========================================================
Case                                           Outcome
=============================================  ===========================================================
both lanes hit one word in one cycle           both count
both lanes hit one bin in one cycle            the bin grows by two
a hit to a word whose write is in flight       counts; the next read sees the write (no stall)
back-to-back hits to one bin                   each counts, with no stall
a packet amid hit beats                        hits before and after it count; its writes follow every earlier hit
the mark behind queued increments              every hit before the mark counts in this flash
hits after ``END_OF_FLASH``                    dropped until ``READY``
``READBACK`` or a command during a sweep       ignored by the slice; the top never issues one then
an offset write during COUNT                   order free: hits in flight may use either value
a register write amid a pass                   takes effect at its next use
a register write in PROCESS                    used by this flash's sweep and convergence or by the next flash's (order free)
=============================================  ===========================================================

11. Resets
==========

Each reset port goes through its own synchronizer of two plain flops on its
domain's clock. Both edges are synchronized, so no flop sees a reset that is
asynchronous to its clock. While ``test_mode`` is 1 the synchronized reset is
held inactive, so the reset ports have no effect in test.

Either clock may stop while the other runs; no signal crosses between them.
A reset of one domain alone leaves the other running. ``rst_rd_n`` alone stops
the through bus and drops the words in it, and ``clk_cal`` logic goes on.
``rst_cal_n`` alone returns every slice and the top to IDLE and drops the words
in flight, and the through bus goes on. The calibration state is lost, and
``res_`` does not report the reset, so the controller starts again with
``PASS_START`` after every ``rst_cal_n``.

Let edge A be the first edge of the domain's clock that samples the reset port
low, and edge R the first that samples it high again. The synchronizer's output
changes after edge A + 1 and after edge R + 1. Port valid and ready flops take
it directly. Every other register takes it through one or more pipeline stages,
so it enters reset after its ports have closed and leaves reset before they
open.

==========================================================  =========================================
Event                                                       Edge
==========================================================  =========================================
last transfer on ``ev_``, ``wb_`` or ``res_``               A + 2 at the latest
``ev_ready``, ``wb_valid``, ``res_valid`` low               after edge A + 2, until after edge R + 2
``rd_out_valid`` low                                        after edge A + 4 at the latest
first ``rd_in_`` word carried                               the one sampled at edge R + 2
first transfer on ``ev_`` after reset                       edge R + 3 or later, when ``ev_ready`` is high
==========================================================  =========================================

A word offered on ``rd_in_`` at an edge before R + 2 is dropped. A transfer at
edge A + 1 or A + 2 is taken and then dropped by the reset. The minimum reset
length is 4 cycles of the domain's clock (edges A to A + 3 sample the port
low), which lets the reset reach every register stage and every slice for at
least two edges.
