.. ------------------------------------------------------------------------------
.. rtl_freeze.rst         Register-transfer freeze of revision A
.. ------------------------------------------------------------------------------

==================================
RTL Freeze Record
==================================

1. Freeze
=========

The RTL of both levels (``rtl/``) is frozen at commit a7721d2. Its last
functional change was commit 5d72a3e (the reset synchronizer holds its first
stage in test mode), which the first whole sign-off called for. Commit a7721d2
changed one comment in the bank, and synthesis gave the same slice netlist
byte for byte.

The freeze stands on these runs of the frozen RTL:

==========================================  ===============================================
Run                                         Result
==========================================  ===============================================
slice sign-off, whole                       SIGNOFF PASS (Second Sign-off run record)
top sign-off, whole                         SIGNOFF PASS (Second Sign-off run record)
benches, coverage and mutants of both       pass in the sign-off runs; slice coverage
levels                                      99.4% of lines, 98.1% of branches
reference model tests                       177 pass (CI)
four-state reset check, scan shift,         run on the final layouts (Second Sign-off
floorplan and SLVT checks                   run record)
==========================================  ===============================================

2. Rules after the freeze
=========================

A later change to ``rtl/`` needs a reason from a report, a review finding or
a failing test, named in its commit. Revision B is no change to ``rtl/``: its
two changes are patches in ``eco/`` that make applies to a copy, with scripts
that edit the routed databases of revision A, as the Design Specification,
section 9, states.
