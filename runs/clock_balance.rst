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

6. Trim on the detailed routes
==============================

Release 1.3 laid the tops out again from the mended RTL, and the whole run
of its commit ``1a9e373`` found the window wider than release 1.2 listed:
-15.4..+17.5 ps at SS and -17.1..+16.8 ps at FF in revision A, 15 slices and
directions over 15 ps, and -20.6..+25.8 ps at SS in the grade (Release 1.3
run record, section 3). The runs below read that run's flat timing and
layouts, and then laid out the tops with the flow of commit ``3cc452c``.

Cause. Shifting each slice's latency by one amount at both corners, and
judging every pair of the release run's flat timing after the shift, puts
every slice of revision A within 14.4 ps: slices 0 and 1 need no shift, and
slices 2 to 7 need 1.8 to 6.2 ps earlier. The global-route stage had left
them late, because it judges the slices on the global routes' estimate and
on the spans of the slice's port registers from its views. Its own estimate
of each slice's window was 17.6 to 21.2 ps, where the flat timing of the
routed layout gave 12.3 to 17.5 ps.

Extraction. The router's own extraction of the detailed routes put 67.8 pF
on the top's nets, where the sign-off's, OpenROAD's with the kit's via
resistance, puts 64.1 pF; flat timing on the router's extraction moved the
slices' windows by up to 2.5 ps against the sign-off's. OpenROAD's
extraction of the release's top DEF, with the via resistance of the kit's
RC settings, gave the same total capacitance as the sign-off's SPEF, and
flat timing on it gave every slice's lowest and highest skew of the release
run to the tenth of a ps, at SS and at FF. The trim stage therefore
extracts both levels' DEFs in OpenROAD.

Method. The top's flow trims the slices' clock buffers between the detailed
route and the hold ECO (``flow/top/trim.tcl``, ``trim_measure.tcl``,
Floorplan document, section 2.7). For each slice and corner it times, flat,
every register pair of the worst paths across the boundary for each choice
of cells on the buffers in front of the clock pin: 24 cells (BUFx3, x4,
x4f, x5, x6f, x8, x10 and x12 in RVT, LVT and SLVT), all 576 pairs for a
chain of two, and, where the chain has one buffer, the same with one more
buffer in front of it. It keeps the choice whose worst pair at either
corner lies nearest to zero. An added buffer's input wire is taken as the
old buffer's, with the net's extracted capacitance as a load, so the stage
runs a second time on its own result, where slice 2 of revision A came out
1.3 ps from its table at FF in the first round and within 0.1 ps in the
second.

Revision A (lowest and highest skew of each slice's pairs in ps, from
``trim/8_route_*.tsv`` and ``trim/8_trim_*.tsv`` of the flow's run; the
buffer at the clock pin is named first; the figures as routed equal the
release 1.3 run's flat timing):

=======  ======================  ==============  ==============  ======================================  ==============  ==============
Slice    Buffers as routed       SS              FF              Buffers trimmed                         SS              FF
=======  ======================  ==============  ==============  ======================================  ==============  ==============
0        BUFx4 R                 -10.2..+12.7    -12.2..+10.8    as routed                               -10.2..+12.7    -12.2..+10.8
1        BUFx4 R                 -9.3..+12.2     -12.3..+10.9    as routed                               -9.3..+12.2     -12.3..+10.9
2        BUFx4 R                 -15.4..+17.5    -17.1..+15.9    BUFx6f R, one more BUFx6f L in front    -10.7..+14.4    -15.7..+14.5
3        BUFx4 R                 -14.1..+16.1    -16.6..+15.4    BUFx3 R                                 -12.6..+14.7    -13.8..+12.6
4        BUFx8 R, BUFx8 R        -12.6..+15.8    -15.9..+16.1    BUFx4f R, BUFx4f R                      -11.2..+14.2    -11.1..+11.3
5        BUFx8 R, BUFx8 R        -13.5..+16.7    -16.6..+16.8    BUFx3 L, BUFx4f R                       -12.0..+12.6    -11.9..+12.1
6        BUFx4 L, BUFx6f R       -10.7..+12.0    -16.6..+13.5    BUFx4f R, BUFx3 L                       -10.6..+13.5    -12.7..+9.7
7        BUFx4 L, BUFx6f R       -11.6..+12.8    -17.1..+14.0    BUFx4f R, BUFx6f L                      -11.2..+13.2    -13.0..+9.9
=======  ======================  ==============  ==============  ======================================  ==============  ==============

Revision A's window goes from -15.4..+17.5 / -17.1..+16.8 ps to
-12.6..+14.7 / -15.7..+14.5 ps (SS / FF) in the stage's record, within
release 1.2's listed -13.2..+15.9 / -17.3..+16.4. Revisions B and C, made by
their ECO stages on the trimmed revision A, give -12.9..+14.8 / -15.9..+14.9
ps in the same timing of their final DEFs, within release 1.2's
-13.4..+15.9 / -17.4..+16.4. The grade's top, trimmed by its own run of the
stage, goes from -20.6..+25.8 / -19.6..+18.8 ps to -20.2..+20.9 /
-19.4..+18.1 ps, within release 1.2's -21.1..+23.3 / -22.0..+22.3. The hold
ECO that follows added 54 buffers on revision A's top and 86 on the grade's,
as before the trim. The sign-off figures are in the Release 1.4 run record.

What is left. Slice 2 of revisions A to C stays over 15 ps at FF, by 0.7 to
0.9 ps. Its pairs ask for the slice some 6 ps earlier at SS and 9 ps at FF.
Of the cells at its pin, BUFx3 RVT alone moves it by about as much at both
corners, 3.4 ps at SS and 3.7 ps at FF against BUFx4 RVT; the others move it
2.3 to 3.4 times as much at SS as at FF (probe on revision A's routed
layout, ten cells), so the best choice leaves FF at -15.7 ps. A probe that also resized the
tree's leaf buffer in front of slice 2's chain, which drives that chain
alone (six cells, with all 576 choices of the chain, on revision A's trimmed
layout), found nothing better than 15.7 ps, and is not in the flow. The
grade's slices 0, 2, 3, 6 and 7 stay at 20.0 to 20.9 ps at SS, because the pairs of
each spread over 39.6 to 41.6 ps there in the release 1.3 run, so no shift
brings them within 15 ps (Grade Closure run record). Closing them needs the top's facing registers
moved, not the slices.
