.. ------------------------------------------------------------------------------
.. eco2_patch.rst         First netlist patch of ECO 2 in the top
.. ------------------------------------------------------------------------------

==================================
ECO 2 Netlist Patch Run Record
==================================

1. Run
======

``eco/eco2_top_converge.patch`` was applied to a copy of the frozen RTL, and
the copy was synthesized with the top's settings. ``eco/netlist_patch.py``
then compared the top's routed netlist of revision A (the sign-off layout of
the Second Sign-off run record) with that netlist, simulating both over 65,536
random patterns with ``scan_en`` and ``test_mode`` held at 0. It took 26 s.
Nothing was laid out, and no proof has run on the result yet.

2. Result
=========

The patch touches only the convergence unit. The figures are listed below.

=================================  =====================================
Figure                             Value
=================================  =====================================
endpoints whose function changes   76: the state register (4 bits), the
                                   frozen flags of the 8 groups and the 64
                                   bits of the groups' iteration counts
cells added                        150, of which 8 scan flops
                                   (``passed_before``), 26 inverters and
                                   59 AO32x1
cells that drive nothing after     128, removed
it
limit                              1% of the top's instances
=================================  =====================================

Each new flop takes the clock leaf and the scan chain place of a register of
the same unit (``acks[k]`` or ``all_pass[k]``), so no new clock net and no
new chain is needed.

3. What is open
===============

The search for one shared net to replace, which would mend several
endpoints at once, found none: the enable of each group's iteration count
appears in several nets of revision A, so every count bit gets a gate of its
own, and 64 of the 150 cells are these. A replacement by the AND of two nets
would cut that to a few cells a group. The patched netlist has still to be
proved against the RTL of revision B, laid out on the routed database as a
scripted stage, and signed off with a ``[frozen]`` table. The testbench of
revision B needs the two-iteration rule, which the reference model already
has.
