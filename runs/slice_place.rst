.. ------------------------------------------------------------------------------
.. slice_place.rst        First placement of the synthesized slice
.. ------------------------------------------------------------------------------

==================================
Slice Placement Run Record
==================================

1. Run
======

``make slice-stitch slice-check slice-ir slice-picture`` ran on the slice
netlist that synthesis made from the working tree at commit e3cf18e, in which
the slice's control and record-stream units were not yet committed (28,302
cells, 7,555 flops, 147 clock gates). Every stage ran with four threads at SS
with the mission-mode constraints, ideal clocks and placement parasitics.

2. Result
=========

The netlist's cell area of 4,945 um2 (flops counted as scan flops) and the
macros' 5,770 um2 set the core to 225.936 x 103.14 um at 46.0%. After taps,
scan swap and buffer repair the placed utilization is 47.0%. The floorplan
check passed all 16 items. The main figures are listed below.

======================  =============================================
Figure                  Value
======================  =============================================
die                     226.152 x 103.356 um
placed cells            29,629, and 3,589 taps
utilization             47.0% (cells 5,173 um2, macros 5,770 um2)
worst setup slack       +23.5 ps, no failing endpoint
worst hold slack        -6.5 ps at FF, ideal clocks, before repair
scan chains             8, of 944 or 945 flops
pins                    186 on the east edge, 75 of them on M6
static drop estimate    0.30% on VDD, 0.28% on VSS, at 47 mW
======================  =============================================

3. Worst paths
==============

The worst setup path leaves the slice at a port:

.. code-block:: text

   u_ctrl.u_record_out.link_data[5]$_SDFFE_PP0P_/QN (SDFHx1)   173.4   fanout 3, 17.8 fF
   u_ctrl.u_record_out._0586_/Y (INVx1)                         275.0
   mom_data[5] (out)                                            276.5
   output external delay                                       -561.8
   slack                                                         23.5

Every scan flop has only an inverted output, so each output port is driven by
an inverter behind its flop, and here that inverter is the smallest one
driving the port's 10 fF load. The flop also drives the record logic. Both
are left to timing repair after the clock tree, which can size the inverter.
The next paths, at +54 ps to +69 ps, are inside the slice: the marked-word
counts from bank 2 to the control unit, which cross from the fine_high channel
to the east part, the code-density multiply behind the reciprocal, and the
sweep's square and the window's offset subtract.

4. Unit regions and the grid
============================

Two changes were decided on runs of this netlist. Without regions the placer
spread each bank pipeline over 70 to 100 um towards the steering and sweep
logic, and the channels held little of their own column's logic. With an
inclusive region over each column's channel the pipelines stay in front of
their macros. The M5 strap pitch was set from the drop estimate. The figures
before and after are listed below.

=====================================  ==========  ==========
Figure                                 Before      After
=====================================  ==========  ==========
setup slack, without and with regions  +0.4 ps     +50.8 ps
drop, M5 pitch 5.4 and 2.16 um         0.69%       0.31%
drop, M6 pitch 5.4 and 2.7 um          0.32%       0.31%
=====================================  ==========  ==========

The slack figures are from the same netlist before the last RTL change, which
gives +23.5 ps in the run above. M6 keeps its 5.4 um pitch, because halving it
gained 0.01 point of drop and would have taken a further 14% of the M6 tracks.

5. Second run
=============

The control unit's record and table streams changed at commit 7921734, and the
same stages ran again on the new netlist (28,302 cells of 4,946 um2). Buffer
repair alone left one path at -88.5 ps:

.. code-block:: text

   rst_ctrl$_DFF_P_/QN (SDFHx1)                                  90.7
   u_ctrl._2049_/Y (INVx5)             fanout 14, 21.2 fF       230.2
   u_ctrl.u_table_out._0641_/Y (OR2x4) fanout 12, 25.1 fF       376.9
   load_slew1838/Y (BUFx2)             18.6 fF, 150 ps slew     528.3
   load_slew1839/Y (BUFx3)             20.1 fF                  708.8
   u_ctrl.u_table_out.link_data[10]/D                           898.9
   slack                                                        -88.5

The control unit's reset fans out to the table stream's data flops, and two
long nets behind it carry only slew buffers. A setup repair after the buffer
repair at the stitch stage mended it, as listed below.

=======================  ==========  ==========
Figure                   Before      After
=======================  ==========  ==========
worst setup slack        -88.5 ps    -12.5 ps
total negative slack     -88.5 ps    -39.4 ps
design area              10,939      10,957 um2
SLVT share of cells      4.4%        5.1%
=======================  ==========  ==========

The worst path left runs from the code-density unit's ``cd_n`` at the west end
to the record mux of the control unit in the east part, about 130 um of wire
behind four inverters and a buffer. It is 12.5 ps short, inside the 44 ps that
placement may miss by. A register stage on ``cd_n`` near the control unit would
remove it, and the clock tree stage's repair is expected to close it. The
floorplan check passed all 16 items again, with the same chains.

6. Not run
==========

The clock tree, hold repair, routing and sign-off were not run. The drop
estimate is vectorless, without a clock tree, and at the slow corner's
libraries. Timing at FF and in shift mode was not reported.
