.. ------------------------------------------------------------------------------
.. clock_balance.rst      Clock balance across the slice boundaries
.. ------------------------------------------------------------------------------

==================================
Clock Balance Run Record
==================================

1. Runs
=======

Flat timing (``make flat-timing``) judges every register pair across a
slice boundary: the capture register's clock latency less the launch
register's, each midway between early and late, must lie within 15 ps
(design review R9). The runs below laid out both levels again with the
flow's settings of the commit named, extracted them with
``signoff run ... --only parasitics`` into folders of their own, and ran the
flat sessions on those. The flat timing script now also writes every pair
with both latencies (``.pairs``), by which the registers were grouped below.

2. Diagnosis
============

After the new top grid and the spare gates (commit 804a146), with the
clock method of the first pass, the pairs spread from -43.2 to +30.8 ps at
SS. Grouped by unit, the latencies at SS were as follows (ps, all eight
slices).

================================  =======  =======  =======
Registers                         Least    Mean     Most
================================  =======  =======  =======
slice ``u_hit_in.pin_word``       434.9    441.2    447.6
slice ``u_ctrl.cfg_wdata_pin``    431.6    444.3    463.8
slice ``u_ctrl.u_record_out``     434.2    448.1    457.4
slice, all registers              453.5    459.5    465.0
top ``u_cfg``                     453.7    469.7    475.9
top ``u_hit_dist``                450.1    458.7    467.5
top ``u_gather`` (per slice)      458.7    461.7    467.1
top, all registers                         459.9
================================  =======  =======  =======

Two causes stood out. The slice's port registers stand near its clock pin
and were 11.5 ps ahead of the slice's mean, while the top balanced the
slices by their mean. And the top's estimate of a slice took the insertion
delay from the slice's view, measured with an ideal edge at the pin: the
BUFx2 that the top put in front of a slice gave the pin a 119 ps edge at SS,
which adds some 16 ps inside the slice.

3. Changes
==========

Each was tried on its own before the next.

==================================================  ===================  ===================
Change                                              Window at SS         Window at FF
==================================================  ===================  ===================
first pass method, new grid (804a146)               -43.2 to +30.8 ps    -25.3 to +22.5 ps
slice tree at a 15 ps bound, slices balanced by     -36.8 to +34.0 ps    -17.9 to +16.7 ps
their port registers against the top's facing
registers
insertion read at the pin's edge, buffers BUFx4     -22.4 to +18.1 ps    -21.2 to +14.0 ps
to BUFx8 (9dc8fb2)
==================================================  ===================  ===================

The middle row kept BUFx2 and BUFx3 among the buffers and took the ideal
edge. A skew bound of 15 ps for the top's tree built the same tree as 30 ps,
and 10 ps for the slice's the same as 15 ps, so both stay as listed in the
Floorplan document. The first pass's own figures (commit 31ae9fa) were
-24.9 to +23.9 ps at SS and -36.8 to +31.5 ps at FF.

The slice's setup slack at SS rose from +19.4 to +38.6 ps in its own flow
with the tighter tree, and the top's from +45.9 to +86.5 ps.

4. What is left
===============

The check still fails by up to 7.4 ps. The worst pairs are of two kinds:

.. code-block:: text

   FAULT: tcal_top-SS-func: skew -22.4 ps out u_slice_2, from
          u_slice_2/u_hit_in.g_entry[9].value[35]$_DFF_P_/CLK to
          u_slice_3/u_hit_in.pin_word[45]$_DFF_P_/CLK
   FAULT: tcal_top-FF-func: skew -21.2 ps into u_slice_5, from
          u_hit_dist.g_row[2].lanes_q[91]$_DFF_P_/CLK to
          u_slice_5/u_hit_in.pin_word[42]$_DFF_P_/CLK

The first is a scan link from the last flop of a chain in one slice to the
first of the next slice, which are not port registers of the data ports and
lie up to 13 ps apart inside the slice. The second is the spread of the
top's hit distribution registers, 339 to 357 ps at FF, against the slice's
port registers at 336 to 345 ps. Closing them would need the chains to
begin and end on port registers and a tree of the top's facing registers
balanced apart from the rest. Every setup and hold slack across the
boundaries is positive. The item stays in ``signoff/pending`` with these
figures.

5. Fourth attempt
=================

The fourth attempt went at the two causes above, and found a third on the
way. Its runs laid out both levels with the flow of the commits named and
judged them as before, from extractions in folders of their own.

A clean rebuild of the flow of commit ``9dc8fb2`` did not give back the
signed-off top. The top's synthesis reads the slice's timing views, but the
views were no prerequisite of it, so the signed-off top had been synthesized
against views of an earlier slice layout. Synthesized again against the final
views, the same flow gave a top whose slices sat 20 to 46 ps before its
registers at SS after routing, and a window of -57.2 to +58.3 ps at SS and
-36.8 to +38.3 ps at FF. The clock tree stage had chosen each slice's clock
buffers on estimated wires, and the routes then moved the slices by up to
45 ps against the top's registers, 25 ps more in one column than in the
other (the ``7_groute_blocks`` and ``9_final_blocks`` reports). The top's
synthesis now follows the slice's views wherever they exist.

The changes tried are listed below, each on the layouts that the one before
it gave.

==============================================================  ===================  ===================
Change                                                          Window at SS         Window at FF
==============================================================  ===================  ===================
clean rebuild of ``9dc8fb2``                                    -57.2 to +58.3 ps    -36.8 to +38.3 ps
chains reordered at placement, slice port registers and the     -40.4 to +33.4 ps    not judged
top's facing registers balanced after the trees
chains traded after the slice's tree, top as before             -43.1 to +43.4 ps    -21.6 to +21.2 ps
chains traded after the slice's tree, slice buffers chosen on   -13.2 to +15.9 ps    -17.3 to +16.4 ps
the global routes (``2646597``)
==============================================================  ===================  ===================

Reordering the chains at placement moved the slice's tree, which then spread
its port registers over 31 ps at SS, against 12 ps before, and the attempt to
balance them afterwards found few leaves to move. The chains are therefore
traded once the slice's tree is built. Each chain now begins and ends on a
pair of neighbouring port registers within 1 ps of the port registers' median
latency at SS and FF, each taking the place of the flop that held the end, so
that every chain keeps its 954 flops. A scan link from one slice to the next
is then timed between registers at the same latency in both slices, and no
such link is among the worst pairs any more.

The slices' clock buffers are chosen again after global routing, where the
latencies come within 5 ps of the routed ones. For each slice the span of its
port registers (the earliest and latest of its own insertion delay, from the
slice's timing views) is set against the span of the top registers that face
that slice, and the buffer at the slice's clock pin is resized, or one more is
put in front of it, wherever that narrows the widest difference at the worse
corner. Slices 0 and 1 took a slower buffer, slices 2 and 3 one more, 4 and 5
a slower one, and 6 and 7 kept theirs. Delaying the top's early facing leaves
found none early by 3 ps at both corners, and was left out.

The window is now within 17.3 ps. What is left is the span of the registers
themselves: the top registers that face slice 0 spread over 15 ps at FF and
its port registers over 8 ps, so no choice of the slice's buffers brings every
pair within 15 ps. Six pairs exceed it, by 0.9 to 2.3 ps, all between a
slice's port registers and the top's hit distribution registers or table
buffer. Every setup and hold slack across the boundaries is positive (worst
hold +0.5 ps at FF, on a clk_rd input port). This was the fourth attempt, and
the item stays in ``signoff/pending`` with these figures.
