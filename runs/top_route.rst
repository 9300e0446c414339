.. ------------------------------------------------------------------------------
.. top_route.rst          Clock trees, routing and sign-off of the top
.. ------------------------------------------------------------------------------

==================================
Top Routing Run Record
==================================

1. Run
======

``make top-gds`` ran from the floorplan on the top netlist that synthesis made
from commit fa09c8e with the routed slice's SS view (13,451 cells, 4,942
flops), at flow commit 6174b4f, with eight threads, and the GDS was merged
again at f8dc333. The slice's abstract, its three timing views and its
insertion delays came from the routed slice of the Slice Routing run. Slacks
are at SS for setup and at FF for hold.

2. Result
=========

The figures of each stage are listed below. Slack at the top counts the
slices by their timing views, so paths inside a slice are not in it.

=============================  ==========  ==========  ==========
Figure                         Clock tree  Global      Routed
                                           route
=============================  ==========  ==========  ==========
worst setup slack, SS          +42.3 ps    +38.2 ps    +43.9 ps
worst setup slack, FF          +199.7 ps   +219.0 ps   +234.0 ps
worst hold slack, SS           +17.3 ps    +28.9 ps    +10.8 ps
worst hold slack, FF           +8.9 ps     +10.2 ps    +0.7 ps
total negative slack           0           0           0
global route overflow                      0
router violations                                      0
clk_cal mean latency, SS       497.8 ps    526.2 ps    483.0 ps
clk_cal register spread, SS    33.0 ps     40.9 ps     34.9 ps
clk_cal mean latency, FF       302.9 ps    321.1 ps    290.7 ps
clk_rd mean latency, SS        331.4 ps    356.5 ps    314.9 ps
clk_rd register spread, SS     7.5 ps      17.1 ps     18.8 ps
design area, slices included   190,811     190,891     190,891
                               um2         um2         um2
=============================  ==========  ==========  ==========

The routed top has 20,855 cells besides 4,882 taps and the fillers: 17,374 of
logic and repair, 476 clock buffers (eight of them in front of the slices)
and 3,005 hold buffers. The die is 523.368 x 438.966 um. Hold at FF is
repaired with 5 ps in hand on the global routes and ends at +0.7 ps on the
extracted wires.

3. Decisions
============

3.1 Slice latency against the top's registers
---------------------------------------------

The tree builder counts each slice as a sink with the insertion delay of its
view and balances it by the view's latest register. That left the mean of the
slices' registers well ahead of the top's own. A buffer in front of each
slice's clock pin closed most of it, but a BUFx4 overshot at FF, and the cell
of each buffer is now chosen from seven by the larger of the two corners'
gaps. The gaps (slice registers less the top's mean) are listed below.

==================================  ===================  ===================
Tree                                SS                   FF
==================================  ===================  ===================
as built                            -47.1 to -28.0 ps    -22.0 to -2.2 ps
a BUFx4 at each slice               -9.9 to +11.8 ps     +4.0 to +18.4 ps
chosen cell, placement estimate     -5.6 to +5.1 ps      (not reported)
chosen cell, routed                 -9.3 to +4.7 ps      -3.7 to +12.3 ps
==================================  ===================  ===================

The slice's registers are taken as the arrival at its clock pin plus the
slice's own insertion delay from that pin (204.7 ps at SS, 123.0 ps at FF).
The routed gaps are within the 15 ps allowed between levels, with 2.7 ps to
spare at FF. The first two rows come from an earlier run of the same flow;
the last two are the final layout's.

3.2 Slices on the top's tracks
------------------------------

The slices' M4 and M6 pins lie on the slice's own tracks, and the top's
tracks match them only where a slice stands on a whole step of 0.192 um (both
pitches). The slices' y places moved by up to 0.066 um onto that step, the
mirrored east copies with them.

3.3 Through-bus pins over the M7 strap ends
-------------------------------------------

The first detailed route of the top did not converge. After six minutes it
still held 5 to 7 violations, and stopped, it left 18, all in the
``rd_out_`` row at the north edge:

.. code-block:: text

   violation type: Corner Spacing
       srcs: net:rd_out_data[118] net:rd_out_data[119]
       bbox = (261.0990, 438.8160) - (261.1090, 438.8480) on Layer M6
   violation type: Lef58SpacingEndOfLine
       srcs: net:rd_out_data[131] net:rd_out_data[133]
       bbox = (261.9710, 438.8480) - (262.0050, 438.8800) on Layer M6

The M7 supply pair there (x = 261.04 to 262.22 um) ends at y = 438.574 um,
just below the M7 pins, so the pins above it had to drop to M6 in a gap of
70 nm. Pins now keep off the M7 straps with their spacing, and the route ends
with no violation.

=====================================  ==========  ==========
Figure                                 Before      After
=====================================  ==========  ==========
router violations left                 18          0
detailed route, wall time              stopped     58 s
=====================================  ==========  ==========

3.4 Top flops behind the last slice
-----------------------------------

The first whole sign-off of the top failed the equivalence and RTL checks on
the slices' scan inputs:

.. code-block:: text

   fail macros: 8 of 872 macro inputs differ from the synthesised netlist:
        u_slice_0/scan_in[0], u_slice_0/scan_in[1], ... and 3 more

The stitch had put the top's own ``clk_cal`` flops between ``scan_in[k]`` and
slice 0. They now go behind slice 7, on to the scan outputs, which the checks
do not compare. The chains keep 520 or 521 of the top's flops each.

3.5 Mirrored slices in the GDS
------------------------------

The same run failed LVS on the mirrored slices:

.. code-block:: text

   fail gds/cells: 8 cells differ between the GDS and the database: u_slice_1
        (tcal_slice) is not at its place in the GDS, ... only the GDS has a
        tcal_slice at 291.708 6.144 um and 3 more

Two faults lay behind it. The slice's GDS held its macro halos as blockage
shapes, 1 um past the die, so the cell's bounding box was
(-0.892, -0.88) to (226.8, 104.248) um; the stream now leaves placement
blockages and regions out. That alone did not cure it. The slice's abstract
was handed to KLayout by a path relative to the project, which KLayout reads
from the DEF's folder, so it was not found and the slice became a dummy cell
of no size, with a warning only. Every mirrored copy was then placed with
its origin at its lower left corner, 226.8 um west of its place. With full
paths to the LEF files the mirrored copies stand at x = 291.708 to
518.508 um, as in the database.

3.6 Scan output nets
--------------------

The second whole run passed equivalence, but found two drivers on each of the
eight ``clk_cal`` scan outputs:

.. code-block:: text

   fail drivers: 8 nets with drivers that can fight not listed under [[allow]]
        what = "drivers": scan_out[0], scan_out[1], scan_out[2], ... and 3 more

When the port left the net from slice 7's scan output, that net kept the
port's name, and a written netlist joins a wire of that name to the port. The
stitch now renames such a net. The layout and its timing are unchanged.

4. Sign-off
===========

``signoff run signoff/tcal_top.toml --record`` ran on the final layout in
34 minutes. Every layout check passed, and three items failed:

.. code-block:: text

   FAIL  crossings    3 of 4 items passed, 84 s
           fail reset/rst_cal_n: rst_rd_n reaches u_through.u_gate_north.u_icg.ENA,
           which is no flip-flop, ... stage 1 of 2 (u_reset.rd_mid_rst) must feed
           one flip-flop of its own clock and nothing else
   PASS  slack        36 of 36 items passed, 512 s
   PASS  routing      6 of 6 items passed, 630 s
   PASS  clocks       16 of 16 items passed, 705 s
   FAIL  exceptions   2 of 3 items passed, 706 s
           fail paths: 2 of 6 exceptions match no path in any mode:
           set_clock_groups at constraints/tcal_top_func.sdc:22, ... shift.sdc:22
   PASS  lvs          7 of 7 items passed, 909 s
   PASS  ir           2 of 2 items passed, 1108 s

   PASS  drc          3 of 3 items passed, 2046 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail tcal_slice: no run of its own has judged this GDS
   SIGNOFF FAIL tcal_top (not signed off): 26 passed; failed: crossings,
           exceptions, levels

The reset crossing lies in the RTL of the reset and through-bus units, and the
clock groups in the constraints. The level check fails because the slice's
GDS was streamed again without blockage shapes after the slice's whole run,
which judged the earlier file. All three stand in ``signoff/pending``. The
main figures are listed below.

=============================  ======================
Figure                         Sign-off
=============================  ======================
setup slack, SS                +55.2 ps
hold slack, FF                 +3.5 ps
clock latency, SS              485.6 ps
clock skew                     36.2 ps
clock slew                     37.6 ps (limit 60)
port skew                      18.9 ps
router violations, DRC         0, 0
static drop                    0.29%
power of the top's own cells   11.0 mW
wire length                    412,287 um
=============================  ======================

5. Not checked
==============

Flat timing across the top and the slices is run by a script of its own and
was not run here. Each level's final netlist and parasitics are written by
sign-off under its own folder.
