.. ------------------------------------------------------------------------------
.. rtl_mends.rst          Run record: window wrap and PASS_START ready mends
.. ------------------------------------------------------------------------------

===============================
Digby-TCAL RTL Mends Run Record
===============================

1. Faults
=========

Two faults of revision A's RTL stood in every revision and in the 1.25 GHz
grade. The slice's window test formed d = code - offset in 16 bits, while an
offset moves modulo 2^15, so a window whose start moved below code 0 (offset
7FC0 or more) never again counted a return. With the default ``OFFSET_INIT``
of 0 and ``TARGET`` of 32.0 bins, every pixel whose returns lie below code 32
lost its window at the first move and sent a wrapped offset to the correction
RAM. The top's ``ev_ready`` followed a packet only once it had left the pin
register, so the link took one beat behind every packet, and behind a
``PASS_START`` that beat was taken before SETUP.

The mends are in commit ``f8f4aa0``. ``slice_window`` keeps a 15-bit
difference and tests bits 14:6, which removes one flop per lane.
``top_ev_in`` lowers ready at the edge that takes a ``PASS_START`` and holds
it low while the ``PASS_START`` waits in the pin register.

2. Bench runs
=============

The locked benches take d modulo 2^15 in both models, check in every top run
that the beat after a legal ``PASS_START`` comes 256 cycles later at the
earliest, and add the top run ``window_wrap``. They were run on the RTL of
``d114977`` (before the mends) and of ``f8f4aa0`` with ``tests/bench/*/run.sh``
in Verilator. The first error of each failing run is listed below.

==========================  ============================================  ==========
Run                         RTL before the mends                          Mended RTL
==========================  ============================================  ==========
top, 8 runs of revision A   FAIL: "a beat was taken 15 cycles after       PASS
                            ``PASS_START``, before SETUP could clear
                            the banks"
top ``window_wrap``         FAIL: the same, then ``PIXEL`` records of     PASS
                            iteration 2 with ``m0_ok`` 0 (slice 2
                            pixel 0: centroid 0 where 8192 is expected)
slice ``ordering``          FAIL: ``mom_`` record of pixel 63 word 0,     PASS
                            98000006 expected, 18000003 seen
slice, other 9 runs         PASS                                          PASS
==========================  ============================================  ==========

On the mended RTL all 16 lines of the top run lists of the patched copies of
revisions B and C pass, and those of the grade's copy pass at 0.8888 ns and
at 0.8 ns. The reference model takes d modulo 2^15 too. Its three new tests
(window edges below code 0, and a pass with returns around code 24 and
``OFFSET_INIT`` 0 that converges with offsets of 7FF7 to 7FF9) fail on the
model before the change and pass after it, with all 179 model tests.

3. Synthesis
============

The cells of the two units in the synthesized netlists of ``d114977`` and of
the mended RTL are listed below (``make synth-slice synth-top``, counted by
instance name). The other units move by a few cells each, because synthesis
maps the whole level again.

==========  ==============  ===============  ===========
Level       Unit            Before           Mended
==========  ==============  ===============  ===========
slice       ``u_window``    4,042            4,027
top         ``u_ev_in``     1,826            1,835
slice       whole level     28,658           28,696
top         whole level     13,494           13,490
==========  ==============  ===============  ===========

4. Layout
=========

Revision A of both levels and both levels of the grade were laid out again
from the mended RTL by their own stage scripts, with the outline, pins, pin
order, macros and floorplan held by the frozen check. Revision B was made
again by ECO 1 and ECO 2 on the new revision A, and revision C by the
metal-only stage on the new revision B. Every stage ran in the working build
at TOOL_THREADS 4. Three stages needed a change, each rerun from the stage
that changed.

ECO 1's generator stopped with "no scan link to join beside
``g_bank[4].u_bank.stage2_carry[3]``": in the new base every stage 2 flop of
that lane had hold buffers on its scan link. Where the chain balance chose the
scan partner, the new flop now takes its clock from any stage 2 flop of the
lane (``e24998a``).

Revision B's slice ECO then ended at -21.2 ps of setup at SS (TNS -96.9 ps),
on bank 0's lane adder from ``access_wdata[48]``. The path ran through five
hold buffers of the base (``hold4070`` to ``hold4074``, 166 ps at SS), put in
on the global routes, while the routed base left 139 ps of hold slack through
them at FF. The ECO now removes hold buffers of the base that lie on paths
still late at SS after its own repair, and repairs their nets again. It
removed 14 of them.

The grade's top ended at -1.1 and -0.9 ps of hold at FF on two through-bus
inputs, 11.5 ps under the global routes' estimate. A hold ECO on the detailed
routes (``flow/top/hold_eco.tcl``) now buffers every register under 10 ps at
FF in the flow's extraction. Its first run passed its limit in seconds to a
timer that counts in ps, and so buffered only those two registers; with the
limit in ps it buffered 86.

Revision A's top had passed in the working build (+9.8 ps of hold in the
sign-off's slack check), but that build had synthesized the top in the same
make call that built the slice's timing views, which the top's synthesis
therefore did not read. The first release run of ``ca878c7`` synthesized it
with them, as every clean run does, and its layout missed hold in the
sign-off's extraction on the through bus's input ``rd_in_data[232]``::

   FAIL  slack        32 of 36 items passed, 695 s
           fail hold/func/FF: -0.002619 ns (at least 0), rd_in_data[232] to u_through.south_data[232]$_DFF_P_/D; 4 of 10739 endpoints miss, by 0.005751 ns in all

That run was stopped. Every top now ends with the same hold ECO
(``3fe258b``): revision A's top buffered 54 registers. The working build's
top was then synthesized again with the views, equal to the release run's
netlist by SHA-256, and revisions B and C were made again on it.

=========================  ====================  ====================  ===========================
Flow figure (ps)           Before the change     After                 Stage
=========================  ====================  ====================  ===========================
revision B slice, setup    -21.2 at SS           +20.7 at SS           ECO's routed timing
revision B slice, hold     +5.8 at FF            +8.6 at FF            ECO's routed timing
grade top, hold            -1.1 at FF            +10.0 at FF           final, flow's extraction
revision A top, hold       -2.6 at FF            +10.3 at FF           sign-off before, flow after
=========================  ====================  ====================  ===========================

The sign-off's slack check then passed on all seven layouts of the working
build (``--only slack,electrical``). Setup at SS and the worst hold, in ps,
are listed below.

==============  ==========  =========  ================================================================
Configuration   Setup       Hold       Worst hold path
==============  ==========  =========  ================================================================
tcal_slice      +43.2       +8.6
tcal_top        +104.6      +3.4       ``scan_in[8]`` to ``u_through.south_data[85]`` SI, FF
tcal_slice_b    +34.6       +7.7
tcal_top_b      +103.3      +0.8       ``u_converge.trailers[3]`` to ``passed_before[0]`` SI, FF
tcal_top_c      +103.3      +0.8       the same
tcal_slice_hs   +30.2       +7.0
tcal_top_hs     +29.3       +6.0
==============  ==========  =========  ================================================================

Revision B's top holds at +0.8 ps at FF on the scan link into ECO 2's new
flop ``passed_before[0]``, which the ECO's repair on the placement estimate
left at its 5 ps margin; it was left as it is.

Revision C's stage took spare ``spare_converge_7_5`` (OR2x2), 15.6 um from
record bit 0's cells, and rerouted ``u_res._009_``, ``u_res._025_`` (record bit
62), ``spare_converge_7_low`` and the new ``revc_record_code_0``. Its masks
differ from revision B's in M1 to M7 and V1 to V6, and M8, V7 and above are
unchanged: ``u_res._025_`` kept its wire and gained the spare's pin in a route
up to M7.

5. Not done or not checked
==========================

No mutant was drawn in the two mends' lines beyond the sign-off's own draw;
the top's mutant runs on revisions A, B and C left the survivor 103 that they
left before, and the slice's its five (Slice and Top Bench Mutant Kills run
records). The sign-off figures of the released layouts are in the Release 1.3
run record.
