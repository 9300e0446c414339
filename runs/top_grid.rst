.. ------------------------------------------------------------------------------
.. top_grid.rst           Top power grid over the slices
.. ------------------------------------------------------------------------------

==================================
Top Power Grid Run Record
==================================

1. Runs
=======

The top's first whole sign-off (First Sign-off run record) failed on its
static drop. The grid was changed at commit 804a146, the top was laid out
again from the floorplan, and ``signoff run signoff/tcal_top.toml --only ir``
ran on the routed layout with its own output folder. The slice under it was
the slice of that commit, which signed off on its own run (setup +26.1 ps at
SS, hold +6.7 ps at FF, 51.37 mW).

2. Cause
========

The first run's report put the worst point at the middle of a slice:

.. code-block:: text

   fail drop/VDD: 3.6047 % (at most 1.5), 25.2 mV at u_slice_6 (118.222, 379.047)
   fail drop/VSS: 3.737 % (at most 1.5), 26.2 mV at u_slice_3 (405.108, 163.239)

The analysis feeds each of a slice's 19 M6 pin straps a net with its share
of the slice's 73 mA, about 3.9 mA, at the strap's middle. Its current file
showed 3.79 mA in the M6 segment next to that point and over 5 mA in the M8
straps near it. An M6 strap is 0.288 um wide, 1.3 ohm/um, and the M7 straps
stood 10.8 um apart, so the middle of a strap could lie 5.4 um from its
nearest via: some 14 mV on M6 alone. M8 and M9 at 21.6 um carried the rest.

3. Fix
======

Over each slice a grid of its own now puts M7 straps every 2.16 um, joined
to the slice's M6 pins and to M8. M8 straps are 5.4 um apart and M9 straps
10.8 um. The spine keeps its M7 pitch of 10.8 um, because its M7 tracks carry
the through bus. The top still routed with no overflow and no router
violation.

4. Result
=========

The figures before and after are listed below.

================  =====================  =====================
Figure            First grid             Dense grid
================  =====================  =====================
drop, VDD         3.60% (25.2 mV)        0.88% (6.13 mV)
drop, VSS         3.74% (26.2 mV)        0.79% (5.54 mV)
worst point       middle of u_slice_6    middle of u_slice_6
================  =====================  =====================

.. code-block:: text

   drop/VDD: 0.876 % (at most 1.5), 6.13 mV at u_slice_6 (118.222, 379.047)
   drop/VSS: 0.79114 % (at most 1.5), 5.54 mV at u_slice_6 (118.26, 378.663)

With the slice's own 0.23%, the drop from the top's pins to a slice's cells
is at most 1.1%, against the 2% of the specification. The place-and-route
tool's own drop analysis spreads a block's current over all its pin shapes
and read only 0.55% on the first grid, so it was not used to judge the grid.
The run's pending rows for the drop were removed.
