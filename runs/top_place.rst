.. ------------------------------------------------------------------------------
.. top_place.rst          First placement and global route of the top
.. ------------------------------------------------------------------------------

==================================
Top Placement Run Record
==================================

1. Run
======

``make top-groute top-check top-picture`` ran on the top netlist that synthesis
made from the RTL at commit 7921734 (14,133 cells, 4,859 flops), with the
slice's abstract and timing views from the Slice Placement run. Every stage ran
with four threads at SS with the mission-mode constraints and ideal clocks.

2. Result
=========

The eight slices stand in two columns beside a spine of 60.048 um, and the top's
2,198 um2 of cells fill 8.3% of it. The floorplan check passed all 14 items.
The main figures are listed below.

======================  =============================================
Figure                  Value
======================  =============================================
die                     522.072 x 438.966 um
placed cells            22,127 with 4,882 taps and the 8 slices
worst setup slack       +43.4 ps at placement, +107.2 ps at global route
worst hold slack        -9.7 ps at FF, ideal clocks, before repair
scan chains             8 on clk_cal with 510 or 511 of the top's
                        flops ahead of the slices' chains, 2 on clk_rd
                        of 386 flops
pins                    1,058 on the south and north edges, within
                        the spine
global route            no overflow after 8 rounds, tightest area 99%
======================  =============================================

3. Spine width
==============

The spine was tried at three widths, listed below. Every one routed globally
without overflow. The tightest areas lie at the spine's edges where the slices'
pins meet it, and they stay at 99% to 113% whatever the width, so the spine is
the 60 um of the plan.

============  ==========================  ===================  ==============
Spine         Overflow of first routes    Rounds to clear it   Tightest area
============  ==========================  ===================  ==============
60.048 um     283 tracks, 239 edges       8                    99%
66.096 um     4,855 tracks, 1,912 edges   6                    103%
72.144 um     1,522 tracks, 1,041 edges   5                    104%
============  ==========================  ===================  ==============

4. Scan outputs
===============

With the scan outputs on the south edge the chains, which end in the north row
of slices, crossed the die back to their pins. Before the top's RTL was
complete, a placement of a development netlist with the same ports and slice
places showed the path from slice 7's last chain flop to ``scan_out[3]`` at
571 ps against the 506 ps that its output budget leaves, -65 ps behind seven
buffers. The scan outputs moved to the north edge, and in this run no scan port
is among the worst paths.

5. Not run
==========

The clock tree, hold repair, detailed routing and sign-off were not run. The
slice's views are placement estimates with ideal clocks, so paths into and out
of the slices are timed without the slices' clock insertion delay.
