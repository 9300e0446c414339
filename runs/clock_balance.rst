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
