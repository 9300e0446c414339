.. ------------------------------------------------------------------------------
.. scan_shift.rst         Shift through every chain of the routed levels
.. ------------------------------------------------------------------------------

==================================
Scan Shift Run Record
==================================

1. Run
======

``make scan-shift`` ran at commit 8561674 on the routed netlists that the
sign-off writes under ``build/signoff/tcal_slice/layout`` and
``build/signoff/tcal_top/layout``. The DEF beside each netlist is identical to
``build/slice/final.def`` and ``build/top/final.def``, the layouts of the
Slice Routing and Top Routing records. The slice netlist holds 34,618 cell and
macro instances and the top 20,855 besides its eight slices, so the top was
simulated flat with 297,799. The simulator ran in four states
with zero delay (no specify paths or timing checks), the kit's cell models,
the behavioural SRAM models and four threads.

Each chain is traced in the netlist from its ``scan_out`` back through
buffers, inverters and the QN to SI links of the scan flops to ``scan_in``.
At the top the trace passes through chain k of each slice in turn. The length
is the number of flops, and the output is inverted when flops and inverters
together are odd in number. The L and SL cells that the netlists use (130 in
the slice, 135 at the top) have no model in the kit, so the run writes a
wrapper for each that instantiates its RVT cell.

The benches hold ``scan_en`` and ``test_mode`` at 1 with the resets released,
and run ``clk_cal`` at 20 ns and ``clk_rd`` at 26 ns. Each ``scan_in`` takes
three blocks of 16 bits of 0011 and then a block of hashed bits, which differ
from chain to chain. Every flop starts unknown, so ``scan_out`` turns known
exactly when the first bit shifted in reaches it, which measures the length
in the simulation. Each chain is then compared for as many cycles as the
longest chain has flops.

2. Result
=========

Every chain of both levels traced and passed. The slice's chains are listed
below.

=======  =======  ==========  ========  =========  ===================
Chains   Length   Output      Buffers   Inverters  Known after
=======  =======  ==========  ========  =========  ===================
0 to 7   954      as shifted  109-231   4-32       954 cycles
=======  =======  ==========  ========  =========  ===================

The top's chains are listed below. Chains 0 to 7 run through chain k of
slices 0 to 7 (7,632 flops) and then the top's own flops.

==========  ========  =======  ==========  ==========  ===================
Chains      Clock     Length   Top flops   Output      Known after
==========  ========  =======  ==========  ==========  ===================
0, 4        clk_cal   8,152    520         as shifted  8,152 cycles
1-3, 5-7    clk_cal   8,153    521         inverted    8,153 cycles
8, 9        clk_rd    386      386         as shifted  386 cycles
==========  ========  =======  ==========  ==========  ===================

All 7,632 scan flops of the slice and all 4,938 of the top lie on a chain,
and the top's own share of each chain equals the length in the stitch report.
Every scan enable traces to ``scan_en`` through an even number of inverters,
and every scan clock to its clock port. The run's figures are given below.

===========  ============  ==============  ==========  ======================
Run          Instances     Cycles          Simulation  Result
===========  ============  ==============  ==========  ======================
slice        34,618        1,908           1.7 s       8 of 8 chains pass
top          297,799       16,306 clk_cal  8.0 s       10 of 10 chains pass
                           8,539 clk_rd
selftest     34,618        1,908           1.5 s       fails as it must
===========  ============  ==============  ==========  ======================

The three runs took 26 s in all, traces included, and the top's simulation
peaked at 0.7 GB.

3. Self-test
============

The self-test writes a copy of the slice netlist with the SI pin of flop 100
of chain 3 moved to a net without a driver and the SE pin of flop 200 of
chain 5 tied low (``tests/cases/scan_shift``). It simulates the copy with the
good slice's lengths, so the simulation has to find both faults by itself.
The lines below are from that run.

::

   TRACE FAIL tcal_slice chain 3: untraced after 855 flops: net scan_shift_cut has no driver
   TRACE FAIL tcal_slice chain 5: \u_ctrl.off_raddr[5]$_SDFFE_PP0P_: scan enable tied to 1'b0
   TRACE FAIL tcal_slice: 99 scan flops on no chain
   SCAN FAIL chain 3: output never known, 0 mismatches, 955 unknown
   SCAN FAIL chain 5: output never known, 0 mismatches, 955 unknown
   SCAN FAIL tcal_slice 2 of 8 chains
   selftest: trace failed on chains 3 5, simulation on chains 3 5 (1.5 s)

4. Not checked
==============

The following were not run:

- Capture cycles and test patterns. Only the shift path was exercised.
- Shift with delays. Hold on the shift paths rests on static timing in the
  shift mode.
- Shift with the resets held low. The sign-off configuration expects the
  reset to be held while the chains shift, and this run releases it. The scan
  flops take SI whatever D holds, so no difference is expected.
- Outputs other than ``scan_out``, which are not checked for unknown values.
- A broken link at the top level. The self-test breaks the slice only, while
  the top is traced through the same code.
- The order of the flops within a chain, which a shift test cannot see.

The check reads the sign-off's netlists, so it runs only after a sign-off
of both levels and fails when a layout was built again after it. It is not
part of CI, which does not route.
