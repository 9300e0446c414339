.. ------------------------------------------------------------------------------
.. signoff_revb.rst       Sign-off of revision B's slice and top
.. ------------------------------------------------------------------------------

==================================
Revision B Sign-off Run Record
==================================

1. Runs
=======

``make revb`` at commit 50d7695 built revision B of both levels from revision A's final
databases of the Third Sign-off run (ECO Count run record), and
``signoff run signoff/tcal_slice_b.toml --record`` and then
``signoff run signoff/tcal_top_b.toml --record`` ran every check on them,
in both modes at SS, TT and FF, with revision A's locked limits, a
``[frozen]`` table against revision A's layouts and revision B's own bench
runs. Both gave SIGNOFF PASS, the slice in 11 minutes and the top in 42.

.. code-block:: text

   SIGNOFF PASS tcal_slice_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  equiv        6 of 6 items passed, 90 s
   PASS  frozen       8 of 8 items passed, 185 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS tcal_top_b: 30 passed; not applicable: antenna, rebuilt, faults, record

Three runs of the top before these failed, and each failure was fixed at its
cause:

- The equivalence and RTL checks found the next states of the eight
  ``passed_before`` flags different. The patch generator had taken nets that
  matched revision B's only over patterns in which a pass never begins. It
  now proves each endpoint that its patch reaches, and the proved patch
  passes both checks (ECO Count run record, section 4).
- The bench did not build, because the benches include their files from the
  project's root, where revision A's top tests stand. Revision B's design
  files now put the patched copy first on the include path.
- The hierarchy check found the slice's GDS merged again after its sign-off
  run, with a new time stamp, so the slice was signed off again on it.

2. Timing
=========

The worst slack of each clock in the functional mode is listed below, in ps,
from the sign-off's timing reports. Shift mode gives the same hold figures
and setup slack above 5.5 ns.

================  ========  ========  ========  ========  ========  ========
Level and clock   Setup SS  Setup TT  Setup FF  Hold SS   Hold TT   Hold FF
================  ========  ========  ========  ========  ========  ========
slice             +33.3     +142.1    +182.9    +24.7     +16.1     +7.4
top, clk_cal      +45.5     +181.8    +236.2    +27.5     +16.6     +9.4
top, clk_rd       +115.1    +210.9    +265.5    +9.5      +6.0      +0.1
================  ========  ========  ========  ========  ========  ========

The slice's setup slack fell from +50.7 ps to +33.3 ps at SS, on the lane
adders that ECO 1 widened. The top's worst hold path is revision A's, from
the through bus's input ``rd_in_data[225]``, with 0.1 ps to spare at FF.

3. Other figures
================

Revision B's figures are listed below beside revision A's.

=========================  =====================  =====================
Figure                     Slice, A / B           Top, A / B
=========================  =====================  =====================
cells added, removed       257, 98                36, 0
cells moved, resized       0, 0                   0, 0
placed cells               34,768 / 34,927        20,684 / 20,720
return words per cycle     2.000 / 2.000          16.000 / 16.000
return hits per cycle      2.000 / 2.524          16.000 / 19.957
ambient words per cycle    1.000 / 1.000          8.000 / 8.000
ambient hits per cycle     1.000 / 1.226          8.000 / 9.992
through-bus latency                               3 / 3 cycles
power, workload at TT      51.49 / 51.49 mW       423.28 / 423.32 mW
static drop                0.23% / 0.23%          0.88% / 0.88%
coverage, lines            99.4% / 99.4%          99.1% / 99.2%
coverage, branches         98.1% / 98.1%          97.1% / 97.5%
mutants, all               93.3% / 93.3%          96.7% / 100%
mutants, control           85% / 85%              95% / 90%
=========================  =====================  =====================

Revision B's workload runs mark a quarter of the words as merged pairs, so the
banks count more hits than they take words. Revision B's top bench held the
lane 1 saturation case that revision A's whole run had not (Top Bench Mutant
Kills run record), hence its 100% over all modules.

4. Own scripts
==============

``make checks-revb`` ran the project's scripts on revision B's sign-off
outputs.

=====================  =========================================================
Script                 Result
=====================  =========================================================
four-state reset       XCHECK PASS on both levels' final netlists
SLVT share             4.6% and 2.7% against at most 35%
scan shift             SCAN PASS, 8 chains of the slice (954 to 962 flops) and
                       10 of the top, the new flops included
flat timing            setup +29.0 ps at SS, hold +0.1 ps at FF; clock window
                       -13.2 to +15.9 ps at SS and -17.4 to +16.4 ps at FF,
                       which fails against 15 ps
floorplan checks       fail on chain balance (8 flops), utilization (49.1%)
                       and the hold band (2 cells), see below
=====================  =========================================================

The floorplan check is written for the placed layout, and revision A's routed
slice misses its utilization and hold band targets alike (48.9%, 2 cells).
The chains are unbalanced because each new flop joins its neighbour's chain.
Both failures stand in ``signoff/pending``, with the clock window.
Later, the ECOs chose each new flop's link for the chains' balance, and the
floorplan check judged revision B's placement items at the stage at which
revision A's are judged; both floorplan checks then passed, and the row
``floorplan_revb`` was closed (ECO Count run record, section 5; Release 1.0
run record, section 4).

5. Hand-off
===========

``make handoff`` then wrote the GDS, database, LEF, Liberty at SS, TT and FF,
netlist, SPEF at SS, TT and FF and SDC of both modes for both levels of both
revisions, 48 files, after checking each level's layout against its sign-off.
