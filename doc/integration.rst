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
4. After every ``rst_cal_n`` the controller reads the revision code
   (section 3.1) before it enables the front end's merge mode or sets
   ``ITER_LIMIT`` for calibration.

3.1 Reading the revision
------------------------

No record leaves the block before the first flash, so the revision code is
read from an empty pass. After every ``rst_cal_n`` the controller sends the
packets below, in this order.

====  ====================================================================
Step  Action
====  ====================================================================
1     ``REG_WRITE`` of ``ITER_LIMIT`` (address 8'h04) with 1
2     ``PASS_START`` with argument 0
3     ``FLASH_START``, then ``END_OF_FLASH`` with no hit beat between them
4     wait for ``PASS_DONE`` on ``res_`` and read its bits 7:0
====  ====================================================================

The pass sends one ``PIXEL`` record for each pixel of every slice (all
invalid), writes every slice's tables out on ``wb_``, and ends with eight
``GROUP`` records and ``PASS_DONE``, about 10,000 ``clk_cal`` cycles after
``PASS_START`` when both links are always ready (9,953 in the top bench's
run ``reset_identify``). The tables written are those that
``PASS_START`` set (offsets of ``OFFSET_INIT`` and widths of 1.0 LSB), so the
sequence must run before the correction RAM's tables are loaded. Code 8'h01
is revision C, which may run with merge mode and takes ``ITER_LIMIT`` as
revision B does (Design Specification, section 9.3). Code 8'h00 is revision A,
or revision B as released in 1.0, which give the same code, so for them the
system must still tell the controller which one it drives.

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
0, 4        clk_cal   8,144    slice chain k of slices 0    as shifted in
                               to 7, 953 flops each, then
                               520 top flops
1-3, 5-7    clk_cal   8,153    the same with 954 flops      inverted
                               each, then 521 top flops
8, 9        clk_rd    386      through-bus flops            as shifted in
==========  ========  =======  ==========================  ===============

In shift mode ``scan_en`` and ``test_mode`` are 1. Clock gates open through
their test enable.

Revision B adds 24 flops to the chains of each slice, two to four to each so
that they stay within one flop of each other, and 9 to the top's clk_cal
chains, so its chains are longer, and chains 1 to 3, 5 and 6 no longer
invert. Its chains are listed below, from the chain reports of
its ECO stages and the scan shift run on its netlists, and need scan patterns
of their own.

==========  ========  =======  ==========================  ===============
Chains      Clock     Length   Content                     Output
==========  ========  =======  ==========================  ===============
0-2, 5, 6   clk_cal   8,178    slice chain k of slices 0    as shifted in
                               to 7, 957 flops each, then
                               522 top flops
3, 4        clk_cal   8,170    the same with 956 flops      as shifted in
                               each, then 522 top flops
7           clk_cal   8,177    the same with 957 flops      inverted
                               each, then 521 top flops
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

``make handoff`` builds the views below for both levels of revisions A and B,
into ``build/handoff/a`` and ``build/handoff/b``, for the top of revision C
into ``build/handoff/c``, whose slices are revision B's, and for both levels
of the 1.25 GHz grade into ``build/handoff/c_hs``. Each file's name gives the
level's cell name, the revision and the grade (``tcal_slice_b.gds``,
``tcal_top_c_hs_SS.lib``), and so does its row in ``runs/handoff_manifest.tsv``.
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

Revision B as released in 1.0 cannot be told from revision A by the block,
so the system must tell the controller which one it drives. Revision C
(section 9) can be read.

9. Revision C
=============

Revision C is revision B's top with a change of its metal and via layers
alone. Every ``PASS_DONE`` record carries the revision code 8'h01 in bits 7:0
(Interface Specification, section 6), where revisions A and B send 8'h00.
Nothing else changes on any port or in any mode. Its slices are revision B's,
views and all. What differs from revision B is listed below.

==========================  ==========================================================
Item                        Revision C against revision B
==========================  ==========================================================
``PASS_DONE`` bits 7:0      8'h01, read by the sequence of section 3.1
cells                       none added, removed, moved or resized; one spare OR2
                            of the convergence unit's clusters is connected
masks                       the metal and via layers of the Metal-only ECO run
                            record; base layers, M8, V8 and M9 as in revision B
scan chains                 as in revision B (section 5)
views                       every view of the top is built anew; pins, pin order,
                            port budgets and grid are revision B's
==========================  ==========================================================

10. The 1.25 GHz grade
======================

The grade runs revision C's function with ``clk_cal`` at 1.25 GHz (Design
Specification, section 11). It drops in for revision C without a floorplan
or netlist change at the chip: its outline, pins, pin order and cell names
(``tcal_top``, with ``tcal_slice`` inside) are revision C's, and
``PASS_DONE`` carries the code 8'h01, so the controller treats both grades
alike and the part number tells them apart. What differs is listed below.

==========================  ==========================================================
Item                        The grade against revision C
==========================  ==========================================================
``clk_cal``                 800 ps in mission mode; ``clk_rd`` and scan shift as in
                            revision C
port budgets                the external delays in ps as in revision C; reset, scan
                            and test ports 320 ps (Port Budgets, section 4)
function and cycles         revision C's, record for record and cycle for cycle
layout                      its own: cells, wiring, clock trees and scan chains
views                       its own set in ``build/handoff/c_hs``
==========================  ==========================================================

The grade's scan chains are stitched by its own layout and need scan
patterns of their own. They are listed below, from the chain reports of its
layout stages.

==========  ========  =======  ==========================  ===============
Chains      Clock     Length   Content                     Output
==========  ========  =======  ==========================  ===============
0           clk_cal   8,169    slice chain k of slices 0    inverted
                               to 7, 956 flops each, then
                               521 top flops
4           clk_cal   8,170    the same with 956 flops      as shifted in
                               each, then 522 top flops
1-3, 5-7    clk_cal   8,178    the same with 957 flops      as shifted in
                               each, then 522 top flops
8, 9        clk_rd    386      through-bus flops            as shifted in
==========  ========  =======  ==========================  ===============

At TT on the workload the grade takes about 57 mW in each slice and 469 mW
in all, against 52 and 423 mW in revision C (Grade Closure run record). The
drop analysis of the grade assumes 3.34 mW for each 256x64 SRAM and 5.56 mW
for each 64x256, the base grade's figures scaled to 1.25 GHz, and
keeps the same share of the 2% per rail (0.5% in a slice, 1.5% in the top).
