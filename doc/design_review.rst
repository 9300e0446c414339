.. ------------------------------------------------------------------------------
.. design_review.rst      Review findings, fixes and their coverage
.. ------------------------------------------------------------------------------

=============================
Digby-TCAL Design Review
=============================

1. Findings
===========

The plan was reviewed against the requirements before design work began.
Each finding below was shown on a concrete case. The fix is in the interface
specification or the plan, and the last column names the test or run that
covers it.

=====  ========  ==========================================================  ==============================================================  =========================================================
ID     Severity  Failing case                                                Fix                                                             Covered by
=====  ========  ==========================================================  ==============================================================  =========================================================
R1     high      Two groups per column group at P = 64: the second group     Each group's offsets and width rows go out on ``wb_`` and its   Top bench, whole calibration of two groups; model test
                 overwrites the first group's offsets and rows, so half      results on ``res_`` before the next pass; tables are loaded     of R1
                 the pixels never reach ``wb_``.                             or cleared at a group's start.
R2     high      A fine code 20% wide gives the same residual every pass;    The table holds the width estimate and moves by a set           Model test of R2; top bench calibration with a
                 the group never converges and the correction grows.         fraction of measured minus table; a converged group is          nonuniform code density and a frozen group
                                                                             frozen.
R3     high      M0 = 0 for pixels beyond the column group (P = 48) or a     Pixels below ``M0_MIN`` or beyond ``LAST_PIXEL`` are invalid,   Top bench dead pixel and ``LAST_PIXEL`` case; slice
                 dead pixel; M1/0 gives an all-ones centroid.                skip the divide and tests, keep their offsets, are flagged.     bench ``M0_MIN`` case
R4     medium    An empty lane in lane 0 read as a configuration packet.     Empty lane is ``24'h007FFF``; only lane 0 = ``24'hFFFFFF``      Top bench, packets and empty lanes mixed with hits
                                                                             marks a packet.
R5     medium    The sweep read a bank while increments ahead of the mark    The mark enters every bank queue as a barrier; the sweep        Bank pipeline model; slice bench mark behind a full
                 were still queued.                                          starts on a bank when it is drained.                            queue
R6     medium    One ambient increment a cycle needs both code-density       The rate is stated for hits alternating between the two         Slice and top workload runs: ``ambient_ipc``,
                 banks at full load; random order gives less.                banks; the random-order rate is reported.                       ``ambient_random_ipc``, hot pixel, random returns
R7     medium    Flops behind a closed clock gate never saw the              The reset is ORed into every clock gate's enable.               Four-state simulation script: no control output unknown
                 synchronous reset.                                                                                                          after reset
R8     medium    Ports accepted transfers for two edges after the reset      Reset timing at every port is specified edge by edge,           Top bench reset runs, including the first access after
                 and dropped a through-bus word after release.               including the first word carried after release.                 each reset
R9     medium    A 50 ps clock window at the slice boundary fails hold       Top and slice clocks aligned within 15 ps, judged by flat       Flat timing script at SS and FF on every top run
                 at FF on every boundary net.                                timing; views written without the driving cell.
R10    medium    The width table's write-data pins need more hold buffers    A band about 15 um deep is kept free in front of that pin       Slice hold at FF in sign-off; floorplan check of the band
                 than a 5 um halo can hold.                                  span.
R11    high      A pin-flopped ready loses or repeats ``mom_`` and ``tbl_``  Every stream between the levels has a stated ready latency      Slice bench random ``mom_``/``tbl_`` stalls; top bench
                 records under back-pressure.                                and a skid buffer at its receiver.                              random ``wb_``/``res_`` stalls
R12    medium    ECO 1 needed about 200 new instances if revision A          Revision A carries the mark to the bank queues and counts       ECO report of instances added and moved per level
                 dropped the merge mark at the input.                        marked words; spare cells near the FIFO, banks and converge
                                                                             unit.
=====  ========  ==========================================================  ==============================================================  =========================================================

2. Second review
================

A second reading of the plan raised the cases below. Each one held for the
plan, and the specification now settles it.

=====  ========  ==========================================================  ==============================================================  =========================================================
ID     Severity  Failing case                                                Fix                                                             Covered by
=====  ========  ==========================================================  ==============================================================  =========================================================
S1     high      Hits after the end-of-flash mark wait behind the barrier    After ``END_OF_FLASH`` the top drops hit beats, still takes     Top bench hits after ``END_OF_FLASH``; protocol model;
                 and hang the slice, or count with old offsets.              packets, and sends ``READY`` once every slice has swept and     slice bench hits after the mark
                                                                             taken its offsets; a slice drops hits outside COUNT.
S2     high      A reset asserted asynchronously reached synchronous-reset   Both edges of each reset are synchronized by two plain flops    Top bench reset runs at each cycle of a ``wb_`` transfer
                 flops at no fixed time and could let a zero word out on     ahead of every synchronous reset and gate enable; port timing
                 ``wb_``.                                                    restated edge by edge.
S3     high      A hit for a pixel outside the pass was counted in another   A hit whose pixel minus the pass base lies outside 0 to P-1 is  Slice bench hits from all 128 pixels; top bench outside
                 pixel's histogram.                                          dropped and counted.                                            hits
S4     medium    A pixel with few or no ambient hits moved its width row     ``N_MIN``: a width row moves only when both M0 and N reach      Slice bench N = 0 and N below ``N_MIN``; top bench row
                 towards zero.                                               their minimums.                                                 unchanged on ``wb_``
S5     high      A flash without returns left every pixel untested, so an    An iteration passes only when at least ``MIN_TESTED`` pixels    Top bench failed flash; model test
                 unconverged group passed.                                   were tested.
=====  ========  ==========================================================  ==============================================================  =========================================================

3. Revision B
=============

The plan of revision B (Design Specification, section 9) was reviewed against
the requirements in the same way. Each finding below was shown on a concrete
case, and section 9 now carries its fix. Finding B6 came from the layout of
the first netlist patch of ECO 1, after the review, and B7 from the floorplan
check of revision B's layouts.

=====  ========  ==========================================================  ==============================================================  =========================================================
ID     Severity  Failing case                                                Fix                                                             Covered by
=====  ========  ==========================================================  ==============================================================  =========================================================
B1     high      Bank F3, lane 2: a bin at 24 takes one entry of four        Gates that use bit 3 past it take the new carry into bit 4,     ECO 1 Netlist Patch run record, patched slice against
                 marked hits (increment 8). Patched at bit 3 alone, as       and bit 4's sum is rebuilt where no such carry exists. The      revision B's netlist; revision B slice bench on the
                 the plan said, the lane writes 16, because its adder        lanes and the count of touched instances are in                 patched netlist, four marked hits on a bin at 24
                 forms the carry into bit 5 from old bit 3 and the carry     section 9.1, with a case for an increment of 8.
                 into bit 3. 11 of the 24 lanes fail so.
B2     low       The plan had the increment settle well before the macro's   Section 9.1 gives the figures, and the eight lanes under        Revision B slice timing at SS, access-register endpoints
                 output. At SS its bit 3 settles near 550 ps, with the       100 ps of slack take a new LVT gate for the carry into bit 4    of all 24 lanes
                 macro's output at 548 ps, and the new carry into bit 4      rather than an RVT spare.
                 adds 15 to 40 ps on the macro path of every lane, whose
                 slack was 86 to 149 ps.
B3     medium    The revision cannot be read from the block. With merge      Section 9.3 states what the controller must be told and do:     Revision B top bench, ``ITER_LIMIT`` 1 case; model run of
                 mode on, revision A converges no group of the model's       merge mode with revision B only, ``ITER_LIMIT`` of 2 or more,   two groups with merged pairs in both revisions
                 two-group calibration in 16 flashes (revision B in 7),      and one above revision A's value for as many flashes per
                 and an ``ITER_LIMIT`` of 1, usable in revision A,           group (17 by default).
                 converges no group in revision B.
B4     low       The model's scenarios mark single hits, so revision B       Section 9.4 requires stimulus in which a marked word replaces   Revision B top bench, two-group calibration with merged
                 counts hits that never happened. The two-group scenario     two hits of one pixel and code. With such pairs revision B      pairs
                 with 5% marks converges no group in 32 flashes in           converges the two groups in 7 flashes.
                 revision B (6 in revision A), and the revision B
                 scenario opens ``THRESH_W`` to 64 to converge.
B5     low       Each new flop of the convergence unit lengthens its scan    Section 9.2 gives revision B its own chain lengths and scan     Scan shift run on the revision B top
                 chain by one and inverts the chain's output, because        patterns.
                 every scan flop inverts in shift. Revision A's scan
                 patterns fail on each chain that took a flop.
B6     high      The increment adder in front of each lane adder put about   The increment is formed from stage 1's registers and            Revision B slice layout, timing at SS and sign-off
                 five gate levels (OR2, MAJ, FA, INV) in series with it on   registered in stage 2, in ``stage2_hits`` and one new flop per
                 the stage 2 register path, which B2 had judged by the       lane for bit 3, so the lane adder starts from flops again
                 increment's settling time alone. The layout of the first    (section 9.1).
                 netlist patch missed setup at SS by 80 ps (TNS -4,964 ps)
                 from ``stage2_marks[3]`` to ``access_wdata[21]`` of F1,
                 where revision A had 132 ps at sign-off.
B7     low       The ECO stitcher linked each new flop right after the       Each new flop's link is chosen by a least-cost assignment over  Revision B floorplan check, chain balance on the routed
                 register whose clock it took. The partners of many lanes    the chains of its clock, each given the places that bring it    layouts; scan shift on revision B
                 lie on the same chains, so the slice's chains came out 954  to the longest length (ECO Count run record, section 5): 956
                 to 962 flops long and the top's clk_cal chains 520 to 528,  or 957 on each slice chain, 521 to 522 at the top.
                 against the floorplan check's 1.
=====  ========  ==========================================================  ==============================================================  =========================================================

The other cases worked through the plan showed no fault: marked words
forwarded back to back, both lanes marked on one bin, saturation from 65,533,
marked ambient hits, packets and all-ones words in lanes 1 to 15, the
marked-word counts, merged entries of up to 7 hits and 7 marks, a failed flash
after a passing one, a first pass at ``ITER_LIMIT``, ``ITER_LIMIT`` of 0 to 2,
``PASS_START`` (dropped mid-pass) and ``rst_cal_n``, frozen groups, room in the
banks' channels, and ECO 2's 46 cells against 214.

4. Findings from the layouts
============================

The floorplan check judges the band of R10 at placement, where it is empty.
Run on the routed slice of the Third Sign-off, it finds the two cells below.

=====  ========  ==========================================================  ==============================================================  =========================================================
ID     Severity  Failing case                                                Fix                                                             Covered by
=====  ========  ==========================================================  ==============================================================  =========================================================
L1     low       The band that R10 keeps free in front of the width table's  None in revision A or B, whose layouts are signed off: the      Floorplan check on the routed slice (hold band item, 2
                 write-data pins is made hard only while the placement       table's hold buffers have the rest of the band, and the         cells); slice hold at FF in sign-off
                 stage legalizes; the tree stage legalizes against it soft.  slice's hold at FF is positive. A later layout makes the band
                 In the routed slice two cells of the CDU stand in its east  hard in the tree stage's legalization too, as the floorplan
                 edge, 15 um from the table: the full adder u_cdu._06330_    script's comment intends, and lets only the hold buffers in.
                 (FAx1) and the register u_cdu.u4_entry[6] (SDFHx1), which
                 the tree stage moved 0.49 and 0.16 um west, into the band
                 by 0.03 and 0.14 um. Neither is a hold buffer of the
                 table.
=====  ========  ==========================================================  ==============================================================  =========================================================

5. Revision C
=============

The plan of revision C (Design Specification, section 10) was reviewed in
the same way, against the requirements and the released project. Its
findings are listed below, each with the fix that the plan now carries.

=====  ========  ==========================================================  ==============================================================  =========================================================
ID     Severity  Failing case                                                Fix                                                             Covered by
=====  ========  ==========================================================  ==============================================================  =========================================================
M1     medium    Every spare gate stands among the convergence unit. Had     The change is traced on revision B's routed top first: cluster  Revision C sign-off, slack and electrical checks; paths
                 the record register stood at the north edge, an OR2x2       1 stands 3 um from bit 0's cells. If slew or timing failed on   through the changed nets in the Metal-only ECO record
                 would drive some 250 um to the result pins, over the 320    the spare's drive alone, revision C would stay open with the
                 ps slew limit at SS, with no spare buffer allowed.          reason.
M2     high      Revision B's ECO stage removes and places fill again,       A stage of its own (rule 4b) applies pin edits only, holds      Revision C sign-off, [frozen] base_layers and held
                 repairs touched nets by adding or sizing cells, and runs    every other net as a special net and routes the changed nets    layers; nets rerouted and masks in the Metal-only ECO
                 a full detailed route that moves neighbouring wires and     alone; their entries are spliced into revision B's DEF.         record
                 clock trunks.
M3     medium    A clean checkout rebuilds revision B, and the frozen check  The stage checks the rebuilt revision B databases of both       Start check of ``make revc``, and ``make revc-start-bad``,
                 compares only against that rebuild. The GDS carries its     levels against release 1.0's hand-off manifest and stops on a   where it fails on a database with one byte changed
                 write time in every structure header, so even an equal      mismatch (rule 4d). GDS is written without time stamps.
                 layout gets a new hash.
M4     low       The spare takes over the loads of record bit 0, whose       Equivalence is judged against revision C's RTL synthesized,     Revision C sign-off, equivalence check
                 pins are revision B cells, so the netlists of revisions B   which allows the used spare and the loads that it takes over.
                 and C differ in more than the spare gates.
M5     medium    ``PASS_DONE`` ends a pass, but merge mode and               The integration notes give a sequence after each reset, an      Revision C top bench, run ``reset_identify``, with the
                 ``ITER_LIMIT`` must be set before the first flash.          empty pass with ``ITER_LIMIT`` 1, which returns the code        identification after each reset
                                                                             first. Code 0 means revision A, or revision B as released
                                                                             in 1.0.
=====  ========  ==========================================================  ==============================================================  =========================================================

6. The 1.25 GHz grade
=====================

The plan of the grade (Design Specification, section 11) was reviewed in the
same way, against the requirements and the released project. Its findings
are listed below, each with the fix that the plan now carries.

=====  ========  ==========================================================  ==============================================================  =========================================================
ID     Severity  Failing case                                                Fix                                                             Covered by
=====  ========  ==========================================================  ==============================================================  =========================================================
G1     high      Revision B's slice, which revision C holds, has its worst   The loop keeps its latency but may be rebuilt with the          Grade slice sign-off at SS; budget table; bench back-to-
                 path on the lane adders that ECO 1 widened: macro output,   increment formed for both words and the mux after the adders,   back and forwarded-hit runs at +period_ns=0.8
                 forwarding mux, 16-bit lane adder, access write data. At    and the bank macros may be clocked early. The grade's own
                 0.8 ns it misses by 57.0 ps (Grade Budget record), and the  synthesis at 0.8 ns keeps the loop inside its budget (573 ps
                 plan forbade a stage in the loop.                           of 670, 414 ps of 506 from the SRAM), so it is not rebuilt.
G2     high      The closure order spent Vt before the planned register      A logic budget per stage at 0.8 ns in the specification, from   Grade Budget run record and the specification's section
                 stages, from a wrong baseline (46 to 51 ps where the slice  placed and flat timing; RTL first where a stage exceeds it,     11.2
                 has +37.0 and flat timing +31.8 ps).                        then Vt, sizing, regions and macro skew.
G3     high      ``make signoff`` mapped each flat timing step as a whole    Flat setup at SS and hold at FF are a verdict of their own      ``flat-timing``, ``-revb``, ``-revc``, ``-hs``; ``flat-
                 to the pending row that stands for the 15 ps window, so a   that must pass in every revision; only the window stands        timing-bad`` fails on 60 ps more hold uncertainty
                 boundary hold miss at FF would print "open" and pass into   pending, under its own row ``flat_window``.                     (boundary hold -39.4 ps)
                 a release.
G4     medium    Reset, scan and test ports would lose 88.8 ps like the      They keep 40% of the period, 320 ps.                            Port Budgets document, section 4; grade top sign-off,
                 data ports.                                                                                                                 port limits
G5     medium    The drop analysis kept the SRAM power of 1.125 GHz.         3.34 and 5.56 mW per macro in the grade's limits; the grid may  Grade sign-off, ir check of both levels
                                                                             move on a drop report.
G6     medium    A register stage inside the top's iterative divide lowers   The specification checks record throughput and calibration      Top bench workload and calibration runs at +period_ns=0.8
                 its rate.                                                   time in cycles. No stage was added.
G7     low       The grade's scan chains differ from revision C's.           Its own chain table in the integration notes.                   ``make scan-shift-hs`` through every chain
G8     low       The pending row quoted revisions A to C only.               The grade's figure on the ``flat_window`` row.                  ``make flat-window-hs``
G9     low       The grade's views keep revision C's cell names, so a        The manifest and the views' file names say the grade and        ``make handoff`` and ``runs/handoff_manifest.tsv``
                 view's grade cannot be read from its name.                  revision.
=====  ========  ==========================================================  ==============================================================  =========================================================
