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
nets replaced                      1: ``u_converge._2100_``, which feeds
                                   all 76 through 21 loads, now takes its
                                   OR with the complement of revision B's
                                   ``passed_before`` of the staged group
cells added                        46, of which 8 scan flops
                                   (``passed_before``) and 15 inverters
cells removed                      2, which drove nothing afterwards
limit                              1% of the top's instances
=================================  =====================================

Each new flop takes the clock leaf and the scan chain place of a register of
the same unit (``acks[k]`` or ``all_pass[k]``), so no new clock net and no
new chain is needed.

The first version of the generator rebuilt each changed endpoint's last gate
from revision B and added 150 cells, 64 of them one gate for each bit of the
iteration counts. It now first looks, within four cells of an endpoint, for
one net of revision A whose replacement by a net of revision B, or by its AND
or OR with one, mends the endpoint, with the net's complement replaced
alike, and keeps the replacement where it mends endpoints and breaks none.
Every endpoint is then simulated again on the patched netlist, and those
still wrong get their cone from revision B.

3. What is open
===============

Two equivalence runs of the patched netlist against revision B's RTL, with
the slices as boxes and ``scan_en`` and ``test_mode`` held at 0, ended
without an answer: the first after 8 minutes, finding no relation between
the registers without a named reset, and the second, with both resets named
and held for 4 cycles, when its search ran out of its share of a 20-minute
budget. Neither is a pass. Revision A's own top has not been run through
this check either; its sign-off compares it register by register instead. The patched netlist has still to be
proved, laid out on the routed database as a scripted stage, and signed off
with a ``[frozen]`` table. The testbench of revision B needs the
two-iteration rule, which the reference model already has.
