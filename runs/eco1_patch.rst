.. ------------------------------------------------------------------------------
.. eco1_patch.rst         Netlist patch of ECO 1 in the routed slice
.. ------------------------------------------------------------------------------

==================================
ECO 1 Netlist Patch Run Record
==================================

1. Run
======

ECO 1 makes the increment of each lane in stage 2 of the six banks the sum of
its hits and marked words (0 to 14) instead of its hits alone. The first
netlist patch built that sum from ``stage2_hits`` and ``stage2_marks`` in front
of each lane adder of the routed slice. Its layout on revision A's database
missed setup at SS by 80 ps (TNS -4,964 ps). The worst path ran from
``g_bank[1].u_bank.stage2_marks[3]`` through the new 3-bit adder (OR2, MAJ, FA,
INV), bit 3 of the lane adder and its carry chain to
``g_bank[1].u_bank.access_wdata[21]``, where revision A had 132 ps. The
increment adder stood in series with the lane adder on the stage 2 register
path (Design Review, section 3, finding B6).

``eco/eco1_slice_increment.patch`` now adds ``stage1_hits`` and
``stage1_marks`` of each lane and registers the sum. Bits 2:0 go into the
``stage2_hits`` flops, whose D inputs alone change, and bit 3 into a new
register ``stage2_carry``, one flop per lane. The lane adder takes
``{stage2_carry[lane], stage2_hits[3*lane +: 3]}``. ``stage2_hits`` has no
other reader in the RTL, and ``stage2_carry`` is loaded with the other stage
registers behind the stage clock gate, so the bank keeps its latency and its
forwarding.

The patch was applied to a copy of the frozen RTL in ``build/eco1b``, linted,
and synthesized with the slice's recipe (28,418 cells, 7,656 of them
registers, 24 more than revision A, in 5 s). ``eco/eco1_netlist.py`` then
patched revision A's routed slice, the netlist of the final sign-off base, and
compared the result with the synthesized netlist of revision B. Nothing was
laid out.

2. Generator
============

Each of the 24 lanes (4 lanes in each of 6 banks) gets a 3-bit adder between
its ``stage1_hits`` and ``stage1_marks`` flops and its ``stage2_hits`` flops,
all found by name. The scan flops give only QN, so the adder takes
complements. A scan flop shows on QN the complement of the D it clocked in,
so the sums must reach the D pins in true polarity, which the full adder's SN
and two exclusive-or gates give without inverters. The 72 inverters that fed
these D pins from ``stage1_hits`` drive nothing afterwards and are removed.
The cells of one lane are listed below.

=========================  ======================================================
Cell                       Function
=========================  ======================================================
OR2x2                      complement of the carry into bit 1
XOR2x1                     increment bit 0, to ``stage2_hits`` D
XOR2x1, XNOR2x1            increment bit 1, to ``stage2_hits`` D
MAJx2                      complement of the carry into bit 2
FAx1                       increment bit 2 (SN) to ``stage2_hits`` D, and
                           bit 3 (CON) to the new flop
SDFHx1                     ``stage2_carry``, whose QN is the complement of
                           increment bit 3
XOR2x1 or XNOR2x1          carry into bit 3 of the lane adder, exclusive-or
                           increment bit 3, once for each polarity read
MAJx2                      carry into bit 4, the majority of old bit 3, the
                           carry into bit 3 and increment bit 3
INVx1 (0 to 2)             a polarity that no net had
=========================  ======================================================

Bit 3 of the lane adder is patched as in the first version. The carry into
bit 3 (C) and bit 3 of the old word (O) are found by value from a simulation
of random register states and macro outputs. A gate that forms C & O hands its
loads to the new carry into bit 4 and is removed, gates that use C and O only
past bit 3 (the 11 lanes of finding B1) take the new carry as well, and the
pins of bit 3's sum that read C take C ^ increment[3]. Increment bit 3 now
comes from the new flop's QN, so the exclusive-or gates take its complement
directly, and an inverter is added only where the carry into bit 4 is built in
true polarity.

Each new flop carries the name of revision B's register
(``g_bank[i].u_bank.stage2_carry[j]$_DFF_P_``) and takes the type, clock net
and scan enable net of one of its lane's three ``stage2_hits`` flops. That is
the flop whose clock leaf has the fewest sinks, among those whose QN drives a
scan input directly. The new flop's SI takes that QN, and the scan input that
it fed takes the new flop's QN.

The check simulates the patched netlist, read back from the written file, and
revision B's synthesized netlist from the same register states, ports and
macro outputs, with ``scan_en`` held at 0. Registers pair by name, the new
flops among them, and a register of revision B that the patched netlist lacks
counts as a difference. The data inputs of every register, clock gate and
macro (bus pins bit by bit) and the output ports other than ``scan_out`` are
compared. Scan and clock pins must keep their nets, except the scan inputs
that the new flops take over. The scan chains are traced from each
``scan_in`` through buffers and inverters and must equal revision A's with
each new flop right after its partner. A new flop's clock must be a net of its
lane's ``stage2_hits`` flops and its scan enable its partner's. The generator
exits with 1 when an endpoint differs, a pin or chain is wrong, or more cells
are added than the limit.

3. Result
=========

The figures of the run on the final base are listed below.

=========================================  ==================================
Figure                                     Value
=========================================  ==================================
lanes patched                              24
cells added                                257 (11 in 18 lanes, 10 in 5,
                                           9 in 1)
cells added by type                        67 XOR2x1, 48 XNOR2x1, 48 MAJx2,
                                           24 FAx1, 24 OR2x2, 22 INVx1, all
                                           LVT, and 24 SDFHx1 (RVT, as their
                                           partners)
new flops                                  24, ``stage2_carry[0]`` to ``[3]``
                                           of each bank
cells removed                              98 (72 inverters that fed
                                           ``stage2_hits``, 26 gates that
                                           formed C & O or drove nothing
                                           afterwards)
pins rewired                               220 on 181 instances (72
                                           ``stage2_hits`` D, 24 scan
                                           inputs, 124 of the lane adders)
added or moved against the limit           257 of 348
instances touched                          536 (added, removed, reconnected)
netlist cells                              34,775 before, 34,934 after
patterns                                   65,536
endpoints compared                         8,580
endpoints differing before the patch       480 (384 ``access_wdata`` D, 72
                                           ``stage2_hits`` D, 24 missing
                                           ``stage2_carry`` flops)
endpoints differing after the patch        0
scan and clock pins                        23,197, none moved but the 24
                                           scan inputs taken over
scan chains                                8 of 954 flops; chains 0, 1, 6
                                           and 7 grow to 961, 959, 958 and
                                           962
clock leaves of the new flops              8 to 15 sinks before, 16 at most
                                           after
run time                                   14 s to 17 s, 450 MB
=========================================  ==================================

A run with 131,072 patterns and another seed wrote the same netlist. The
generator's report lists every new flop with its clock net and chain
neighbours, for example::

  g_bank[1].u_bank.stage2_carry[1]$_DFF_P_: clock clknet_leaf_2_g_bank_1__u_bank__0310_
    of g_bank[1].u_bank.stage2_hits[5]$_DFF_P_, chain between
    g_bank[1].u_bank.stage2_hits[5]$_DFF_P_ and g_bank[1].u_bank.g_entry[1].hits[10]$_DFF_P_

The table below sets the first patch beside this one.

=======================================  ==================  ====================
Figure                                   First patch         Registered increment
=======================================  ==================  ====================
gates in front of the lane adder         about 5 levels      none, flops
cells added                              241                 257
new flops                                0                   24
cells removed                            29                  98
pins rewired                             240                 220
instances touched                        478                 536
endpoints differing from revision B      0 of 8,556          0 of 8,580
equivalence with revision B's RTL        equivalent, 15 s    equivalent, 11 s
setup at SS after layout                 -80 ps, TNS         not laid out
                                         -4,964 ps
=======================================  ==================  ====================

4. Checks
=========

The checks of the RTL patch and of the netlist patch are listed below with
their results.

=================================================  ============================================
Check                                              Result
=================================================  ============================================
``patch -p1`` on a copy of ``rtl/``                applies, four hunks in ``slice_bank.sv``
slice lint on the copy (``make lint-slice``)       clean
revision B slice bench (``tests/bench/revb.sh``)   16 of 16 runs pass in Verilator, and 16 of
on the patched RTL                                 16 in four states
revision B top bench, same call                    15 of 15 runs pass
same slice bench, ``increment`` without            ``merge_lanes`` and ``merge_eight`` fail
``stage2_carry``                                   (``expected 80000020 ... seen 80000018``)
generator, final base                              exit 0, 0 of 8,580 endpoints differ
generator without bit 3 (``--fault bit3``)         exit 1, 408 endpoints differ (384
                                                   ``access_wdata``, 24 missing flops)
generator with bit 0 inverted                      exit 1, 24 endpoints differ, the
(``--fault polarity``)                             ``stage2_hits`` D pins of bit 0
generator without the scan links                   exit 1, 28 chain faults (4 chains out of
(``--fault scan``)                                 order, 24 forks)
generator with ``--limit 200``                     exit 1, 257 cells added against 200
equivalence of the patched netlist with revision   equivalent, in 11 s
B's RTL, ``scan_en`` at 0, ``scan_out`` removed
same, netlist with bit 0 inverted                  not equivalent after 60 s, first at
                                                   ``g_bank[4].u_bank.u_sram.u_ram.wd_in[48]``
edit list of the patched netlist                   257 cells to add, 98 to remove, 1,113 pin
(``eco/netlist_edits.py``)                         connections, written, not applied
=================================================  ============================================

The bench ran with the bench patch whose bank probes read stage 1. In
``merge_lanes`` they saw a largest lane increment of 12, and in
``merge_eight`` every lane of the six banks took four words and four marked
words in one entry. An earlier run with the bench patch before that change
failed the top's ``calibration`` run (seed 2) with the first ECO 1 patch as
with this one, and its probes, which read ``stage2_hits`` and
``stage2_marks``, took (h + m) mod 8 + m for the increment under this patch
(10 where it was 12). Neither remains with the current bench patch.

The bank bench and the directed cases of the first patch, and the unit
testbenches of the counting path, were not run again. The first two drove
stage 2 of the old structure, and the unit testbenches count a marked word
once.

5. Commands
===========

The commands were run from the repository's root. ``ECO_RTL`` is the slice's
file list with ``build/eco1b/`` before each path.

.. code-block:: sh

   cp -r rtl build/eco1b/rtl
   patch -p1 -d build/eco1b < eco/eco1_slice_increment.patch
   make lint-slice BUILD=build/eco1b SLICE_RTL="$ECO_RTL"
   make synth-slice BUILD=build/eco1b SLICE_RTL="$ECO_RTL" SYNTH_THREADS=4
   python3 eco/eco1_netlist.py --liberty $KIT_LIBS $SRAM_LIBS \
     --old /var/cache/digby-tcal/clean_build/signoff/tcal_slice/layout/final.v \
     --new build/eco1b/synth/tcal_slice/tcal_slice.v \
     --out build/eco1b/final/tcal_slice.v --report build/eco1b/final/tcal_slice.txt
   REVB_BUILD=$PWD/build/eco1b/revb_bench/copy tests/bench/revb.sh

``KIT_LIBS`` and ``SRAM_LIBS`` are the Makefile's (SS corner of LVT, RVT and
SLVT, and the two SRAMs). The four-state runs used the copy's
``tests/bench/slice/run.sh --four-state`` with ``tools/`` copied beside it.
The proof used the tool include's ``check_equivalence`` with the patched
netlist less every line that names ``scan_out``, the patched RTL, the clock
``clk_cal``, ``scan_out`` removed from the reference, and the stage hints of
revision B's synthesis.

6. What is open
===============

The patch is not placed, routed, timed or signed off. The increment no longer
lies on the stage 2 register path, but the new majority gate for the carry
into bit 4 does, as on the macro path, and costs about 15 to 40 ps. On the
path to ``g_bank[1].u_bank.access_wdata[21]``, which had 132 ps at revision A's
sign-off, that leaves ample margin, and the layout's timing at SS decides.
Every new gate is LVT. The new flops' scan links (QN to the next SI) are short
paths whose hold the layout must check, and chains 0 and 1 invert their
outputs, so revision B's slice needs its own scan patterns. The spare gates of
the banks' clusters are not used.

The random check is no proof by itself, and the proof ran once, on the final
base's patch. The generator knows the forms of bit 3 found in this netlist,
and stops on any other. The revision B slice bench has run on the patched RTL
only, not on the patched netlist, and the sign-off's own equivalence check has
not run.

Note that ``eco/netlist_patch.py``, the generator of ECO 2, compares only the
macros' ``ce_in`` and ``we_in`` pins, because its endpoints leave out bus pins,
and keys a macro's outputs by their net's name, so the two netlists get
different values behind a macro wherever the names differ. The top has no
macro, so ECO 2 is not affected, but that generator would miss a changed
address or write data pin of the slice's SRAMs. ``eco/eco1_netlist.py``
compares bus pins bit by bit and keys macro outputs by pin.
