.. ------------------------------------------------------------------------------
.. first_synthesis.rst    First synthesis of the slice and the top
.. ------------------------------------------------------------------------------

=====================================
Run Record: First Synthesis
=====================================

1. Run
======

Both levels were synthesized at the SS corner from the RTL at commit
``fd3588f``, the first commit that held every unit, with ``make synth-slice``
and ``make synth-top``. Synthesis used LVT and RVT cells, 8 threads and the
mission-mode constraints. The top took the slices as boxes, because the
slice had no timing view yet. The tool's own log lines are kept with the
tools (``tools/logs/first_synthesis.txt``).

Synthesis took 4 s for the slice and 2 s for the top (wall clock, 8
threads). Equivalence of the slice netlist with its RTL, with ``scan_en``
held at 0, was proved in 11 s.

2. Cells by unit
================

The slice's cells are counted below by unit instance. Macros are the SRAMs,
and their area is in the unit's area. The reciprocal divider is counted in
``u_cdu`` and both output streams in ``u_ctrl``.

==============  ======  =====  ======  =========
Unit            Cells   Flops  Macros  Area um2
==============  ======  =====  ======  =========
``g_bank[0]``   1,472   309    1       894.6
``g_bank[1]``   1,491   309    1       895.5
``g_bank[2]``   1,491   309    1       895.3
``g_bank[3]``   1,483   309    1       894.5
``g_bank[4]``   1,512   309    1       895.4
``g_bank[5]``   1,486   309    1       895.5
``u_cdu``       5,785   1,205  1       2,340.3
``u_window``    4,018   1,292  0       725.3
``u_ctrl``      3,541   897    0       504.3
``u_sweep``     2,896   573    0       426.2
``u_hit_in``    2,732   1,684  0       624.3
``u_steer``     384     38     0       44.9
slice top       33      12     0       4.7
Slice           28,324  7,555  7       10,040.9
==============  ======  =====  ======  =========

The top's own cells are counted below in the same way. The eight slices are
boxes here and carry no cells.

==============  ======  =====  =========
Unit            Cells   Flops  Area um2
==============  ======  =====  =========
``u_converge``  3,382   772    500.2
``u_gather``    2,470   742    365.4
``u_hit_dist``  2,211   1,008  357.9
``u_ev_in``     1,830   784    317.4
``u_through``   1,552   771    259.9
``u_divide``    953     192    133.1
``u_cfg``       863     305    130.4
``u_wb``        447     145    65.7
``u_res``       432     130    65.3
``u_reset``     24      10     3.7
top itself      21      0      1.4
Top             14,185  4,859  2,200.3
==============  ======  =====  =========

The slice has 28,324 cells against a plan of 25,000, and the top 14,185
against 15,000. Synthesis chose RVT for 89% of the slice's cells (25,106 RVT,
3,218 LVT) and 94% of the top's (13,269 RVT, 916 LVT). No SLVT cell was
offered.

3. Timing estimate
==================

The top met 888.8 ps with 11 ps to spare by synthesis's estimate of the
layout. Its latest path runs from the packet decoder's opcode register to the
enable of a hit-lane clock gate.

In the slice every register-to-register and port path met with about 10 ps
to spare. The latest register paths run through the code-density unit's
product and reciprocal stages and the sweep's index sums. The one miss was
the scan feedthrough of the slice RTL (``scan_out = scan_in``), which joins
an input and an output budget of 561.8 ps each in one cycle and misses by
309 ps. It disappears once the layout stitches the chains. Tying ``scan_out``
low in the RTL instead would leave the synthesized netlist clean as well.

4. Ideal clocks for the port budgets
====================================

A trial on the slice RTL shortly before the commit counted the port budgets
from the clock port, with the tree's estimated depth of about 170 ps added.
Every slice output then had about 90 ps instead of 300 ps for clock to output
and its buffer, and missed by about 5 ps. Each input gains the same time in
that count, which hides a late input path. Sign-off counts the budgets from the registers' mean clock arrival, so
synthesis now takes every clock as ideal. The table below gives the trial
before and after the change.

==========================  ================  ===============
Figure                      Tree counted      Ideal clocks
==========================  ================  ===============
Cells                       28,530            28,302
Area                        10,050.0 um2      10,039.9 um2
Latest ``mom_data`` output  -4.7 ps           +83.1 ps
==========================  ================  ===============

5. Not checked
==============

The timing figures are synthesis's estimates without placement. The SRAMs'
views are typical only, so every path through them is an estimate. The top's
paths into and out of the slices were not timed, because the slices were
boxes.
