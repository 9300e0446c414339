.. ------------------------------------------------------------------------------
.. slice_route.rst        Clock tree, routing and sign-off of the slice
.. ------------------------------------------------------------------------------

==================================
Slice Routing Run Record
==================================

1. Run
======

``make slice-gds slice-abstract slice-views`` ran from the floorplan on the
slice netlist synthesized from commit fa09c8e (28,650 cells, 7,632 flops,
147 clock gates),
with eight threads, at flow commit bdcc868. Every stage repairs with the SS and
FF libraries loaded. Slacks below are at SS for setup and at FF for hold, with
the mission-mode constraints (5% derate, 27 ps setup and 8 ps hold
uncertainty) and, from the clock tree on, the port budgets counted from the
mean register arrival.

2. Result
=========

The figures of each stage are listed below. The parasitics are placement
estimates at the clock tree stage, global-route estimates at global route,
and extracted wires at the end.

=============================  ==========  ==========  ==========
Figure                         Clock tree  Global      Routed
                                           route
=============================  ==========  ==========  ==========
worst setup slack, SS          +21.8 ps    +23.3 ps    +28.8 ps
worst setup slack, FF          +163.6 ps   +154.9 ps   +167.1 ps
worst hold slack, SS           +17.5 ps    +20.2 ps    +12.3 ps
worst hold slack, FF           +7.5 ps     +9.4 ps     +8.4 ps
total negative slack           0           0           0
global route overflow                      0
router violations                                      0
mean insertion delay, SS       256.1 ps    256.2 ps    235.9 ps
register spread, SS            44.3 ps     43.9 ps     36.0 ps
mean insertion delay, FF       145.9 ps    146.9 ps    134.3 ps
register spread, FF            33.1 ps     31.5 ps     26.7 ps
design area                    11,337 um2  11,413 um2  11,413 um2
=============================  ==========  ==========  ==========

The insertion delay above counts from an input driven by a BUFx4, as the
constraints give it. From the clock pin with that driver left out, as the
timing views are written, it is 204.7 ps at SS, 152.3 ps at TT and 123.0 ps
at FF. The routed slice has 34,611 cells besides 3,589 taps and the fillers:
30,261 of logic and repair, 832 clock buffers and 3,518 hold buffers. The
utilization is 49%. The hold band in front of the width table holds 160
cells, every one a hold buffer. The tree has 825 buffers, seven of them in front of the
SRAM clock pins, and its largest slew at a register is 56 ps at SS.

3. Decisions
============

3.1 SRAM clock pins
-------------------

Hung directly on the nearest leaf after the tree was built, the table's
25 fF clock pin slowed that leaf's edges to 236 ps at SS. Each SRAM then got a
BUFx8 of its own, fed from the net above the nearest leaf. Placed by the
buffer insertion alone, the buffers were legalized up to 43 um from their
pins, and the SRAM pins still saw 83 to 143 ps at TT. Fixed in the row at the
pin, they see a leaf's latency and a sharp edge, and the hold buffers fell as
listed below.

=====================================  ==========  ==========
Figure                                 Before      After
=====================================  ==========  ==========
slew at the SRAM clock pins, TT        83-143 ps   under 40 ps
hold buffers at the clock tree stage   4,389       3,077
=====================================  ==========  ==========

3.2 Unit regions after placement
--------------------------------

The next tree still put 216 flops over the 60 ps clock slew limit at TT, all
behind the code-density unit's data gate. Its leaf buffers stood at x = 60 um
while their flops lay at x = 20 um, because the legalizer keeps every cell
that is not a member out of an inclusive region, and the unit regions covered
the channels. The regions were only meant to steer global placement, so the
clock tree stage now removes them first. This also lets hold buffers into the
hold band.

=====================================  ==========  ==========
Figure                                 Before      After
=====================================  ==========  ==========
tree latency, SS                       354-447 ps  282-308 ps
skew of the tree, SS                   92.6 ps     25.3 ps
flops over 60 ps of clock slew, TT     216         0
worst clock slew at a flop, TT         81 ps       37 ps
hold buffers at the clock tree stage   3,077       2,932
=====================================  ==========  ==========

Leaf clusters are held to 24 flops within 20 um. With the default of up to 64
flops, clusters behind the clock gates spread over 40 um and reached 155 ps
of clock slew at TT.

3.3 Macro pins off the tracks
-----------------------------

The first detailed route stopped at once:

.. code-block:: text

   [ERROR DRT-0073] No access point for g_bank\[0\].u_bank.u_sram.u_ram/rd_out[0]
   (fakeram_256x64). 417 pins have none ... 417 pins of blocks lie on no track
   of their layer

The 417 pins are the 139 of each of the three south banks. A bank turned by
180 degrees at the core edge (y = 0.108 um) puts its M4 pins 12 nm off the M4
tracks. The floorplan now moves such a macro towards the street by the least
step that puts its pins on the tracks, and the route ends with no violation.

3.4 Sign-off items of the first runs
------------------------------------

The first sign-off of the routed slice failed two electrical items:

.. code-block:: text

   fail slew/func/SS: 13 pins over; worst rebuffer2434/A 0.327 ns (at most 0.32)
   fail port_buffers: 6 ports meet logic with no buffer or pad between: cfg_valid,
        hit_mark, hit_valid[0], hit_valid[1], mom_ready and 1 more

Every switching port now gets a buffer before the tree, and buffer repair
keeps 10% of each slew limit in hand. The second run passed port_buffers, but
showed 17 scan enable pins at 344 ps:

.. code-block:: text

   fail slew/func/SS: 17 pins over; worst
        u_ctrl.g_row_word[4].word_value[0]$_DFFE_PP_/SE 0.3444 ns (at most 0.32)

The timer gives a net under case analysis no edges, so repair had left an
inverter of size 1 on 16 scan enable loads, seen at 13.6 ps. Repair now lifts
the case analysis on ``scan_en`` and sets it again afterwards. The quick run
(slack and electrical) then passed 13 of 13 electrical items and 36 of 36
slack items.

4. Sign-off
===========

``signoff run signoff/tcal_slice.toml --record`` ran every check on the final
layout (the DEF, GDS and the synthesized netlist of 28,650 cells) in
15 minutes. Its verdict is FAIL on one item, which lies outside the layout:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 54 s
           fail unread_input: 2 unread inputs not listed under [[allow]]
           what = "unread_input": hit_word[22], hit_word[46]
   PASS  electrical   13 of 13 items passed, 230 s
   PASS  slack        36 of 36 items passed, 235 s
   PASS  lvs          7 of 7 items passed, 284 s
   PASS  routing      6 of 6 items passed, 418 s
   PASS  clocks       10 of 10 items passed, 446 s
   PASS  drc          3 of 3 items passed, 589 s
   PASS  ir           2 of 2 items passed, 713 s
   SIGNOFF FAIL tcal_slice (not signed off): 27 passed; failed: structure

Two bits of the hit word reach no logic of the slice. The item stands in
``signoff/pending``, and a run of the structure check alone then reads it as
open, so the slice's verdict with the list is OPEN. The main figures of the run are listed below, and are
kept in ``runs/signoff.csv`` for the record check.

=============================  ======================
Figure                         Sign-off
=============================  ======================
setup slack, SS                +34.9 ps
setup slack, TT and FF         +129.2 ps, +170.4 ps
hold slack, FF                 +6.3 ps
hold slack, TT and SS          +8.1 ps, +13.5 ps
clock latency, SS              237.5 ps
clock skew                     30.5 ps
clock slew at TT               36.1 ps (limit 60)
port skew                      15.9 ps
router violations, DRC         0, 0
static drop                    0.23% (limit 0.5%)
power, workload                51.3 mW, 45.1 of it in the SRAMs
wire length                    267,549 um
utilization                    49.0%
=============================  ======================

After this run the GDS stream stopped writing placement blockages (see the
Top Routing run record, section 3.5), which changes only the slice's GDS. A
run of drc and lvs alone on the new GDS passed both (3 of 3 and 7 of 7 items).

The first two whole runs failed the electrical items of section 3.4; the
second also failed the mutant score of the testbench (80% against 85%),
which the testbench's own changes have since raised to 93%.

5. Not checked
==============

Flat timing of the slice inside the top is run by a script of its own and was
not run here. The static drop was judged by sign-off's own analysis only. The
TT corner is not repaired, only read through the timing view.
