.. ------------------------------------------------------------------------------
.. specification.rst      Design specification, floorplan and clocking
.. ------------------------------------------------------------------------------

====================================
Digby-TCAL Design Specification
====================================

1. Design
=========

Digby-TCAL calibrates the time-to-digital converters of a stacked SPAD lidar
sensor. During factory and in-field calibration the sensor fires a flood flash
at an internal reference target. The calibrator histograms the returns of each
pixel, finds each pixel's skew (its window offset) and measures the bin widths
of the fine TDC from the code density of ambient hits. It repeats the flash
until every pixel group has converged, then writes offsets and width
corrections to the front end's correction RAM.

The block is built in the ASAP7 kit at 1.125 GHz and has two levels, listed
below.

=========  ==============  ======  ==========================================  ===========
Level      Module          Copies  SRAMs                                       Layers
=========  ==============  ======  ==========================================  ===========
slice      ``tcal_slice``  8       6 x fakeram_256x64, 1 x fakeram7_64x256     M1 to M6
top        ``tcal_top``    1       none of its own                             M1 to M7
=========  ==============  ======  ==========================================  ===========

The east four slices are the same layout as the west four, placed mirrored.
The top supplies the slices over M8 and M9 straps.

The requirements estimated about 25,000 cells for a slice and 15,000 for the
top's own logic. The measured counts are listed below, each with the run that
made it. The top's counts are its own cells, without the slices.

====================  ==========  ========  ==================================================
Level                 Stage       Cells     Run
====================  ==========  ========  ==================================================
slice                 synthesis   28,688    Release 1.3 run record, section 4 (the
                                            mended RTL, commit f8f4aa0)
slice                 placed      34,540    Release 1.3 run record, section 4
top                   synthesis   13,472    Release 1.3 run record, section 4 (13,480
                                            with the eight slice instances)
top                   placed      21,149    Release 1.4 run record, section 4 (21,157
                                            with the eight slice instances)
eight slices and top  synthesis   242,976   8 x 28,688 + 13,472, from the same run
====================  ==========  ========  ==================================================

The slice is some 15% over its estimate at synthesis and 38% after placement.
The top is 10% under its estimate at synthesis and 41% over after placement.
The design is neither padded nor cut to meet an estimate.

The ports, packets, registers, records, ordering rules and reset timing are
given in the Interface Specification. The slice's unit boundaries are given in
the Slice Unit Boundaries document, and the bank pipeline in the Bank Pipeline
document.

2. Pixel group size
===================

The parameter ``PIXELS`` (P) sets how many pixels a slice calibrates in one
pass, and is 64. The requirements allow 48 to 96 after trial synthesis. A bank
holds 4P words and the width table P rows, so P = 48 and P = 64 keep seven
SRAMs per slice and 56 in all, with the same address widths. P = 80 and P = 96
would need two macros for each bank and are not implemented.

A column group has 128 pixels and a pass calibrates P of them, so a column
group takes ceil(128 / P) passes. The slice was synthesized at both sizes that
fit the SRAMs, with the results below (Pixel Group run record).

=======================  ==========  ==========
Figure                   P = 48      P = 64
=======================  ==========  ==========
cells per slice          27,862      28,650
cell area per slice      4,270 um2   4,420 um2
SRAMs per slice          7           7
passes per column group  3           2
=======================  ==========  ==========

P = 48 comes nearer the requirements' estimate of a slice (section 1), but by
only 788 cells (2.8%), all of them in the window's offsets and selects, and it
is still 11% over. The SRAMs, more than half of the slice's area, stay the
same, and a quarter of their words would lie unused. The cost is a third pass
per column group, whose 48 places hold only pixels 96 to 127. At the default
``ITER_LIMIT`` of 16 a calibration then runs at most 48 flashes instead of 32,
so it takes up to half as long again. P therefore stays at 64.

3. Data flow
============

3.1 Slice
---------

Hit beats enter the slice's FIFO through pin registers. The window unit
subtracts the pixel's offset from the TDC code and classifies the hit as a
return (fine histogram, bin = code - offset) or ambient (code-density
histogram of the fine code). The steering unit routes each increment to one of
six bank queues and merges increments to the same word. Each bank runs a
read-modify-write pipeline on its single-port SRAM, with forwarding, so a hit
to the word just updated counts at once.

The end-of-flash mark follows the hits through the FIFO and window and enters
every bank queue as a barrier. When every bank has drained up to its barrier,
the control unit runs the sweep pixel by pixel. The sweep unit reads and clears
the pixel's 64 fine bins and forms M0, M1, M2 and the peak. The code-density
unit reads and clears the pixel's 32 code counts, measures each code's width
against the width table, and updates the table row. The control unit sends a
four-word moment record for each pixel and a trailer on ``mom_``.

3.2 Top
-------

The top's units sit in the spine between the two columns of slices, in the
order of the data flow from south to north.

==================  ========  ==================================================================
Unit                Place     Function
==================  ========  ==================================================================
``top_reset``       south     reset synchronizers and the reset pipeline to the slices
``top_ev_in``       south     event link registers, packet decoder, ``ev_ready``
``top_cfg``         south     registers and the ``cfg_`` bus to the slices
``top_wb``          south     table read-back to ``wb_``
``top_hit_dist``    spine     hit lanes up the spine, one register stage per slice row
``top_gather``      middle    round-robin gather of ``mom_`` and ``tbl_``
``top_divide``      middle    centroid and mean square by iterative division
``top_converge``    middle    residual tests, offset updates, freeze, pass sequencer
``top_res``         north     result records to the sensor controller
``top_through``     spine     three ``clk_rd`` register stages of the through bus
==================  ========  ==================================================================

4. Clocks and resets
====================

The clocks are listed below with their targets.

===========  ==============  ===========  =============  ==================================
Clock        Period (func)   Shift        Uncertainty    Domain
===========  ==============  ===========  =============  ==================================
``clk_cal``  888.8 ps        10 ns        27 ps setup,   every register but the through bus
                                          8 ps hold
``clk_rd``   1000 ps         10 ns        30 ps setup,   the three through-bus stages only
                                          8 ps hold
===========  ==============  ===========  =============  ==================================

No signal crosses between the two clocks. ``clk_cal`` enters at the south edge
under the spine and runs up a trunk in the spine to the eight slice clock pins,
at the middle of each slice's spine edge, and to the spine's register groups.
Each slice has its own balanced tree. The top's tree is built to the slice's
insertion delay, taken from the slice's timing view, so that registers on both
sides of a slice boundary see the same edge within 15 ps; the buffers in front
of each slice's clock pin are chosen again on the detailed routes from flat
timing of both levels (Floorplan document, section 2.7). ``clk_rd`` enters at
the south edge and is balanced over the three through-bus stages.

Every flop has a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous one. Each reset port is synchronized on both edges by two plain
flops in ``tcal_sync``, and held inactive while ``test_mode`` is 1. The raw
port reaches only the first flop, because a bypass mux past the flops let
synthesis join the raw reset to the synchronized one in a single gate. Port
valid and ready flops
take the synchronized reset directly; every other register takes it through one
or more pipeline registers, and the slices take it through a pipeline along the
spine. The reset is ORed into every clock gate's enable. The minimum reset
length and the edge-by-edge port behaviour are given in the Interface
Specification, section 11.

5. Test
=======

Every flop is a scan flop except the two synchronizer flops of each reset.
A slice has 8 chains. The top has 10 scan inputs: chains 0 to 7 run through
chain i of every slice and the top's own ``clk_cal`` flops, and chains 8 and 9
hold the ``clk_rd`` flops of the through bus. Scan flops are placed by swapping
after the floorplan, and chains are stitched by location after the first
global placement. In ``shift`` mode ``scan_en`` and ``test_mode`` are 1, and
clock gates are forced open through their test enable.

6. Timing budgets
=================

At SS, 0.63 V and 100 C, with 5% OCV, the ``clk_cal`` period leaves 862 ps
after the setup uncertainty. The SRAM's clock-to-output is 218 ps in its
typical-only view, or 240 ps with the 10% derate applied to such views. A path
from an SRAM output therefore carries at most a lane select, a 16-bit add and a
forwarding mux before a register. The P:1 offset selects are pipelined over
two stages, the sweep's products and the code-density multiply over two or
three, and the divisions are iterative.

The through bus has 470 ps from its input pin to the first stage, a full cycle
for each of the two spine segments, and 520 ps from the last stage to its
output pin, so a word crosses in exactly three ``clk_rd`` cycles.

Inside the slice every input is captured by a flop next to its pin and every
output comes straight from a flop, so each path between the levels is a single
wire between registers. The split of those paths between the levels is derived
in the Port Budgets document.

Hold is closed at FF with 8 ps uncertainty. The SRAM inputs need about 50 ps of
hold and room for buffers at their pins. The detailed routes move the top's
through-bus input paths at FF by up to 11.5 ps against the global routes'
estimate, so the top's flow ends with a hold ECO on its detailed routes, which
puts one buffer before each register still under 10 ps of hold at FF in the
flow's extraction (RTL Mends run record). SLVT cells are limited to 35% of each
level's cells, and LVT is the default.

7. Floorplan
============

7.1 Slice
---------

The slice is a rectangle of about 2:1, sized for 46% utilization counting
macros and standard cells. All pins are on the spine-facing edge (east for the
west copy) on M4 and M6, in interface groups, with the clock pin in the middle.
From the spine westward the slice holds the hit path, offsets and steering,
then the fine banks F0 to F3 in two columns, the code-density banks with the
code-density unit, and the width table at the far edge. Macros stand in columns
of two, flush with the north and south core edges, with their pin edges facing
the logic that uses them. The channel in front of a column's pins holds that
column's two bank pipelines, so no more than two 64-bit read-modify-write paths
share one place. A band about 15 um deep is kept free of other logic in front
of the width table's write-data pins for hold buffers. The derived sizes are in
the Floorplan document.

7.2 Top
-------

The top holds two columns of four slices beside a central spine. The spine's
width is sized from the track demand at global route, because the spine is
wire-bound before any logic lands there. Channels between slices and at the
die edges are at most 12 um. The south edge carries ``rd_in_`` in the middle
on M7, ``ev_`` on both sides on M5 and M7, ``wb_``, clocks, resets and scan. The
north edge carries ``rd_out_`` in the middle and ``res_`` beside it. The through
bus runs on M7 in the middle of the spine. The hit lanes and the slice buses
run on M3 and M5 and turn into the slices on M4 and M6. The top routes over
slices on M7 only.

8. Power
========

The slice has M1 and M2 rails, M5 straps over the macros (whose supply pins are
M4 stripes) and M6 straps that are its supply pins. The top has M8 and M9
straps, joined down through M7 to the slices' M6 straps and to the spine's own
grid. The 2% static drop is shared out as 0.5% within a slice and 1.5% from
the top's feed to the slice pins. IR analysis adds 3 mW for each 256x64 SRAM
and 5 mW for each 64x256.

9. Revision B
=============

Revision B adds two functional changes to revision A, whose RTL is frozen and
signed off. Both are made in revision A's routed layouts and ship beside the
base. They are listed below.

==========  =======  ========================================================================
Change      Level    Function
==========  =======  ========================================================================
ECO 1       slice    a hit word with the merge mark set counts as two hits, on the forwarded path too
ECO 2       top      a group converges after two passing iterations in a row, not one
==========  =======  ========================================================================

Macros, pins, the clock tree and the layers stay frozen. Each change may add
or move at most 1% of its level's placed instances at the last sign-off of
revision A (the Third Sign-off run, filler and tap cells aside). A
spare gate put to use is reconnected, not added. The instances that a change
touches are reported per level as added, removed, reconnected and moved. New
flops join existing clock leaves and scan chains. The limits and the spare
gates of each level are listed below. A spare cluster holds 12 gates and a tie
cell (Floorplan, sections 1.7 and 2.6).

=====  =========  ==========  ===========  =====  =====================================
Level  Instances  Limit (1%)  Spare cells  Gates  Placed among
=====  =========  ==========  ===========  =====  =====================================
slice  34,775     347         169          156    the banks' logic, 13 clusters
top    20,692     206         104          96     the convergence unit, 8 clusters
=====  =========  ==========  ===========  =====  =====================================

9.1 ECO 1, merged hits
----------------------

The front end's next stepping merges two hits of one pixel with the same code
into one hit word and sets the word's merge mark (bit 23). Revision B counts
such a word as the two hits that it stands for. A word is counted when it
arrives in a hit lane in COUNT, before the end-of-flash mark, and its pixel
lies in the pass group. The rules below hold for every counted word, where
mark is its bit 23.

====  ==========================================================================
Rule  Statement
====  ==========================================================================
1a    the word's fine bin (return hit) or code-density count (ambient hit)
      grows by 1 + mark
1b    a count saturates at 65,535 and never wraps, whatever the merging,
      forwarding or order of its increments
1c    the bank's marked-word count grows by one for a marked word, as in
      revision A
1d    a word that is not counted (outside hit, hit outside COUNT or after the
      end-of-flash mark, any lane of a packet) changes no count and no
      marked-word count, and an outside hit counts once as an outside hit
      whatever its mark
1e    bit 22 is ignored
====  ==========================================================================

At the end of a flash each count is therefore min(65,535, u + 2m), where u and
m are the unmarked and marked words counted for it. M0, M1, M2, the peak, N,
the measured widths and the ``m0_ok`` and ``n_ok`` tests are formed from these
counts, so ``M0_MIN`` and ``N_MIN`` are compared with hits, not words.

Revision A already captures bit 23 at the pin register and carries the marked
words of each lane with every queue entry (``marks``, beside ``hits``, each up
to 7). ECO 1 adds them to the hits in each of the six banks (Bank Pipeline,
section 2.5). The sum is formed from stage 1's registers and clocked into
stage 2, so the lane adder still starts from flops. Bits 2:0 of each lane's
sum take the ``stage2_hits`` flops, which keep their name although they now
hold the increment, and bit 3 takes one new flop per lane. The signals that
change are listed below, for lane j.

====================  ====  ===========================  ==================================================
Signal                Bits  Revision A                   Revision B
====================  ====  ===========================  ==================================================
``stage2_hits[j]``    3     ``stage1_hits[j]``           bits 2:0 of ``stage1_hits[j] + stage1_marks[j]``
``stage2_carry[j]``   1     none                         bit 3 of the same sum (new register)
``increment[j]``      4     ``stage2_hits[j]``, 0 to 7   ``{stage2_carry[j], stage2_hits[j]}``, 0 to 14
====================  ====  ===========================  ==================================================

The lane sum stays 17 bits wide, and 65,535 + 14 cannot carry out of it, so
the saturation logic is kept. The steer, the queue fields and their merge
limit, the room check, the forwarding flag and multiplexer, the access
register and ``marked_count`` keep revision A's logic. ``stage2_carry`` is
loaded with the other stage registers behind the stage clock gate, so the
bank keeps its latency, and ``stage2_hits`` has no reader but the lane adder.
A forwarded entry takes the access register's write, which already holds the
earlier entry's increment, so a marked word forwarded back to back counts
twice with no change to that path. The queues still carry words, so the bank
rates of the Bank Pipeline document, section 2.1, hold. Note that a testbench
probe of ``stage2_hits`` reads the low bits of the increment in revision B.

The increment adder lies between stage 1's and stage 2's registers, three gate
levels in a cycle of 888.8 ps, and no part of it is on the path from stage 2
to the access register. A first netlist patch formed the increment from stage
2's registers in front of each lane adder, about five gate levels in series
with it. Its layout missed setup at SS by 80 ps (TNS -4,964 ps), on the path
from ``stage2_marks[3]`` of F1 through the increment adder, bit 3 of the lane
adder and its carry chain to ``access_wdata[21]``, an endpoint with 132 ps of
slack at revision A's sign-off (Design Review, section 3, finding B6).

On the path from the macro, bit 3 of the lane adder becomes a full adder, and
the carry into bit 4 becomes the majority of old bit 3, increment bit 3 and
the carry into bit 3. The signed-off adders do not take every higher carry from
that one net. In 11 of the 24 lanes, listed below, a gate forms the carry into
bit 5 or 6 straight from old bit 3 and the carry into bit 3, and it must take
the new carry into bit 4 instead. Three of these lanes hold no net for the
carry into bit 4, and their bit 4 sum is rebuilt too. A lane patched at bit 3
alone writes 16 for a count of 24 and an increment of 8.

=====  ===================================================
Bank   Lanes whose gates use bit 3 past it
=====  ===================================================
F1     0, 1 and 3 (no carry into bit 4 in lanes 0 and 1)
F2     0 and 3
F3     0 to 3 (no carry into bit 4 in lane 1)
C1     0 and 3
=====  ===================================================

The new majority gate replaces a NAND2 or NOR2 of about 16 ps on the macro
path of every lane and adds about 15 to 40 ps there, and in the 11 lanes the
gates past bit 3 wait for it as well. The lanes' access-register endpoints had
86 to 149 ps of slack at sign-off. In the eight lanes under 100 ps (F0 lanes
0 to 2, F1 lane 3, F2 lane 2, C0 lanes 0 and 1, C1 lane 2) the carry into
bit 4 is built from a new LVT gate rather than an RVT spare. The gate also
lies in the carry chain of the paths from ``stage2_hits`` and from the access
register. Revision B's slice layout has +20.5 ps at SS in its own stage and
+33.3 ps at sign-off (ECO Count and Revision B Sign-off run records).

Each of the 24 lanes (4 lanes in each of 6 banks) gains a 3-bit adder of
``stage1_hits`` and ``stage1_marks`` (OR2, two XOR2, XNOR2, MAJx2 and a full
adder), a scan flop for bit 3, and the full adder at bit 3 of the lane adder
(an XOR2 or XNOR2 for each polarity read, and a MAJx2 for the carry into
bit 4). The netlist patch adds 257 cells, 24 flops and 233 gates (22 of them
inverters), about 11 a lane. It removes 98, the 72 inverters that fed
``stage2_hits`` from stage 1 and 26 gates that formed the old carry into bit 4
or drove nothing afterwards. It reconnects 220 pins on 181 instances, the D
pins of the 72 ``stage2_hits`` flops, 24 scan inputs and 124 pins of the lane
adders (ECO 1 Netlist Patch run record). That is 257 added instances against
the limit of 347, placed in free sites of the banks' channels without moving
other cells, and 536 touched. The patch uses no spare gate. The banks' 13 clusters hold one XOR2, one XNOR2 and
one MAJx2 each and no full adder or flop, so spares could take at most 39 of
the gates. A copy of each new lane adder with its saturation would take about
50 cells a lane, over 1,100 in all, so the netlist patch keeps the existing
lane adders and feeds them the registered increment.

Each new flop takes the clock net and scan enable of one of its lane's
``stage2_hits`` flops, a leaf behind the bank's stage clock gate: of the
lane's three flops, the one whose leaf has the fewest sinks. Its place in the
scan chains is chosen so that the chains stay balanced: each new flop goes
after a register of its bank near its lane, by a least-cost assignment of the
new scan wiring (ECO Count run record, section 5), and the chains of 953 or
954 flops grow to 956 or 957. Every scan flop inverts in shift, so a chain that
grows by an odd count inverts where revision A's did not. The slice of
revision B therefore has its own chain
lengths and scan patterns, as the top has under ECO 2, whose 9 flops are
placed the same way among the top's clk_cal chains (521 or 522 top flops
each).

9.2 ECO 2, two passing iterations
---------------------------------

An iteration passes for a group when the group tested at least ``MIN_TESTED``
pixels (1 when it is 0) and every tested pixel passed (Interface
Specification, section 4.3). Each group has a pass flag, and the rules below
decide its freeze.

====  ==========================================================================
Rule  Statement
====  ==========================================================================
2a    after each flash in which a group was not frozen beforehand, the group
      freezes when its iteration passes and its flag is set, and otherwise
      the flag takes the iteration's result
2b    a failing iteration, also one with fewer than ``MIN_TESTED`` pixels
      tested, clears the flag
2c    ``PASS_START`` and ``rst_cal_n`` clear every flag, so a passing
      iteration never counts toward another pass
2d    a frozen group stays frozen until the next ``PASS_START`` or
      ``rst_cal_n``, whatever later flashes measure
2e    the pass ends when every group is frozen or after ``ITER_LIMIT``
      flashes, as in revision A
====  ==========================================================================

A group freezes at flash 2 at the earliest. A group that passes in flash
``ITER_LIMIT`` without a passing flash just before it is reported as not
converged, because the second passing iteration that the rule asks for was
never measured. With ``ITER_LIMIT`` at 0 or 1 no group converges, because a
pass then holds a single iteration. In the first passing iteration no offset
of a passing pixel moves, because a pixel passes only with abs(residual) <=
``THRESH_C``, and the slice still updates the group's width rows, as in every
flash of a group that is not frozen.

The changes in ``top_converge`` are listed below.

===================  =====  ======================================================================
Signal               Bits   Revision B
===================  =====  ======================================================================
``passed_before``    8      new register, one flag per group, cleared by reset and
                            ``PASS_START``, loaded with ``group_pass`` of the staged group when
                            its trailer is decided
``passed_staged``    1      new register, the staged group's flag, read from ``passed_before``
                            in ``P_SUM``, a cycle ahead of the decision
``group_freeze``     1      ``group_pass`` and ``passed_staged`` (``group_pass`` alone in
                            revision A)
===================  =====  ======================================================================

The staged group's flag is read a cycle ahead because the 8-way select in
front of the decision missed setup by 209 ps at SS in the first layout (ECO
Count run record). The freeze write to the slice, the iteration count kept
at the freeze and the step to the freeze state follow ``group_freeze`` as
before. The netlist patch of this change adds 36 cells (9 scan flops and 27
gates), removes none and moves one load of one net, against the limit of 206
added or moved cells (ECO Count run record). Each new flop takes the
clock leaf of a register of the same unit whose leaf has fewer than 24 sinks,
and a place in the clk_cal chains chosen for their balance, as in ECO 1: the
top's own part of chains 0 to 6 grows to 522 flops and of chain 7 to 521.
Every scan flop inverts in shift, so a chain that gains an odd number of flops
inverts its output as well, and revision A's scan patterns fail on it.
Revision B therefore has its own chain lengths and scan patterns, recorded by
a scan shift run on the patched top.

9.3 Ports, records and calibration time
---------------------------------------

No port, packet, register, address or record layout changes, and the revision
cannot be read from the block (revision C, section 10, can be read). The outputs that change in meaning are listed
below.

================================  ==================================================================
Output                            Revision B
================================  ==================================================================
M0, M1, M2, N and peak            a marked word counts as two hits (rules 1a and 1b)
trailer, marked words (31:8)      marked words counted in the flash, each once, as in revision A
``GROUP``, marked words (47:24)   the trailers' sum over every flash of the pass, also those after the
                                  group froze, saturating at 16,777,215
``GROUP``, converged              the group froze under rules 2a to 2d
``GROUP``, iterations used        the flash in which the group froze, else the pass's flash count
``READY`` and ``PASS_DONE``       frozen and converged masks follow rules 2a to 2d
================================  ==================================================================

The marked-word counts stay counts of words, so that the controller can tell
how many merged words a flash held (the hits then number the words plus the
marked words). Each bank's marked-word count still saturates at 65,535 in one
flash.

ECO 1 adds no pipeline stage; the sweep's length still follows the counts.
Under ECO 2 a group whose iterations pass from flash k on freezes at flash
k + 1 instead of k, so a pass that converges takes at least one flash more
than in revision A, with its processing and ``READY``, and at least two
flashes. A pass that runs to
``ITER_LIMIT`` takes as long as before.

Because the revision cannot be read, the system must tell the controller which
revision it drives, and the controller must follow the rules below.

====  ==========================================================================
Rule  Statement
====  ==========================================================================
3a    the front end's merge mode is enabled only with revision B, because
      revision A counts a merged word once and measures its code too narrow
3b    ``ITER_LIMIT`` is 2 or more, because a pass of one flash never converges
3c    ``ITER_LIMIT`` is set one above revision A's value to give each group as
      many flashes to converge in, which makes the longest pass at the default
      settings 17 flashes instead of 16
====  ==========================================================================

In the model's calibration of two groups, with half of the pairs of same-code
hits merged, revision A converges no group in 16 flashes, because one merged
pair moves a measured width by 13/128 LSB at 10 ambient hits a code, and
revision B converges every group in 7 flashes.

9.4 Cases
---------

The cases below must be checked by the testbenches of revision B, each with
the rule that decides it. In their stimulus a marked word replaces two hits of
one pixel with the same code. A mark put on a single hit adds a hit that never
happened, and with 5% of the words marked so, the model's calibration of two
groups converges no group of revision B in 16 flashes a pass.

====================================================  ========  ==================================================
Case                                                  Rule      Expected result
====================================================  ========  ==================================================
two marked words to one bin, issued back to back      1a, 1b    the second is forwarded, and the bin grows by 4
                                                                (by 3 with one of them marked) and the marked-word
                                                                count by 2
both lanes of a beat on one bin, one marked           1a        the bin grows by 3, the marked-word count by 1
both lanes of a beat on one bin, both marked          1a        the bin grows by 4, the marked-word count by 2
both lanes on one word, two bins, both marked         1a        each bin grows by 2, in one queue entry
marked hit to a bin at 65,534                         1b        the bin reads 65,535
marked hit to a bin at 65,535                         1b, 1c    the bin stays 65,535, the marked-word count grows
                                                                by 1
both lanes marked on a bin at 65,533                  1b        the bin reads 65,535
four marked hits merged in one entry on a bin at 24   1a        the bin reads 32, in each of the 24 lanes of the
                                                                patched netlist
marked ambient hit                                    1a        the code-density count of its fine code and N grow
                                                                by 2, and no fine bin changes
marked hit of a pixel outside the group               1d        the outside count grows by 1, and no count and no
                                                                marked-word count changes
configuration beat amid hit beats in COUNT            1d        no lane of it counts as a hit or a marked word,
                                                                whatever bit 23 of its lanes (lane 0 is
                                                                ``24'hFFFFFF``), and the hits before and after it
                                                                count
marked words of a flash and of a pass                 1c        trailer bits 31:8 give the marked words counted in
                                                                the flash, and ``GROUP`` bits 47:24 their sum over
                                                                every flash of the pass
a pass, then fewer than ``MIN_TESTED`` pixels tested  2a, 2b    no freeze, the flag is cleared, and the group
                                                                freezes two flashes after the failed one at the
                                                                earliest
a group first passes in flash ``ITER_LIMIT``          2a, 2e    not converged, with ``GROUP`` converged at 0,
                                                                iterations used at ``ITER_LIMIT`` and its
                                                                ``PASS_DONE`` bit at 0
``ITER_LIMIT`` of 1 (or 0)                            2a, 2e    no group converges
a passing last flash, then ``PASS_START``             2c        the new pass's first passing flash does not freeze
                                                                the group
a passing flash, then ``rst_cal_n``                   2c        every flag and frozen group is cleared with the
                                                                rest of the calibration state
a frozen group whose later flash would fail           2d        stays frozen, with no ``PIXEL`` records, offsets
                                                                and rows kept, loads ignored and its ``READY`` bit
                                                                at 1
====================================================  ========  ==================================================

9.5 Netlist patch
-----------------

Each change is a patch of the frozen RTL in ``eco/``, applied to a copy. The
copy is synthesized, and ``eco/netlist_patch.py`` finds what the routed
netlist of revision A must gain to compute the same: it pairs registers by
name, simulates both netlists over random states, replaces one shared net
where that mends every changed register, and otherwise copies the changed
cones from the new netlist, reusing every net that revision A already has. New
flops take the clock leaf and the scan chain place of a register of the same
unit. The patched netlist must then be proved equal to revision B's RTL,
placed and routed on revision A's database, timed, and signed off with its
touched instances counted against the limits above. The layout ECO repairs
the new cells and their nets alone, with one exception: hold buffers of
revision A that lie on a path still late at SS after that repair are removed,
and their nets repaired again, because they were put in on the global routes
for hold misses that the routed base no longer has (RTL Mends run record).

10. Revision C
==============

Revision C makes the stepping readable. It is revision B's top with new
metal and vias alone, made before revision B goes to production, and its
slices are revision B's. The change is listed below.

==========  =======  ========================================================================
Change      Level    Function
==========  =======  ========================================================================
code        top      every ``PASS_DONE`` record carries the revision code 8'h01 in bits 7:0
==========  =======  ========================================================================

Revisions A and B send 8'h00 there. Nothing else changes, on any port or in
any mode. The controller reads the code from an empty pass after each reset
(Integration Notes, section 3.1), because no record leaves the block before
the first flash.

10.1 Logic
----------

A record's type stands in bits 63:60, and bit 62 is set in ``PASS_DONE``
(type 4) alone. The new bit 0 is the old bit 0 ORed with bit 62, which one
two-input gate makes. In revision B's routed top the record register's bit 0
(``u_res.u_pins.spare_data[0]`` and the output select in front of
``u_res.u_pins.out_data[0]``) is driven by one AO332 of ``u_res``, and the
nearest spare clusters of the convergence unit stand about 15 um from it. The
chosen cluster's OR2x2 takes over bit 0's two loads, with bit 62 taken from
the copy of that bit that passes nearest it. ``eco/revc_spares.py`` finds the
nets by the record register's names and chooses the spare (RTL Mends run
record).

10.2 Layout
-----------

The rules below hold for the change.

====  ==========================================================================
Rule  Statement
====  ==========================================================================
4a    only the top's spare gates and tie cells are reconnected: no cell is
      added, removed, moved or resized, and fill stays
4b    only the changed nets are routed, and every other net keeps its wiring
4c    base layers, pins, pin order, outline and clock tree stay as in
      revision B, with M8, V8 and M9 and every other layer that the new wires
      do not need
4d    the start is revision B's routed top as released in 1.0: the rebuilt
      databases of both levels must have the hashes of that release's hand-off
      manifest
4e    the new paths meet setup at SS, hold at FF and the slew limits with the
      top's uncertainty, on the spare gate's own drive
====  ==========================================================================

The stage (``make revc``) first checks rule 4d, then applies the pin edits to
revision B's database in a scratch session, turns every other routed net into
a special net with its shapes, so that the router holds it, and routes the
changed nets. Their routed entries are spliced into revision B's DEF, whose
other lines stay as they are, and the database is read from that DEF. If the
spares could not make the change, revision C would stay open with the gates
that it needs, and no base layer would change to make it fit.

11. 1.25 GHz grade
==================

The grade is revision C's function with ``clk_cal`` at 1.25 GHz, laid out
anew in revision C's outline, pins and pin order, so that the chip takes
either grade without a floorplan or netlist change. It is a second
implementation and not a stepping. Every record, table word and through-bus
word at the ports is revision C's, and ``PASS_DONE`` still carries the code
8'h01. The grade is told apart by its part number. Revisions A, B and C
are unchanged. The levels are ``tcal_slice_hs`` and ``tcal_top_hs``, built by
``make hs`` in ``build/hs``, and the grade's top holds eight grade slices.

11.1 Clocks
-----------

The clocks of the grade are listed below. Setup is judged at SS (0.63 V,
100 C) with 5% OCV and hold at FF, as in the base grade.

===========  ==============  ===========  =============
Clock        Period (func)   Shift        Uncertainty
===========  ==============  ===========  =============
``clk_cal``  800 ps          10 ns        27 ps setup,
                                          8 ps hold
``clk_rd``   1000 ps         10 ns        30 ps setup,
                                          8 ps hold
===========  ==============  ===========  =============

The external delays of the ports stay in ps, so each ``clk_cal`` port keeps
88.8 ps less inside the block. Reset, scan and test ports keep 40% of the
period, 320 ps. The split of the slice's port paths at 0.8 ns is given in the
Port Budgets document, section 4. Scan shift is the base grade's.

11.2 Logic budgets
------------------

A path between two registers has 800 ps less the 27 ps setup uncertainty, an
SDFHx1's setup of 27.5 ps and its clock-to-output of about 75 ps at a light
load. That leaves 670 ps of logic as the timer counts it at SS with the 5%
late derate, or about 639 ps of underated logic, with no clock skew. A path
from an SRAM's read data starts 240 ps after the clock (the 218 ps
typical-only view with its 10% derate) and has 506 ps. The budget of every
pipeline stage follows from these two figures. The worst paths of each unit
against them are listed in the Grade Budget run record.

The bank's read-modify-write loop keeps its latency (a hit to the bin just
updated counts in the next cycle). Its path from the SRAM's read data through
the forwarding mux and the lane adder to the write-data register is the
tightest use of the SRAM budget, and it closes for a clock-to-output of up to
about 323 ps in the typical-only view.

11.3 RTL
--------

Register stages may go only where the Interface Specification leaves the
latency free, and only where a stage's logic exceeds its budget. Revision C's
netlists, synthesized for 0.8888 ns, exceed it in the bank loop (702 ps), the
path from the bank SRAM (515 ps) and the top's convergence unit (681 ps).
Synthesized and repaired for 0.8 ns, the same RTL keeps every stage inside its
budget by 40 ps or more at placement. The grade's RTL is therefore revision
C's without change, and the grade adds no cycle. Record throughput, pass
latency and calibration time in cycles are revision C's, and the bench checks
them at 0.8 ns.

11.4 Cell flavours
------------------

SLVT cells are given by slack, within the 35% limit per level and planned at
15% or less, because leakage and hold buffers grow with them. They are kept
off the slices' port registers and the top's drivers of slice inputs unless
flat hold at FF has room there, because a faster boundary path eats the hold
margin between two trees. LVT is the default and RVT may fill in, as in the
base grade.

11.5 Footprint, clock tree and power
------------------------------------

The outline, pins and pin order equal revision B's slice and revision C's
top, and the sign-off's frozen check holds them. The slice's core width is
kept at 226.584 um, whatever the grade's cell area, and the top's outline
follows from it. Macros, unit regions, grid, channels and spare clusters are
placed as in revision A. The top's clock tree is built of BUFx8 and BUFx12
alone, so that its own registers and the slice branches keep about the same
ratio of FF to SS delay, and the slices' registers stay within about 12 ps
of the top's at both corners. Its hold repair on the global routes keeps
10 ps in hand, because the through bus's input paths read some 4 ps worse at
FF in the sign-off's extraction than in the flow's (Grade Closure run record,
section 3), and its flow ends with the hold ECO of every top (section 6).
Power at TT grows with the clock and has no bound.
The drop analysis adds 3.34 mW for each 256x64 SRAM and 5.56 mW for each
64x256, the base grade's 3 and 5 mW scaled from 1.125 to 1.25 GHz.
