.. ------------------------------------------------------------------------------
.. floorplan.rst          Slice and top floorplans, pins, grid and scan
.. ------------------------------------------------------------------------------

==========================
Digby-TCAL Floorplan
==========================

1. Slice
========

The slice is a rectangle about twice as wide as it is tall. The west copy is
described here: its spine is to the east, and the east copies are the same
layout placed mirrored about the y axis. The figures below are computed by
``flow/floorplan.py`` from the synthesized netlist at every run, and the values
in this document are those of the run recorded in ``runs/``.

1.1 Outline
-----------

The height is set by a column of two 256x64 banks and the street between them.
Two banks take 84.0 um, and a street of at least 19 um carries east-west routes
and buffers, so the core is 103.14 um tall, which is 382 rows of 0.27 um.

The width follows from the utilization target of 46%, counting macros and
standard cells over the core:

   width = (cell area + macro area) / (0.46 x 103.14 um)

The cell area counts every flop at the size of its scan twin (SDFHx1 is
0.3645 um2 against 0.2916 um2 for DFFHQNx1), because the flops are swapped
after the floorplan. The macro area is 6 x 16.72 x 42.0 um plus
33.25 x 46.8 um, which is 5,770 um2. The planned 25,000 cells of about
0.16 um2 gave some 4,000 um2, and so a width near 206 um. The synthesized slice
has 28,650 cells of 4,976 um2 (7,632 flops, counted as scan flops), which sets
the core to 226.584 um. The width is rounded up to a multiple of 0.216 um (four
sites). The die adds 0.108 um on each side of the core, because the grid's
outer straps and vias reach about 23 nm past the last rails.

The slice's outline figures are listed below.

==========================  ===============  ==========================================
Figure                      Value            Source
==========================  ===============  ==========================================
core height                 103.14 um        2 x 42.0 um + street, in whole rows
utilization target          46% +- 2%        macros and cells over the core
core width                  226.584 um       area over 0.46 x height, in steps of 0.216 um
core margin                 0.108 um         grid vias at the outer rails
die                         226.800 x        core and margins
                            103.356 um
routing layers              M1 to M6         signals and supplies
==========================  ===============  ==========================================

1.2 Macro columns
-----------------

The macros stand in columns of two, flush with the north and south core edges,
from the west edge eastward in the order of the data flow seen from the spine:
the width table, the code-density banks C0 and C1, then the fine banks F2 and
F3, then F0 and F1. A bank's index is found from its instance name
(``bank_pattern``) and the width table by its master, so no instance name is
written into the scripts.

The fakeram pins lie on the macro's west edge when it is not turned (R0). Every
macro feeds logic to its east (its bank pipeline, the code-density unit or the
sweep), so the pins must face east. The north macro of a column is therefore
mirrored about the y axis (MY), and the south one is turned by 180 degrees
(R180), which also puts both read ports next to the street. No macro is turned
by 90 degrees.

The columns and the channels east of them are listed below, with the west edge
of each column in the die.

============  ==============  ==========  ==========  ==========  =====================================================
Column        North / south   West edge   Width       Channel     Logic in the channel east of it
============  ==============  ==========  ==========  ==========  =====================================================
table         W / none        0.108 um    33.25 um    24.0 um     hold band, code-density unit
density       C1 / C0         57.348 um   16.72 um    14.0 um     the two code-density bank pipelines
fine_high     F3 / F2         88.074 um   16.72 um    14.0 um     the two bank pipelines of F2 and F3
fine_low      F1 / F0         118.800 um  16.72 um    east part   F0 and F1 pipelines, then the hit path, window,
                                                                  steering, sweep and control (90.5 um)
============  ==============  ==========  ==========  ==========  =====================================================

The router reaches a macro pin only on a track of the pin's layer. The banks'
pins are on M4, whose tracks lie at 0.012 um plus multiples of 0.048 um. In a
north macro (MY) they fall on these tracks, but a bank turned by 180 degrees
at the south core edge would put them 12 nm off, and the router found no way
into 417 pins. Each macro therefore moves towards the street by the least step
that puts its pins on the tracks, which is 12 nm for the south banks.

The unit that owns a macro is the instance two levels above it (the unit, then
its SRAM wrapper). Before global placement each column's owners are put in an
inclusive region over the channel east of the column, so that the channel
holds that column's two bank pipelines. The last column's pipelines get a
region 20 um wide at the west end of the east part. Without the regions the
placer spread the bank pipelines over 70 to 100 um towards the steering and
sweep logic. A channel of 14 um holds two 64-bit read-modify-write pipelines
(about 3,000 cells) and leaves room for the 139 pins of each macro to be
reached on M4. The 24 um channel east of the width table holds
the 15 um hold band and the code-density unit, which also uses the area south
of the table.

1.3 Keep-outs
-------------

Every macro has a halo of 1.0 um, a hard placement blockage, and the rows are
cut at the same distance. In front of the width table's 256 write-data pins,
which span 12.24 um, a band 15 um deep is kept free for hold buffers: each of
these pins may need three to five buffers at FF, some 58 to 96 um2 in all.
The band is a soft blockage, so that its taps stay legal and hold repair can
use it. Global placement keeps out of a soft blockage only roughly, so the
stitch stage makes the band hard while it inserts buffers and legalizes, and
soft again before it saves.

1.4 Pins
--------

All pins are on the east edge, alternating between M4 and M6 at a pitch of
0.384 um, so pins on one layer stand 0.768 um apart. ``clk_cal`` is on M6 at
the middle of the edge. The interface groups are stacked outwards from the
clock with a 2 um gap between groups, in the order listed below. An M6 pin that
would fall on an M6 supply strap moves to M4.

========  =====================================  =======
Side      Groups, from the clock outwards        Ports
========  =====================================  =======
south     ``cfg_``, then ``hit_``                97
north     ``rst_cal_n``, ``mom_``, ``tbl_``,     88
          then ``scan_``
========  =====================================  =======

1.5 Power grid
--------------

The slice's supplies are VDD and VSS. The grid is listed below.

=========  =======  ==========  ==========  ==========  =================================
Layer      Dir      Width       Spacing     Pitch       Use
=========  =======  ==========  ==========  ==========  =================================
M1, M2     h        0.018 um                0.54 um     rails along the rows
M5         v        0.120 um    0.072 um    2.16 um     straps, over the macros too
M6         h        0.288 um    0.096 um    5.40 um     straps and the slice's supply pins
=========  =======  ==========  ==========  ==========  =================================

The macros' supply pins are M4 stripes, joined to the M5 straps that cross
them. The static drop budget inside the slice is 0.5% of the supply.
``make slice-ir`` estimates it on the placed slice with the macros' specified
power (3 mW for each 256x64, 5 mW for the 64x256), a toggle rate of 0.1 on
every input and the supply fed along the M6 straps, which gives some 47 mW. The
drop is set by the distance along the thin rails to the next M5 strap. With
the stock pitch of 5.4 um for the M5 straps the worst drop was 0.69%, and with
2.16 um it is 0.30% (0.28% on VSS). Halving the M6 pitch as well gained only
0.01 point, so M6 keeps 5.4 um and its tracks. The estimate is vectorless and
has no clock tree, so sign-off's drop from the workload decides.

1.6 Scan
--------

Every flop is a scan flop. After the floorplan, each DFFHQNx1 to x3 is replaced
by SDFHx1 to x3 of the same threshold voltage. Both give QN = !D while the scan
enable is low, so no register changes polarity and no inverter is needed. In
shift each stage inverts, which the scan patterns must allow for. The scan
enable pin of every flop joins ``scan_en``.

After the first global placement the flops are cut into eight bands of equal
count from south to north. Chain i starts at ``scan_in[i]``, runs west along
the lower half of band i and back east along the upper half, and ends at
``scan_out[i]``, so every chain starts and ends near the pins and the lengths
differ by at most one. The ties that the netlist puts on ``scan_out`` are
removed. Buffer repair then gives ``scan_en`` its buffer tree.

1.7 Spare gates
---------------

Thirteen clusters of spare gates stand among the banks' logic, where the
merged-hit increment of revision B lands, 169 cells or about 0.5% of the
placed slice. Each cluster holds one each of INVx2, BUFx2, NAND2x1, NOR2x1,
AND2x2, OR2x2, XOR2x1, XNOR2x1, AO21x1, OAI21x1, AOI22x1 and MAJx2 in RVT, and a
TIELOx1 that holds all their inputs low. The outputs are open. The clusters are
created after the chains are stitched, at every 1/13th of the banks' cells
taken in name order, so that they follow the banks' own density, and are then
legalized with the rest. They are dont_touch, so that repair leaves them. The
clusters hold no flops, because an ECO flop must be a scan flop on an existing
clock leaf and chain, and is added as a new cell.

1.8 Placement
-------------

Global placement is timing-driven at a target density of 0.6, with one cell
site of padding on each side of every cell. The stitch stage then repairs
slew, capacitance and fanout, repairs setup on the few long nets between units,
legalizes, and reports timing at SS with the mission-mode constraints, which
carry the 5% derate and the 27 ps setup uncertainty. The runs repeat exactly,
whatever the thread count. The placed timing of each netlist is given in the
Slice Placement run record.

1.9 Clock tree
--------------

The tree of ``clk_cal`` is built after placement, with buffers alone
(BUFx4 to BUFx12 in LVT, a BUFx16f at the root), a skew bound of 15 ps and
leaf clusters of at most 24 flops within 20 um. With a bound of 30 ps the
registers at the slice's ports, which stand near the clock pin, came 11.5 ps
ahead of the slice's mean at SS and spread over 32 ps. With 15 ps they are
5.6 ps ahead and spread over 17 ps, and setup at SS gained 19 ps (a bound of
10 ps built the same tree). Clock wires are estimated on
M5. The clock gates' branches are balanced with the rest of the tree.

The seven SRAM clock pins are taken off ``clk_cal`` while the tree is built,
because the tree builder would otherwise give them a macro tree of their own,
clocked well before the flops. Afterwards each SRAM gets a BUFx8 of its own,
fixed in the row at its clock pin and fed from the net that feeds the nearest
leaf buffer, so that it sees about a leaf's latency. Hung directly on a leaf,
the pin's 25 fF slowed that leaf's edges to 236 ps.

The unit regions are removed before the tree is built. They have done their
work in global placement, and kept, they barred every new cell from the
channels: leaf buffers stood up to 40 um from their flops, with edges of
155 ps at TT, and hold buffers could not reach the hold band.

Before the tree, every switching port gets a buffer, which sign-off asks
for. Buffer repair keeps 10% of each slew limit in hand and also gives
``scan_en`` its tree, although case analysis holds it in mission mode.

Once the tree stands, the constraints are read again with the clock tree
marked as built, so that the port budgets count from the mean register
arrival. Setup and hold are then repaired with both the SS and the FF
libraries loaded, with 5 ps of margin on each. The fakeram inputs need 50 ps
of hold, so most of the hold buffers stand in front of the SRAM pins and on
the scan chains.

1.10 Routing
------------

Global routing uses M2 to M6, and clocks M4 to M6. Setup and hold are
repaired again on the global routes, and the router then routes in detail.
Every row is filled (FILLER and FILLERxp5 of each threshold flavour), the
taps are kept, and the layout is streamed to GDS by KLayout with the
platform's layer map, the cells kept as instances. The SRAMs have no GDS and
stay black boxes. The slice's abstract and its timing views at SS, TT and FF
are written from the routed database, each view in a session of its own
corner and from constraints without the driving cells. The same sessions
write the insertion delay from the clock pin at each corner, which the top's
tree is held to.

2. Top
======

2.1 Outline
-----------

The top holds two columns of four slices beside a central spine. Slice s
stands in row s / 2 (counted from the south), in the west column (R0) when s is
even and in the east column (MY) when it is odd, so the two slices of one row
share one stage of the hit distribution. Every slice's pins face the spine.

The top's outline figures are listed below, with W and H the slice's size.

==================  ================================================  ==========================
Figure              Value                                             Note
==================  ================================================  ==========================
die width           2 x 4.86 um + 2 W + spine                         rounded to 0.216 um
die height          2 x 6.21 um + 4 H + 3 x 4.32 um                   core in whole rows
channels            4.32 um between rows, 6.21 um at the north and    at most 12 um
                    south edges, 4.86 um at the east and west edges
spine               the larger of 60 um and the widest pin row        checked at global route
core                the spine, 0.108 um inside the die                rows, taps and cells
routing layers      M1 to M7, M8 and M9 for supplies                  M7 only over the slices
==================  ================================================  ==========================

Rows exist in the spine only, so every cell of the top, tap and repair buffer
stands between the slice columns. Each slice keeps a 1.0 um halo.

2.2 Spine width
---------------

The spine must hold the south and north pin rows and the vertical routes of the
through bus, the hit distribution and the record gather. The pin rows set the
least width: 257 ``rd_in_`` pins on M7 at one track (0.064 um) take 16.4 um, and
the 386 ``ev_`` pins, alternating between M5 at two tracks and M7 at one, take
about 18.5 um more, 47.0 um with the other groups. ``make top-groute`` routes
the placed top globally and reports the overflow and the tightest area. The
spine widths tried are listed below. Every one routed without overflow, and the
tightest areas lie where the slices' pins meet the spine, which a wider spine
does not relieve, so the spine is 60 um.

============  ==========================  ===================  ==============
Spine         Overflow of first routes    Rounds to clear it   Tightest area
============  ==========================  ===================  ==============
60.048 um     283 tracks, 239 edges       8                    99%
66.096 um     4,855 tracks, 1,912 edges   6                    103%
72.144 um     1,522 tracks, 1,041 edges   5                    104%
============  ==========================  ===================  ==============

With the spine at 60.048 um and the slice at 226.800 x 103.356 um the die is
523.368 x 438.966 um.

The slices' pins lie on the slice's own M4 and M6 tracks, and stay on the
top's tracks only where a slice stands on a whole step of both pitches
(0.048 and 0.064 um), so every slice's y is rounded to a multiple of
0.192 um. The mirrored east copies keep the same y, so their pins are on the
tracks too. The channels between rows then measure 4.36 to 4.55 um, and the
north and south channels 6.14 and 6.33 um.

2.3 Pins
--------

The middle group of each edge is centred on the spine, and the group beside it
is split to both of its sides. The scan outputs are on the north edge, because
the chains end in the north row of slices and at the north end of the through
bus. At the south edge the path from slice 7 to ``scan_out`` would cross the
die, some 440 um of wire, which does not fit the 355 ps output budget. The groups are
listed below, from west to east.

========  =====================================================================  ===============
Edge      Groups                                                                 Layers
========  =====================================================================  ===============
south     ``scan_in``, ``scan_en``, ``test_mode``, ``rst_``, ``clk_``, half of   M5 and M7;
          ``ev_``, ``rd_in_``, the other half of ``ev_``, ``wb_``                ``rd_in_`` M7
north     ``scan_out``, half of ``res_``, ``rd_out_``, the other half of         M5 and M7;
          ``res_``                                                               ``rd_out_`` M7
========  =====================================================================  ===============

The through bus's ``rd_in_`` and ``rd_out_`` pins are on M7 at one track.
The M7 supply straps stop short of the die edge, and a pin right above the
end of one has no way down on M7. With such pins the router did not converge
(5 to 7 spacing faults in the ``rd_out_`` row over ten minutes), so a pin that
would fall over an M7 strap pair, with its spacing, moves along to the next
free track.

2.4 Power grid
--------------

The spine has the slice's rails and M5 and M6 straps. M7, M8 and M9 straps run
out to the die edge, and M9 carries the top's supply pins. Over each slice a
grid of its own puts M7 straps four times as dense as in the spine, joined to
the slice's M6 supply pins below and to M8 above. The upper grid is listed
below.

=============  =======  ==========  ==========  ==========
Layer          Dir      Width       Spacing     Pitch
=============  =======  ==========  ==========  ==========
M7, spine      v        0.544 um    0.096 um    10.8 um
M7, slices     v        0.544 um    0.536 um    2.16 um
M8             h        1.600 um    1.100 um    5.4 um
M9             v        1.600 um    1.000 um    10.8 um
=============  =======  ==========  ==========  ==========

Each slice draws about 73 mA (51.4 mW at 0.7 V) through 19 M6 straps a net,
which are 0.288 um wide, so 1.3 ohm/um. Sign-off's drop analysis feeds each
strap's share of a slice's current at the strap's middle, so the grid must
carry about 3.9 mA from one point of every strap. With M7 straps every
10.8 um, a point could lie 5.4 um from the nearest via, and the first grid
(M8 and M9 at 21.6 um) dropped 3.60% on VDD and 3.74% on VSS against the
top's 1.5%, nearly all of it on the slices' M6 pins and the M8 straps next to
them (First Sign-off run record). The denser M7 straps put every point of a pin
within 1.1 um of a via, and M8 at 5.4 um and M9 at 10.8 um each add about
1 mV. The drop is now 0.88% on VDD and 0.79% on VSS (Top Power Grid run
record), and with the slice's own 0.23% stays under the 2% of the
specification.

The vias from M6 to M7 use a cut pitch of 0.34 by 0.08 um and those from M8 to
M9 one of 0.114 um, because the default arrays break the cut spacing rules.

2.5 Scan
--------

The top has ten chains. The netlist runs chain k (0 to 7) from ``scan_in[k]``
through chain k of slice 0, then of slice 1 and so on to slice 7, and on to
``scan_out[k]``. The stitch puts the top's own ``clk_cal`` flops, in eight
shares of equal count, behind slice 7, so that the nets at the slices' scan
inputs stay those of the netlist, which the equivalence check compares at the
slices' pins. Each share is a strip of the spine from west to east, run from
south to north to the scan outputs on the north edge. Chains 8 and 9 hold the
``clk_rd`` flops of the through bus in the same way. The two flops of each reset synchronizer stay plain
flops and are on no chain.

2.6 Spare gates
---------------

Eight clusters of the slice's spare kit, 104 cells or about 0.5% of the top's
placed cells, stand among the convergence unit's logic in the spine, where
the two-iteration rule of revision B lands. They are placed and held as in the
slice.

2.7 Clock trees
---------------

The top builds the trees of ``clk_cal`` and ``clk_rd`` with the slice's
settings. ``clk_rd`` reaches only the top's 774 flops of the through bus and
its three stages, and is balanced like any tree. ``clk_cal`` reaches the
top's own flops and the slices' clock pins, which sit at the middle of the
slices' spine edges. The tree builder counts each slice as one sink with the
insertion delay of its view, and balances it by the view's latest register,
which left the mean of the slices' registers 28 to 47 ps ahead of the top's
registers at SS.

The registers on the two sides of a slice boundary must see the same edge
within 15 ps. These are the slice's 177 port registers, whose inputs come
from its data ports or whose outputs drive them, and the 1,297 registers of
the top that launch into a slice or capture from one. The tree stage puts a
buffer in front of each slice's clock pin, fixed in the spine beside the pin,
where the slice's port registers are over 10 ps ahead of the mean of the
top's facing registers. Its cell is the one of six (BUFx4, BUFx6f and BUFx8
in LVT and RVT) that leaves the larger of the gaps at SS and FF least.

The routes move the slices by up to 45 ps against the top's registers, so the
choice is made again after global routing, on the routed wires' estimates.
For each slice the span of its port registers is set against the span of the
top registers that face that slice, and the buffer at the pin is resized, or
one more is put in front of it, wherever that narrows the widest difference
between them at the worse corner. A weaker BUFx2 gave the pin a 119 ps edge
at SS, which the slice's view does not see, so it is not among the cells.

Both choices rest on estimates, which left slices 2 to 7 of release 1.3's
top 2 to 7 ps late in the flat timing of the signed-off layouts, so the top's
flow trims the same buffers once more on its detailed routes, before the
hold ECO. Both levels are extracted from their DEFs by OpenROAD, as the
sign-off extracts them, with the kit's via resistance, and timed flat, one
session a corner. For each slice, every register pair on a worst path across
its boundary is timed for each choice of cells on the buffers in front of its
clock pin (BUFx3 to BUFx12 in all three flavours, every combination for a
chain of two, and one more buffer in front of a lone one), and the choice
whose worst pair at either corner lies nearest to zero is made, unless the
cells as laid out come within 0.3 ps of it. Only those buffers move and only
their nets are routed again. The stage runs twice, since the tables estimate
an added buffer's wires, and the flat timing of its result is kept with the
layout (``trim/8_trim_SS.tsv`` and ``_FF.tsv``). Most cells move a slice
2.3 to 3.4 times as much at SS as at FF, so a slice whose pairs ask for a
larger shift at FF than at SS keeps part of its gap (Clock Balance run
record, section 6).

A slice's port registers are taken at the arrival at its clock pin plus the
insertion delay that the slice's own flow measured from that pin to them, as
the mean, the earliest and the latest of them. That delay grows with the edge
at the pin, so the slice's flow writes it for edges of 0 to 100 ps and the top
reads it at the edge that its buffer gives. The figures of the final base are
listed below (Third Sign-off and Clock Balance run records).

======  =======================  ==========================  ======================
Corner  All registers, 0 ps      Port registers, 0 ps        Port registers, 100 ps
======  =======================  ==========================  ======================
SS      236.7 ps                 230.5 ps (226.1 to 237.9)   246.5 ps
FF      141.9 ps                 141.5 ps (137.3 to 145.5)   149.3 ps
======  =======================  ==========================  ======================

The top links chain k of each slice to chain k of the next, so each chain of
the slice begins and ends on a pair of neighbouring port registers within
1 ps of the port registers' median latency. They trade places with the flops
that held the ends once the slice's tree is built, since a change of the
chains' order at placement moved the tree and spread the port registers over
31 ps. Every chain keeps its length, 953 or 954 flops.

2.8 Routing
-----------

Signals use M2 to M7 and clocks M4 to M7. The stages after the tree are those
of the slice. The GDS holds the slice's GDS as a cell of its own under the
eight slice instances. Placement blockages and regions are not streamed,
because the slice's macro halos, 1 um past its die, moved the cell's bounding
box, by which sign-off finds the mirrored copies.

3. Stages
=========

Each stage saves an odb and a DEF in ``build/slice`` or ``build/top``, and make
goes on from the first stage whose inputs changed. The stages are listed below.

===================  ======================  ==================================================
Target               Output                  Work
===================  ======================  ==================================================
``*-floorplan``      ``1_floorplan``         outline, macros or slices, keep-outs, taps, pins
``*-grid``           ``2_grid``              power grid
``*-swap``           ``3_swap``              scan flops
``*-place``          ``4_place``             timing-driven global placement
``*-stitch``         ``5_stitch``            chains, buffer repair, legal places, timing
``*-cts``            ``6_cts``               port buffers, clock trees, setup and hold repair
``*-groute``         ``7_groute``            global route, repair on its wires
``*-route``          ``8_route``             detailed route
``top-trim``         ``8_trim``              slice clock buffers trimmed on the detailed
                                             routes against the clock window, in two
                                             rounds (``8_trim1``, then ``8_trim``; tops
                                             only)
``top-hold``         ``8_hold``              hold ECO on the detailed routes, 10 ps in hand
                                             at FF (tops only)
``*-final``          ``final``               fill, final database, netlist, routed timing
``*-gds``            ``final.gds``           GDS merged by KLayout
``slice-abstract``   ``tcal_slice.lef``      the top's view of the slice
``slice-views``      ``tcal_slice_SS.lib``   timing views and insertion delays, one corner
                     ``tcal_slice_TT.lib``   a session
                     ``tcal_slice_FF.lib``
``*-picture``        ``placed.png``          layout pictures
                     ``routed.png``
``slice-ir``         ``reports/ir.rpt``      static drop estimate
===================  ======================  ==================================================

4. Floorplan check
==================

``scripts/check_floorplan.py`` reads a placed DEF, the LEFs and the level's
``floorplan.toml``, and fails unless every item below holds. ``make
slice-check`` and ``make top-check`` run it on the stitched placement, and
``make slice-check-bad`` shows that it rejects ``tests/cases/floorplan_bad``.

=====================  ==========================================================================
Item                   Rule
=====================  ==========================================================================
utilization            slice: cells, taps and macros over the core within 2 points of 46%
macro roles            slice: one width table and banks 0 to 5; top: slices 0 to 7
orientation            no macro turned by 90 degrees; top: even slices R0, odd slices MY
macro edges            slice: every macro stands within one M4 track (0.048 um) of the north or
                       the south core edge
pin edges              slice: every macro's pins face east, where its connected cells lie;
                       top: every slice's pins face the spine
channels               slice: at least 90% of the cells of the units that own a column's macros
                       lie in the channel east of that column
halos, hold band       no cell in a halo; no logic cell in the hold band
channels               top: every channel at most 12 um
pins                   slice: every signal pin on the east edge on M4 or M6; top: each group on
                       its edge and layers, within the spine
layers                 no signal above M6 (slice) or M7 (top), no supply above M6 or M9
scan                   every flop a scan flop but the excluded ones, the given number of chains
                       from ``scan_in[i]`` to ``scan_out[i]``, every scan flop on a chain, every
                       chain of every slice passed once, lengths within one on each clock
=====================  ==========================================================================
