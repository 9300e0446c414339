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
