.. ------------------------------------------------------------------------------
.. specification.rst      Design specification, floorplan and clocking
.. ------------------------------------------------------------------------------

====================================
Digby-TCAL Design Specification
====================================

1. Design
=========

Digby-TCAL calibrates the time-to-digital converters of a stacked SPAD lidar
sensor. During factory and in-field calibration the sensor fires a flood flash
at an internal reference target. The calibrator histograms the returns of each
pixel, finds each pixel's skew (its window offset) and measures the bin widths
of the fine TDC from the code density of ambient hits. It repeats the flash
until every pixel group has converged, then writes offsets and width
corrections to the front end's correction RAM.

The block is built in the ASAP7 kit at 1.125 GHz and has two levels, listed
below.

=========  ==============  ======  ==========================================  ===========
Level      Module          Copies  SRAMs                                       Layers
=========  ==============  ======  ==========================================  ===========
slice      ``tcal_slice``  8       6 x fakeram_256x64, 1 x fakeram7_64x256     M1 to M6
top        ``tcal_top``    1       none of its own                             M1 to M7
=========  ==============  ======  ==========================================  ===========

The east four slices are the same layout as the west four, placed mirrored.
The top supplies the slices over M8 and M9 straps.

The requirements estimated about 25,000 cells for a slice and 15,000 for the
top's own logic. The measured counts are listed below, each with the run that
made it. The top's counts are its own cells, without the slices.

====================  ==========  ========  ==================================================
Level                 Stage       Cells     Run
====================  ==========  ========  ==================================================
slice                 synthesis   28,650    ``make synth-slice`` at the RTL freeze, commit
                                            a7721d2 (``build/synth/tcal_slice/counts.txt``)
slice                 placed      34,845    Second Sign-off run record, section 2
top                   synthesis   13,489    ``make synth-top`` (Second Sign-off run record,
                                            section 3)
top                   placed      21,497    Second Sign-off run record, section 3
eight slices and top  synthesis   242,614   Second Sign-off run record, section 3, counted
                                            without buffers and tie cells
====================  ==========  ========  ==================================================

The slice is some 15% over its estimate at synthesis and 39% after placement.
The top is 10% under its estimate at synthesis and 43% over after placement.
The design is neither padded nor cut to meet an estimate.

The ports, packets, registers, records, ordering rules and reset timing are
given in the Interface Specification. The slice's unit boundaries are given in
the Slice Unit Boundaries document, and the bank pipeline in the Bank Pipeline
document.

2. Pixel group size
===================

The parameter ``PIXELS`` (P) sets how many pixels a slice calibrates in one
pass, and is 64. The requirements allow 48 to 96 after trial synthesis. A bank
holds 4P words and the width table P rows, so P = 48 and P = 64 keep seven
SRAMs per slice and 56 in all, with the same address widths. P = 80 and P = 96
would need two macros for each bank and are not implemented.

A column group has 128 pixels and a pass calibrates P of them, so a column
group takes ceil(128 / P) passes. The slice was synthesized at both sizes that
fit the SRAMs, with the results below (Pixel Group run record).

=======================  ==========  ==========
Figure                   P = 48      P = 64
=======================  ==========  ==========
cells per slice          27,862      28,650
cell area per slice      4,270 um2   4,420 um2
SRAMs per slice          7           7
passes per column group  3           2
=======================  ==========  ==========

P = 48 comes nearer the requirements' estimate of a slice (section 1), but by
only 788 cells (2.8%), all of them in the window's offsets and selects, and it
is still 11% over. The SRAMs, more than half of the slice's area, stay the
same, and a quarter of their words would lie unused. The cost is a third pass
per column group, whose 48 places hold only pixels 96 to 127. At the default
``ITER_LIMIT`` of 16 a calibration then runs at most 48 flashes instead of 32,
so it takes up to half as long again. P therefore stays at 64.

3. Data flow
============

3.1 Slice
---------

Hit beats enter the slice's FIFO through pin registers. The window unit
subtracts the pixel's offset from the TDC code and classifies the hit as a
return (fine histogram, bin = code - offset) or ambient (code-density
histogram of the fine code). The steering unit routes each increment to one of
six bank queues and merges increments to the same word. Each bank runs a
read-modify-write pipeline on its single-port SRAM, with forwarding, so a hit
to the word just updated counts at once.

The end-of-flash mark follows the hits through the FIFO and window and enters
every bank queue as a barrier. When every bank has drained up to its barrier,
the control unit runs the sweep pixel by pixel. The sweep unit reads and clears
the pixel's 64 fine bins and forms M0, M1, M2 and the peak. The code-density
unit reads and clears the pixel's 32 code counts, measures each code's width
against the width table, and updates the table row. The control unit sends a
four-word moment record for each pixel and a trailer on ``mom_``.

3.2 Top
-------

The top's units sit in the spine between the two columns of slices, in the
order of the data flow from south to north.

==================  ========  ==================================================================
Unit                Place     Function
==================  ========  ==================================================================
``top_reset``       south     reset synchronizers and the reset pipeline to the slices
``top_ev_in``       south     event link registers, packet decoder, ``ev_ready``
``top_cfg``         south     registers and the ``cfg_`` bus to the slices
``top_wb``          south     table read-back to ``wb_``
``top_hit_dist``    spine     hit lanes up the spine, one register stage per slice row
``top_gather``      middle    round-robin gather of ``mom_`` and ``tbl_``
``top_divide``      middle    centroid and mean square by iterative division
``top_converge``    middle    residual tests, offset updates, freeze, pass sequencer
``top_res``         north     result records to the sensor controller
``top_through``     spine     three ``clk_rd`` register stages of the through bus
==================  ========  ==================================================================

4. Clocks and resets
====================

The clocks are listed below with their targets.

===========  ==============  ===========  =============  ==================================
Clock        Period (func)   Shift        Uncertainty    Domain
===========  ==============  ===========  =============  ==================================
``clk_cal``  888.8 ps        10 ns        27 ps setup,   every register but the through bus
                                          8 ps hold
``clk_rd``   1000 ps         10 ns        30 ps setup,   the three through-bus stages only
                                          8 ps hold
===========  ==============  ===========  =============  ==================================

No signal crosses between the two clocks. ``clk_cal`` enters at the south edge
under the spine and runs up a trunk in the spine to the eight slice clock pins,
at the middle of each slice's spine edge, and to the spine's register groups.
Each slice has its own balanced tree. The top's tree is built to the slice's
insertion delay, taken from the slice's timing view, so that registers on both
sides of a slice boundary see the same edge within 15 ps. ``clk_rd`` enters at
the south edge and is balanced over the three through-bus stages.

Every flop has a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous one. Each reset port is synchronized on both edges by two plain
flops in ``tcal_sync``, and held inactive while ``test_mode`` is 1. The raw
port reaches only the first flop, because a bypass mux past the flops let
synthesis join the raw reset to the synchronized one in a single gate. Port
valid and ready flops
take the synchronized reset directly; every other register takes it through one
or more pipeline registers, and the slices take it through a pipeline along the
spine. The reset is ORed into every clock gate's enable. The minimum reset
length and the edge-by-edge port behaviour are given in the Interface
Specification, section 11.

5. Test
=======

Every flop is a scan flop except the two synchronizer flops of each reset.
A slice has 8 chains. The top has 10 scan inputs: chains 0 to 7 run through
chain i of every slice and the top's own ``clk_cal`` flops, and chains 8 and 9
hold the ``clk_rd`` flops of the through bus. Scan flops are placed by swapping
after the floorplan, and chains are stitched by location after the first
global placement. In ``shift`` mode ``scan_en`` and ``test_mode`` are 1, and
clock gates are forced open through their test enable.

6. Timing budgets
=================

At SS, 0.63 V and 100 C, with 5% OCV, the ``clk_cal`` period leaves 862 ps
after the setup uncertainty. The SRAM's clock-to-output is 218 ps in its
typical-only view, or 240 ps with the 10% derate applied to such views. A path
from an SRAM output therefore carries at most a lane select, a 16-bit add and a
forwarding mux before a register. The P:1 offset selects are pipelined over
two stages, the sweep's products and the code-density multiply over two or
three, and the divisions are iterative.

The through bus has 470 ps from its input pin to the first stage, a full cycle
for each of the two spine segments, and 520 ps from the last stage to its
output pin, so a word crosses in exactly three ``clk_rd`` cycles.

Inside the slice every input is captured by a flop next to its pin and every
output comes straight from a flop, so each path between the levels is a single
wire between registers. The split of those paths between the levels is derived
in the Port Budgets document.

Hold is closed at FF with 8 ps uncertainty. The SRAM inputs need about 50 ps of
hold and room for buffers at their pins. SLVT cells are limited to 35% of each
level's cells, and LVT is the default.

7. Floorplan
============

7.1 Slice
---------

The slice is a rectangle of about 2:1, sized for 46% utilization counting
macros and standard cells. All pins are on the spine-facing edge (east for the
west copy) on M4 and M6, in interface groups, with the clock pin in the middle.
From the spine westward the slice holds the hit path, offsets and steering,
then the fine banks F0 to F3 in two columns, the code-density banks with the
code-density unit, and the width table at the far edge. Macros stand in columns
of two, flush with the north and south core edges, with their pin edges facing
the logic that uses them. The channel in front of a column's pins holds that
column's two bank pipelines, so no more than two 64-bit read-modify-write paths
share one place. A band about 15 um deep is kept free of other logic in front
of the width table's write-data pins for hold buffers. The derived sizes are in
the Floorplan document.

7.2 Top
-------

The top holds two columns of four slices beside a central spine. The spine's
width is sized from the track demand at global route, because the spine is
wire-bound before any logic lands there. Channels between slices and at the
die edges are at most 12 um. The south edge carries ``rd_in_`` in the middle
on M7, ``ev_`` on both sides on M5 and M7, ``wb_``, clocks, resets and scan. The
north edge carries ``rd_out_`` in the middle and ``res_`` beside it. The through
bus runs on M7 in the middle of the spine. The hit lanes and the slice buses
run on M3 and M5 and turn into the slices on M4 and M6. The top routes over
slices on M7 only.

8. Power
========

The slice has M1 and M2 rails, M5 straps over the macros (whose supply pins are
M4 stripes) and M6 straps that are its supply pins. The top has M8 and M9
straps, joined down through M7 to the slices' M6 straps and to the spine's own
grid. The 2% static drop is shared out as 0.5% within a slice and 1.5% from
the top's feed to the slice pins. IR analysis adds 3 mW for each 256x64 SRAM
and 5 mW for each 64x256.

9. Revision B
=============

Two functional changes follow the netlist freeze and ship as revision B beside
the base. Each may add or move at most 1% of a level's instances (250 in a
slice, 150 in the top), and macros, pins, the clock tree and layers stay
frozen.

==========  =======  ========================================================================
Change      Level    Function
==========  =======  ========================================================================
ECO 1       slice    a hit word with the merge mark set counts twice, on the forwarded path too
ECO 2       top      a group converges after two passing iterations in a row, not one
==========  =======  ========================================================================

Revision A already carries the merge mark with every increment to the bank
queues and counts marked words, so ECO 1 changes only the increment and
forwarding sums of the six banks. ECO 2 adds one flop and a few gates per
pixel group. Each level places spare gates, about 0.5% of its placed cells,
among the logic that its change touches: 169 among the slice's banks and 104
among the top's convergence unit (Floorplan, sections 1.7 and 2.6).

Each change is a patch of the frozen RTL in ``eco/``, applied to a copy. The
copy is synthesized, and ``eco/netlist_patch.py`` finds what the routed
netlist of revision A must gain to compute the same: it pairs registers by
name, simulates both netlists over random states, replaces one shared net
where that mends every changed register, and otherwise copies the changed
cones from the new netlist, reusing every net that revision A already has.
New flops take the clock leaf and the scan chain place of a register of the
same unit. For ECO 2 this gives 46 new cells, 8 of them flops (ECO 2 Netlist
Patch run record).
