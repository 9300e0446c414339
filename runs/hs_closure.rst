.. ------------------------------------------------------------------------------
.. hs_closure.rst         Run record: closure of the 1.25 GHz grade
.. ------------------------------------------------------------------------------

===================================
Digby-TCAL Grade Closure Run Record
===================================

1. Runs
=======

Each run below built both levels of the grade with ``make hs`` (TOOL_THREADS
4) in the working build and was judged by the sign-off command, with
``--only slack,electrical`` between layouts, and by the grade's own checks
(``make checks-hs``). The grade's RTL is revision C's without change (Grade
Budget run record), so every attempt was a layout attempt. A full layout of
both levels took about 5 minutes; a whole sign-off run about 10 minutes for
the slice and 44 for the top.

=======  =======  ===================================================  ==========================================
Run      Commit   Change                                               Outcome
=======  =======  ===================================================  ==========================================
hs0      223ca5a  revision C's RTL through revision A's stages at      slice setup +28.3 ps, hold +6.6 ps; frozen
                  0.8 ns                                               check failed on the outline (227.88 um
                                                                       wide, 186 pins moved) and the die goal
hs1      c96661c  slice core kept at revision B's 226.584 um           slice SIGNOFF PASS; top SIGNOFF PASS; flat
                                                                       hold at FF -4.4 ps, window -46.2..+45.7 ps
hs2      a2b0158  top tree of BUFx8 and BUFx12 alone                   slices balanced; top hold at FF -1.9 ps on
         (part)                                                        the through bus
hs3      a2b0158  top hold margin 10 ps on the global routes           both levels SIGNOFF PASS; flat setup and
                                                                       hold pass; window -22.0..+23.3 ps
=======  =======  ===================================================  ==========================================

2. Outline
==========

The slice's floorplan script sizes the core for 46% utilization, and the
grade's synthesis at 0.8 ns gives 5,032 um2 of cells where revision B's gave
a little less. Run hs0 came out 227.88 um wide against revision B's 226.8 um,
and the sign-off's frozen check failed:

.. code-block:: text

   FAIL  frozen       1 of 3 items passed, 161 s
           fail outline: 2 changes: core (was 0.108 0.27 226.692 103.14, is 0.108 0.27 227.772 103.14), ...

The grade must drop in for revision C, so the floorplan script now takes the
core width from the grade's make file (``--core-width 226.584``). The
slice's utilization is then 47.4% at placement, inside the 46 +- 2% target,
and the top's outline, which follows from the slice's, is revision C's. No
timing figure of the slice moved by more than 5 ps.

3. Clock balance across the slice boundaries
============================================

Run hs1 passed the sign-off of both levels, but the flat timing of the two
failed hold at FF and left the slices' registers 21 to 42 ps later than the
top's at FF:

.. code-block:: text

   worst   hold    -4.4    17      u_wb.u_pins.out_data[27]$_DFF_P_/QN     wb_data[27]
   skew    u_slice_7  out  217  -46.2  -30.4  -46.2  ...link_data[17]...
   latency u_slice_7  327.4  42.4

The port budgets count from the mean clock arrival, which in the flat design
is mostly the slices' registers, so late slices move the output reference
and cost the write-back port its hold margin. The cause was in the top's
tree. The tree stage left six of the eight slices 10.7 to 19.3 ps late
against the top registers that face them, and the stage's slice buffers can
only delay a slice. The top's own registers were reached 0.577 times as fast
at FF as at SS, against 0.615 for the slice branches (revision A's tree:
0.611 and 0.630), because the tree builder had used more weak stages: on the path to
``u_gather.g_slice[0].u_buffer.in_ready``, four of its eleven buffers were
BUFx4, against two in revision A's tree. A slice
could therefore not be placed within the window at both corners by delay
alone: slice 0 was 14.1 ps early at SS and 10.1 ps late at FF at once.

Two changes were tried on the same placed top and left out. Resizing a late
slice's own leaf buffer among BUFx4 to BUFx16f left BUFx4 as the best choice
for slices 0, 1, 4 and 5. A skew bound of 15 ps in place of 30 gave the same
layout to the bit. The change that was kept builds the grade's top tree of
BUFx8 and BUFx12 alone (``HS_TREE_BUFFERS``; revision A's stages keep BUFx4
as well, by default). The table below gives each slice's mean register
latency against the top's own at the end of the top's layout.

=========  =============  =============  =============  =============
Slice      hs1 SS         hs1 FF         hs3 SS         hs3 FF
=========  =============  =============  =============  =============
0          +1.4           +17.4          +1.0           +8.2
1          +2.4           +18.0          +2.1           +8.9
2          +2.9           +18.2          -3.6           +3.9
3          +10.6          +20.7          +0.4           +7.2
4          +5.6           +22.1          -1.8           +9.0
5          +6.6           +22.6          +1.2           +11.8
6          +7.0           +31.1          -2.0           +9.7
7          +7.6           +31.5          +0.4           +11.4
=========  =============  =============  =============  =============

On that tree the through bus's input hold at FF fell to -1.9 ps in the
sign-off (``rd_in_data[145]`` to ``u_through.south_data[145]``), where the
flow's own extraction read +2.4 ps. The grade's top therefore keeps 10 ps of
hold margin in its repair on the global routes (``HS_TOP_HOLD_MARGIN``), not
5 ps, which gave +4.3 ps in the sign-off.

4. Results
==========

Run hs3 is the grade as it stands. Both levels gave SIGNOFF PASS in whole
sign-off runs without the release bars (``tcal_slice_hs`` 29 passed,
``tcal_top_hs`` 30 passed), and the grade's own checks passed but for the
clock window, which stands in ``signoff/pending`` under ``flat_window``. The
grade's steps of ``make signoff`` were then run alone with the release bars
on the same layouts, at commit ``bad1a10`` (``make signoff
SIGNOFF_STEPS="signoff-hs-slice signoff-hs-top ..." SIGNOFF_FLAGS=--release``,
61 minutes), with the figures compared against ``runs/signoff.csv``:

.. code-block:: text

   signoff-hs-slice  PASS    13.1  SIGNOFF PASS tcal_slice_hs: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff-hs-top    PASS    48.0  SIGNOFF PASS tcal_top_hs: 31 passed; not applicable: antenna, rebuilt, faults
   flat-timing-hs    PASS     0.6  flat timing: PASS, 6 of 6 sessions pass
   flat-window-hs    open (flat_window)  clock window: FAIL, 40 blocks and directions over the limit in 4 sessions
   8 of 9 steps passed

The worst slack of each clock, mode and corner is listed below in ps, from
the timing reports of those runs, beside revision C's from the release 1.1
run.

==================  =====  ========  ========  ========  =======  =======  =======
Level               Mode   Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
==================  =====  ========  ========  ========  =======  =======  =======
grade slice         func   +33.3     +148.4    +186.3    +22.9    +15.7    +6.2
grade slice         shift  +5751.7   +5821.4   +5859.3   +22.9    +15.7    +6.2
grade top clk_cal   func   +35.2     +122.3    +170.1    +30.2    +19.0    +8.4
grade top clk_cal   shift  +5611.8   +5711.2   +5771.1   +30.2    +19.0    +8.4
grade top clk_rd    func   +162.1    +245.7    +292.1    +10.2    +9.1     +4.3
grade top clk_rd    shift  +5662.1   +5745.7   +5792.1   +10.2    +9.1     +4.3
C slice (B's)       func   +37.0     +142.0    +182.6    +24.7    +16.1    +6.6
C top clk_cal       func   +46.4     +180.7    +236.0    +27.4    +13.5    +3.2
C top clk_rd        func   +115.1    +210.9    +265.7    +9.9     +6.4     +0.6
==================  =====  ========  ========  ========  =======  =======  =======

The grade's slack is measured at 0.8 ns and revision C's at 0.8888 ns. The
flat timing of the grade (``make flat-timing-hs``) and its other figures are
listed below.

====================================  ======================  ======================
Figure                                Slice                   Top
====================================  ======================  ======================
flat setup at SS, all / across        (flat, both levels)     +28.2 / +88.8 ps
flat hold at FF, all / across         (flat, both levels)     +4.3 / +24.6 ps
clock window, SS and FF               (flat, both levels)     -21.1..+23.3 ps,
                                                              -22.0..+22.3 ps
                                                              (fails, pending)
SLVT share of cells                   5.9%                    3.4%
SLVT at the boundary                  0 of 177 port           3 of 686 drivers of
                                      registers               slice inputs
cells, synthesis / placed             29,030 / 35,283         14,011 / 22,236
hold buffers                          3,621                   3,999
utilization                           49.3% of the core       12.8% of the spine
                                      (cells and macros)      (cells)
power, workload at TT                 57.1 mW                 469.1 mW with slices
static IR drop                        0.27% (limit 0.5%)      0.97% (limit 1.5%)
scan chains                           8 of 957 flops          8 of 521 or 522 on
                                                              clk_cal, 2 of 386
line / branch coverage                99.4 / 98.1%            99.2 / 97.5%
mutants caught, all / control         93.3 / 85%              100 / 95%
====================================  ======================  ======================

The three SLVT drivers of slice inputs in the top stand on paths whose hold
across the boundary at FF is +24.6 ps or more, so they were left in place.
Flat hold at FF is least on the through bus's input (``rd_in_data[194]``,
+4.3 ps), a top-level path, and across the boundaries on a scan input
(+24.6 ps); the functional boundary paths have +43.0 ps or more. The mutant
runs leave the survivors of revision C (slice 16, 29, 91, 98 and 106, top
103), as the grade's RTL and bench are revision C's, so no mutant survives on
the grade alone.

5. Hand-off views
=================

``make handoff`` at commit ``4ccab61`` wrote 84 views, the 60 of revisions A
to C and 24 of the grade in ``build/handoff/c_hs``, each file named by level,
revision and grade (``tcal_top_c_hs_SS.lib``), with the grade in the
manifest's own column. The manifest script refused a copy of that folder in
which one LEF had been renamed ``tcal_top.lef``:

.. code-block:: text

   handoff_manifest: FAIL c_hs/lef/tcal_top.lef: the name does not give the level, revision and grade
   handoff_manifest: FAIL c_hs tcal_top: 0 lef views, 1 expected

The committed manifest stays release 1.1's until release 1.2 is made,
because the grade's views were not judged with the release bars.
Release 1.2's whole run wrote the manifest with the grade's views (Release
1.2 run record, section 7).

6. What was not checked
=======================

The sign-off runs above were made in the working build, not from a clean
checkout; release 1.2's whole run, from a clean checkout of commit
``23218dd``, gave the same verdicts, figures and databases (Release 1.2 run
record, sections 2 to 4). A clean clone of commit
``4ccab61`` with an empty build folder built both levels of the grade with
``make hs`` in 7 minutes, and their routed DEFs equal the working build's to
the byte. The SRAM paths rest on the
typical-only view and are estimates. The DRC ran on the sign-off's windows
only (467 of 2,332 at the top), and the kit has no LVS deck or antenna
rules. Revision A's top was built again from its placed database with the
changed stage scripts and gave the same DEF to the byte; revisions B and C
were not rebuilt here.
