.. ------------------------------------------------------------------------------
.. eco1_patch.rst         Netlist patch of ECO 1 in the routed slice
.. ------------------------------------------------------------------------------

==================================
ECO 1 Netlist Patch Run Record
==================================

1. Run
======

ECO 1 makes the increment of each lane in stage 2 of the six banks
``stage2_hits + stage2_marks`` (0 to 14) instead of ``stage2_hits``.
``eco/eco1_slice_increment.patch`` changes that one assignment in
``slice_bank``. It was applied to a copy of the frozen RTL in ``build/eco1``,
linted, and synthesized with the slice's recipe (28,820 cells in 5 s).
``eco/eco1_netlist.py`` then patched revision A's routed slice, the netlist of
the final sign-off base, and compared the result with the synthesized netlist
of revision B. Nothing was laid out.

The generator was developed on the previous layout, whose netlist differs only
in the order of the scan links. It gives the same figures on both.

2. Generator
============

Each of the 24 lanes (4 lanes in each of 6 banks) gets a 3-bit adder of its
``stage2_hits`` and ``stage2_marks`` registers, which are found by name. The
scan flops give only QN, so the adder takes complements and hands each sum bit
to the lane adder in the polarity that the old ``stage2_hits`` load read. Its
carry out, bit 3 of the increment, makes bit 3 of the lane adder a full adder.
The cells of one lane are listed below.

=========================  ======================================================
Cell                       Function
=========================  ======================================================
OR2x2                      complement of the carry into bit 1
XNOR2x1                    complement of increment bit 0
XOR2x1, XOR2x1             complement of increment bit 1
MAJx2                      complement of the carry into bit 2
FAx1, INVx1                increment bit 2 (complement) and bit 3
XOR2x1 or XNOR2x1          carry into bit 3 of the lane adder, exclusive-or
                           increment bit 3, once for each polarity read
MAJx2                      carry into bit 4, the majority of old bit 3, the
                           carry into bit 3 and increment bit 3
INVx1 (0 or 1)             a polarity that no net had
=========================  ======================================================

The carry into bit 3 of the lane adder (C) and bit 3 of the old word (O) keep no
name, so they are found by value. The slice is simulated from random register
states and macro outputs, C and O are computed from the ``stage2_hits``,
``stage2_forward`` and ``access_wdata`` registers and the macro's ``rd_out``, and
every net equal to either, or to its complement, is taken. Each gate that reads
them is then simulated with substituted inputs. A gate that forms C & O hands
its loads to the new carry into bit 4 and is removed. A gate that uses C and O
only as C & O, or reads O alone, lies past bit 3, and those pins take the new
carry as well. A gate that uses them only as C ^ O belongs to bit 3's sum, and
its C pins take C ^ increment[3]. Any other gate stops the generator with the
lane and gate named.

The synthesized lane adders differ from lane to lane. 21 lanes have a gate
that forms C & O. 11 lanes use C and O directly past bit 3, for the carry into
bit 5 or 6, and 3 of these have no net for C & O at all. Their bit 4 sum is
rebuilt in place, because its gate takes the new carry on both of its bit 3
pins. These are the 11 lanes of
finding B1 of the Design Review, section 3. In one lane (``g_bank[5]``, lane 3)
the sum gate also reads C & O, and its loads take a new sum instead. The first
version of the generator rewired that gate's C pin alone, and the check found
``g_bank[5].u_bank.access_wdata[51]`` wrong, which only the patterns with
every bit of the lane near 1 showed.

The check simulates revision A's patched netlist, read back from the written
file, and revision B's synthesized netlist from the same register states,
ports and macro outputs, with ``scan_en`` held at 0. Registers pair by name. The
data inputs of every register, clock gate and macro (bus pins bit by bit) and
the output ports other than ``scan_out`` are compared. Six of the eight blocks of
patterns bias the register states and the macro outputs towards 0 or 1, so
that carries run through whole lanes and lanes saturate. Scan and clock pins
must keep their nets. The generator exits with 1 when an endpoint differs,
a scan or clock pin changed its net, or more cells are added than the limit.

3. Result
=========

The figures of the run on the final base are listed below.

=========================================  ==================================
Figure                                     Value
=========================================  ==================================
lanes patched                              24
cells added                                241 (10 in 19 lanes, 11 in 3,
                                           9 in 2)
cells added by type                        73 XOR2x1, 42 XNOR2x1, 48 MAJx2,
                                           24 FAx1, 24 OR2x2, 30 INVx1,
                                           all LVT
cells removed                              29 gates that formed C & O or
                                           drove nothing afterwards
pins rewired                               240 on 208 instances (116 that
                                           read ``stage2_hits``, 52 loads of
                                           C & O, 30 past bit 3, 41 of bit 3
                                           sums, 1 load of a new sum)
added or moved against the limit           241 of 348
instances touched                          478 (added, removed, reconnected)
netlist cells                              34,775 before, 34,987 after
patterns                                   65,536
endpoints compared                         8,556
endpoints differing before the patch       384, every bit of the 24 lanes'
                                           ``access_wdata`` D pins
endpoints differing after the patch        0
scan and clock pins                        23,197, none moved
run time                                   15 s to 18 s, 450 MB
=========================================  ==================================

A run with 131,072 patterns and another seed wrote the same netlist.

4. Checks
=========

The checks of the RTL patch and of the netlist patch are listed below with
their results.

=================================================  ============================================
Check                                              Result
=================================================  ============================================
``patch -p1`` on a copy of ``rtl/``                applies, two hunks in ``slice_bank.sv``
slice lint on the copy (``make lint-slice``)       clean
bank bench of six banks, 118,328 beats, 13,447     0 of 6,145 lane counts differ from the
marked words, the bank cases of the Design         reference model's revision B, marked counts
Specification, section 9.4                         equal, and the frozen RTL differs in 407
revision B slice bench (``tests/bench/slice``      15 of 15 runs pass, and on the frozen RTL 13
with the bench patch) on the patched RTL, in       fail
Verilator
generator, final base                              exit 0, 0 of 8,556 endpoints differ
generator without bit 3 (``--fault bit3``)         exit 1, 384 endpoints differ
generator with ``--limit 200``                     exit 1, 241 cells added against 200
15 directed cases in each of the 24 lanes of the   all 360 right, every lane wrong without
patch, among them an increment of 8 (four marked   bit 3, and 11 lanes wrong with the gates past
hits) on a count of 24                             bit 3 left alone (24 + 8 reads 16 or 0)
equivalence of the patched netlist with revision   equivalent, in 15 s
B's RTL, ``scan_en`` at 0, ``scan_out`` removed
same, netlist without bit 3                        not equivalent after 183 s, first at
                                                   ``g_bank[5].u_bank.u_sram.u_ram.wd_in[52]``
=================================================  ============================================

The bank bench was a scratch testbench, not kept. It drove the six banks as
the steer does and read every word back through the maintenance port. The
directed cases held stage 2 of every lane in the patched netlist at one entry,
forwarded from the access register, and read the access register's D pins.
The before-and-after table below sets revision A beside the patch with and
without bit 3.

=======================================  ==============  ===================  ============
Figure                                   Revision A      Patch without bit 3  Patch
=======================================  ==============  ===================  ============
cells added                              0               168                  241
cells removed                            0               0                    29
pins rewired                             0               116                  240
endpoints differing from revision B      384             384                  0
equivalence with revision B's RTL        not run         not equivalent       equivalent
=======================================  ==============  ===================  ============

The unit testbenches of the counting path take no other RTL folder, so
``tests/unit/slice_count/run.sh`` was run in copies of the repository with the
patched and the frozen RTL. Their scoreboards count a marked word once. The
results are listed below.

=================================================  ==============  ==============
Step                                               Frozen RTL      Patched RTL
=================================================  ==============  ==============
lint of the counting units (5)                     pass            pass
lint of ``tcal_slice``                             fail            fail
``tb_slice_bank``, both simulators                 pass            fail
``tb_slice_count`` at P = 64 and 48, both          pass            fail
simulators
=================================================  ==============  ==============

Every failure on the patched RTL is a marked word that counts twice (for
example ``both_lanes_one_word: word 70 lane 2 reads 4, expected 2``). The lint
of ``tcal_slice`` fails on the frozen RTL too, on the unused ``scan_in``, because
the script lints without the project's waiver file. It is a miss of the script.

5. Commands
===========

The commands were run from the repository's root. ``ECO_RTL`` is the slice's
file list with ``build/eco1/`` before each path.

.. code-block:: sh

   cp -r rtl build/eco1/rtl
   patch -p1 -d build/eco1 < eco/eco1_slice_increment.patch
   make lint-slice BUILD=build/eco1 SLICE_RTL="$ECO_RTL"
   make synth-slice BUILD=build/eco1 SLICE_RTL="$ECO_RTL" SYNTH_THREADS=4
   python3 eco/eco1_netlist.py --liberty $KIT_LIBS $SRAM_LIBS \
     --old /var/cache/digby-tcal/clean_build/signoff/tcal_slice/layout/final.v \
     --new build/eco1/synth/tcal_slice/tcal_slice.v \
     --out build/eco1/final/tcal_slice.v --report build/eco1/final/report.txt

``KIT_LIBS`` and ``SRAM_LIBS`` are the Makefile's (SS corner of LVT, RVT and
SLVT, and the two SRAMs). The revision B slice bench ran in a copy made as
``tests/bench/revb.sh`` makes it, with ``eco1_slice_increment`` and
``revb_bench`` applied, through the copy's ``tests/bench/slice/run.sh``. The proof used the tool include's
``check_equivalence`` with the patched netlist, from which the ``scan_out``
port, its declaration and its assigns had been taken out, the patched RTL, the
clock ``clk_cal`` and the stage hints of revision B's synthesis.

``eco/netlist_patch.py`` gained two things that ECO 2 does not use. The Liberty
reader keeps each bus's direction, and the netlist reader takes plain assigns
where asked, which the sign-off's export writes for ``scan_out``, and writes
them back. Run again on the top, it wrote ECO 2's netlist and report unchanged.

6. What is open
===============

The patch is not placed, routed, timed or signed off. On the path from the
macro, the sum at bit 3 gains an XOR2 between the carry into bit 3 and its
gate, and a MAJx2 replaces the gate that formed C & O. Every new cell is LVT,
so the eight lanes under 100 ps of slack get the new LVT gate that finding B2
asks for. The spare gates of the banks' clusters are not used, which would
lower the count of added cells to about 210. The revision B slice bench has
run on the patched RTL only, not on the patched netlist nor in four states,
and the sign-off's own equivalence check has not run.

The random check is no proof by itself, and the proof ran once, on the final
base's patch. The generator knows the forms of bit 3 found in this netlist,
and stops on any other. Note that ``eco/netlist_patch.py`` compares only the
macros' ``ce_in`` and ``we_in`` pins, because its endpoints leave out bus
pins, and keys a macro's outputs by their net's name, so the two netlists get
different values behind a macro wherever the names differ. The top has no
macro, so ECO 2 is not affected, but that generator would miss a changed
address or write data pin of the slice's SRAMs.
