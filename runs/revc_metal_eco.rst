.. ------------------------------------------------------------------------------
.. revc_metal_eco.rst     Run record: revision C's metal-only ECO
.. ------------------------------------------------------------------------------

=====================================
Digby-TCAL Metal-only ECO Run Record
=====================================

1. Change
=========

Revision C puts the revision code 8'h01 into bits 7:0 of every ``PASS_DONE``
record (Design Specification, section 10). Only bit 0 is set, and record bit
62 is set in ``PASS_DONE`` alone, so the new bit 0 is the old one ORed with
bit 62. The stage ran as ``make revc`` on revision B's routed top, in the
working build of commit 031eced with TOOL_THREADS 4. The trace of revision B's
top that chose the gate is listed below (``build/revc/top/spares.txt``).

=============================  ============================================================
Item                           Revision B's routed top
=============================  ============================================================
record bit 0                   net ``u_res._009_``, AO332x1 ``u_res._110_`` at (266.2, 166.3)
its loads                      ``u_res.u_pins._337_/A1`` (select ahead of ``out_data[0]``) at
                               (260.1, 170.6), ``u_res.u_pins.spare_data[0]/D`` at (260.2, 169.8)
record bit 62                  net ``u_res._025_``, AO21x2 ``u_res._126_`` at (265.3, 157.4), 24
                               loads; its buffered copy ``net2631`` (BUFx5, 28 loads) passes
                               13.6 um from the spare, ``u_res._025_`` 4.4 um
nearest cluster                ``spare_converge_1``, 2.8 um from bit 0's cells; the others
                               stand 17 to 30 um away
spare used                     ``spare_converge_1_5``, OR2x2 at (262.4, 165.5)
=============================  ============================================================

The stage first checked the rebuilt revision B databases against release
1.0's hand-off manifest (START CHECK PASS, both levels at the released
SHA-256). With a byte of the top's database changed, ``make revc-start-bad``
saw the check fail on that database, as it must.

2. Stage
========

The netlist patch changes five pin connections and no cell. In a scratch
session on revision B's database, every routed net but the changed ones was
made a special net with its 424,042 shapes as special wires, which the router
holds. ``u_res._025_``, which keeps its wire, was routed first and gained a
branch to the spare's B pin. The three nets without wire (``u_res._009_``,
now driving only the spare's A pin, the cluster's tie net and the new net
``revc_record_code_0``) were then routed on M2 to M4 only. The router ended
with no violation and no cell added. The four nets' entries were spliced into
revision B's DEF, whose other lines stay as they are, and the database read
from that DEF writes the same DEF again.

=====================================  =============================================
Figure                                 Value
=====================================  =============================================
spares used                            1 (OR2x2 ``spare_converge_1_5``)
cells added, removed, moved, resized   0, 0, 0, 0 (ECO count: 3 reconnected, 1 spare)
pin connections changed                5
nets changed and rerouted              4: ``u_res._009_``, ``u_res._025_``,
                                       ``spare_converge_1_low``, ``revc_record_code_0``
nets held                              22,001
router violations                      0
=====================================  =============================================

The first route took bit 62 from its buffered copy ``net2631``, whose new
branch ran over M6 and M7, and let the new net climb to M5. Taking bit 62
from the copy that passes nearest the spare, and routing the nets without
wire on M2 to M4 after the one that kept its wire, left M5 and above as in
revision B. Routing all four nets at once on M2 to M4 was tried too: it
routed ``u_res._025_`` anew, off its M5 wire, so that M5 changed.

3. Masks
========

``eco/mask_diff.py`` XORs the top's own shapes and the instances found in one
GDS only, layer by layer, after checking that every other cell (the slices,
the kit's cells, the vias) is the same in both files. The layers that differ
from revision B's top are listed below.

.. code-block:: text

   M1       drawing     19/0       29 pieces     0.0115 um2
   M2       drawing     20/0       26 pieces     0.2006 um2
   V1       drawing     21/0       29 pieces     0.0094 um2
   V2       drawing     25/0       29 pieces     0.0094 um2
   M3       drawing     30/0       12 pieces     0.2034 um2
   V3       drawing     35/0        9 pieces     0.0039 um2
   M4       drawing     40/0        5 pieces     0.2056 um2
   V4       drawing     45/0        2 pieces     0.0006 um2
   masks that differ: 8 (M1 M2 M3 M4 V1 V2 V3 V4)

M1 changes only by the landing pads of the new VIA12s on the cells' pins.
The base layers, M5 to M9, V5 to V9 and Pad are equal. On revision B's top
against revision A's, whose ECO added cells, the comparison fails on the base
layers, as it must (``make revc-masks-bad``: ``FAULT base layer Active
drawing differs`` among others, ``MASK DIFF FAIL``).

4. Timing
=========

The stage's own timing of the database read from the spliced DEF (both
corners in one session, extracted parasitics) gives the paths through the
changed nets below. The spare's drive alone carries the new paths.

==========================  =============  ============
Net                         Setup at SS    Hold at FF
==========================  =============  ============
``revc_record_code_0``      +81.0 ps       +69.7 ps
``u_res._009_``             +81.0 ps       +69.7 ps
``u_res._025_``             +85.7 ps       +114.3 ps
``spare_converge_1_low``    no path        no path
==========================  =============  ============

The design's worst slacks in that report are those of revision B's ECO stage
to the tenth of a ps (+36.1 ps setup at SS, -6.1 ps hold at FF in the flow's
two-corner session, where the sign-off gives +3.2 ps).

At the spare's output the report gives a fanout of 2, 2.3 fF and a slew of
27.2 ps at SS (10.5 ps at FF), against the 320 ps limit (finding M1).

5. Sign-off
===========

``signoff run signoff/tcal_top_c.toml --release`` ran on the working build at
commit 713099c, after revision B's slice had been signed off again on its GDS
written without time stamps (``SIGNOFF PASS tcal_slice_b: 30 passed``). It
printed the lines below.

.. code-block:: text

   PASS  frozen       17 of 17 items passed, 481 s
           note: layer/M5: frozen.except allows 1 changes
   PASS  drc          3 of 3 items passed, 3293 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tcal_top_c: 31 passed; not applicable: antenna, rebuilt, faults

An earlier run without ``except`` failed frozen on one item, ``layer/M5: 1
changes: u_res._025_ (VIA45 new at 267.036 165.564)``. That via joins the
net's new M4 branch to its own M5 wire, and its M5 enclosure lies inside that
wire, so the M5 mask is unchanged (section 3). ``u_res._025_`` is now
excepted from the frozen layers with that reason. The frozen figures were
``cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0
nets_rerouted=4``. The worst slack per clock and corner, from the run's
timing reports, is listed below against release 1.0's revision B top.

===============  ============================  ============================
Clock, check     Revision B (release 1.0)      Revision C
===============  ============================  ============================
clk_cal setup    +46.4 / +180.7 / +236.8 ps    +46.4 / +180.7 / +236.0 ps
clk_cal hold     +27.4 / +13.5 / +3.2 ps       +27.4 / +13.5 / +3.2 ps
clk_rd setup     +115.1 / +210.9 / +265.7 ps   +115.1 / +210.9 / +265.7 ps
clk_rd hold      +9.9 / +6.4 / +0.6 ps         +9.9 / +6.4 / +0.6 ps
===============  ============================  ============================

Each cell gives SS / TT / FF in both modes (shift has the same hold). Only
the FF setup of clk_cal moved, by 0.8 ps. Equivalence with revision C's RTL
synthesized passed, and so did the bench (12 runs), coverage (99.2% of lines,
97.5% of branches), mutants (30 of 30, 19 of 20, survivor 103 as in revision
B), gate-level simulation (24 of 24), electrical (13 of 13) and power (423.3
mW with slices, as in revision B).

Revision C's own checks then ran on the same build, with the results below.

======================  =======  ============================================================
Step                    Verdict  Figure
======================  =======  ============================================================
``eco-count-revc``      PASS     0 added, moved or resized of 207; 3 reconnected, 1 spare
``xcheck-revc``         PASS     ``XCHECK PASS tcal_top`` on the signed-off netlists
``vt-check-revc``       PASS     SLVT share 2.7%
``scan-shift-revc``     PASS     ``SCAN PASS tcal_top 10 chains``
``floorplan-revc``      PASS     14 of 14 items; chains 522 x 7, 521, 386 x 2
``flat-timing-revc``    open     setup SS +31.8 ps, hold FF +0.5 ps; clock window -13.4 to
                                 +15.9 ps at SS and -17.4 to +16.4 ps at FF against 15 ps
``revc-start-bad``      PASS     the start check failed on a database with one byte changed
======================  =======  ============================================================

The clock window stays open under ``flat_timing`` in ``signoff/pending``,
with the same figures as revision B.

6. GDS time stamps
==================

``flow/gds.py`` now writes GDS without time stamps. Rebuilt on this build,
each GDS of revisions A and B was compared record by record with its copy in
release 1.0's hand-off folder (``scripts/gds_stamps.py``). All four differ
only in their time stamps (1 BGNLIB and 236 BGNSTR records in each slice,
1 and 256 in each top), so the SHA-256 of ``a/gds/tcal_slice.gds``,
``a/gds/tcal_top.gds``, ``b/gds/tcal_slice.gds`` and ``b/gds/tcal_top.gds``
will change in release 1.1 for that reason alone. Revision C's GDS, rebuilt
twice, gave the same SHA-256 both times. The script fails on revision B's
and revision C's tops (``GDS DIFFER: record 9154761 (0x1206) differs``).

7. Not run or not checked
=========================

- Every figure above comes from the working build, where the revision A and
  B layouts are those of release 1.0 (their databases have the released
  SHA-256) and revision C was built by ``make revc``. Release 1.1's whole
  run, made later from a clean checkout, is in the Release 1.1 run record.
- The stage's own timing uses both corners in one session. The sign-off's
  one-corner runs give the figures of section 5.
- The mutant draw held no mutant of the revision code. The revision C bench,
  applied alone to a copy of revision B's RTL, failed ``reset_identify`` at
  the first ``PASS_DONE`` with ``PASS_DONE record (res_ word 521,
  4000000000000000) carries revision code 00, revision C's is 01``, and its
  identification read code 00.
