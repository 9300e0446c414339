.. ------------------------------------------------------------------------------
.. integration.rst        Notes for integrating the calibrator block
.. ------------------------------------------------------------------------------

=================================
Digby-TCAL Integration Notes
=================================

1. Block
========

The calibrator is delivered as one hard block, ``tcal_top``, which contains
eight placed copies of the hard slice ``tcal_slice``. The east four copies are
the west layout placed mirrored. The block's outline, pins and power are fixed
by the layout scripts in ``flow/`` and are described in the Floorplan
document. Its ports, link rules and reset timing are given in the Interface
Specification, and its port budgets in the Port Budgets document.

The main figures of the block are listed below, as the sign-off measured them
(Third Sign-off run record).

============================  =======================================
Figure                        Value
============================  =======================================
die                           523.368 x 438.966 um
slice die                     226.800 x 103.356 um
signal layers                 M1 to M7 (slices M1 to M6)
supply layers                 M8 and M9 at the top, M6 pins in slices
SRAMs                         56 (48 x fakeram_256x64, 8 x fakeram7_64x256)
clk_cal                       888.8 ps
clk_rd                        1000 ps, asynchronous to clk_cal
============================  =======================================

2. Pins
=======

The south edge holds ``rd_in_`` in the middle on M7, ``ev_`` on both sides on
M5 and M7, ``wb_``, the clocks, resets, ``scan_en``, ``test_mode`` and the scan
inputs. The north edge holds ``rd_out_`` in the middle, ``res_`` beside it, and
the scan outputs. The scan outputs are on the north edge because every chain
ends in the north row of slices or in the north stage of the through bus.

3. Controller duties
====================

The sensor controller drives the event link as the Interface Specification
describes. Three rules matter most at integration.

1. After ``END_OF_FLASH`` the controller waits for ``READY`` (or
   ``PASS_DONE``) on ``res_`` before it sends the next ``FLASH_START``. Hit beats
   sent in between are taken and dropped, and other packets but
   ``REG_WRITE`` are dropped and counted.
2. After every ``rst_cal_n`` the controller starts again with ``PASS_START``.
   The calibration state is lost and ``res_`` does not report the reset.
3. ``THRESH_C`` must stay above half a bin (128 in 6.8 fixed point), because
   offsets move in whole codes.

4. Resets
=========

Each reset port is synchronized on both edges by two flops on its own clock.
The minimum reset length is 4 cycles of the port's clock. ``rst_rd_n`` alone
stops the through bus and leaves the calibration running, and ``rst_cal_n``
alone stops the calibration and leaves the through bus running. While
``test_mode`` is 1 both synchronized resets are held inactive.

5. Scan
=======

The block has ten scan chains. Each scan flop has an inverting output, so a
chain may invert the pattern. The chains are listed below, from the Scan Shift
run record.

==========  ========  =======  ==========================  ===============
Chains      Clock     Length   Content                     Output
==========  ========  =======  ==========================  ===============
0, 4        clk_cal   8,152    slice chain k of slices 0    as shifted in
                               to 7, then 520 top flops
1-3, 5-7    clk_cal   8,153    the same, then 521 top       inverted
                               flops
8, 9        clk_rd    386      through-bus flops            as shifted in
==========  ========  =======  ==========================  ===============

In shift mode ``scan_en`` and ``test_mode`` are 1. Clock gates open through
their test enable.

Revision B adds 24 flops to the chains of each slice, three to each, and 9 to
the top's clk_cal chains, so its chains are longer and chain 7 inverts where
revision A's did not. Its chains are listed below, from the chain reports of
its ECO stages and the scan shift run on its netlists, and need scan patterns
of their own.

==========  ========  =======  ==========================  ===============
Chains      Clock     Length   Content                     Output
==========  ========  =======  ==========================  ===============
0-6         clk_cal   8,178    slice chain k of slices 0    as shifted in
                               to 7, 957 flops each, then
                               522 top flops
7           clk_cal   8,177    the same, then 521 top       inverted
                               flops
8, 9        clk_rd    386      through-bus flops            as shifted in
==========  ========  =======  ==========================  ===============

6. Power
========

The 2% static drop per rail is shared out as 0.5% inside a slice and 1.5% in
the top's grid from its feed to the slice pins. The IR figures assume 3 mW for
each 256x64 SRAM and 5 mW for each 64x256. The top's supplies enter on its M9
straps.

7. Hand-off views
=================

``make handoff`` builds the views below for both levels of both revisions,
revision A into ``build/handoff/a`` and revision B into ``build/handoff/b``.
Each level's netlist and parasitics are those of its sign-off run, which must
have judged the same layout. They are built from committed files and are not
committed themselves. The pin order of each level is ``doc/pins/tcal_slice.csv``
and ``doc/pins/tcal_top.csv``, written by the pin script (``make pin-order``),
and is the same in both revisions.

=============  ========================================================
View           Content
=============  ========================================================
GDS            merged layout of each level
database       routed database of each level
LEF            abstract of each level
Liberty        timing of each level at SS, TT and FF
Verilog        final netlist of each level
SPEF           extracted parasitics of each level at SS, TT and FF
SDC            constraints of each mode
=============  ========================================================

8. Revision B
=============

Revision B is revision A's layout with two netlist ECOs (Specification,
section 9). Its ports, pins, outline, macros, clock tree and power grid are
revision A's, so the same LEF abstract, pin order, port budgets and grid
serve both. What differs is listed below.

==========================  ==========================================================
Item                        Revision B against revision A
==========================  ==========================================================
hit counts                  a word with the merge mark (bit 23) counts as two hits
convergence                 a group freezes after two passing iterations in a row
calibration time            a pass that converges takes at least one flash more;
                            a pass that runs to ``ITER_LIMIT`` takes as long
controller                  merge mode only with revision B; ``ITER_LIMIT`` of 2 or
                            more, and one above revision A's for the same chances
scan chains                 longer, with their own patterns (section 5)
cells                       257 added and 98 removed in each slice, 36 added in
                            the top (ECO Count run record)
==========================  ==========================================================

The revision cannot be read from the block, so the system must tell the
controller which one it drives.
