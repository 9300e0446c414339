.. ------------------------------------------------------------------------------
.. flat_timing.rst        Flat timing of the top with its eight slices
.. ------------------------------------------------------------------------------

==================================
Flat Timing Run Record
==================================

1. Run
======

``make flat-timing`` ran at commit 92f363a on the sign-off outputs of the
routed slice and top (the layouts of the Slice Routing and Top Routing runs,
whose DEF files sign-off had judged unchanged). Each session links the top's
final netlist with the slice's, so that every ``u_slice_k`` is the routed
slice, and reads the top's parasitics and the slice's for each copy. It holds
one corner, with the top's constraints of one mode, propagated clocks and the
5% derates that they set. Four sessions are flat (``func`` and ``shift`` at SS
and FF) and two time the slice alone at FF with its own constraints. They ran
two at a time with four threads each. A flat session took 12 to 14 s and a
session alone 1 s, 27 s in all.

The slice's constraints give its SRAMs twice the cell derate (0.90 and 1.10),
because their view is typical only. The top's constraints do not name the
SRAMs, so the script sets that derate in the flat sessions.

The boundary skew of a register pair is the capture register's clock latency
less the launch register's, each taken midway between its early and late
arrival, so that the derates cancel. Pairs are taken from the ten worst
paths to each endpoint through the slice's pins, setup and hold, in each
direction. A clock gate's enable check is no register pair.

2. Result
=========

The check fails. Every setup and hold slack is positive and every endpoint is
timed, but registers on the two sides of every slice boundary are up to
38.3 ps apart, against the 15 ps of the Design Specification, section 4. The
figures of each session are listed below, in ps.

=====  ======  ========  ======  ========  ======  ==============  =======
Mode   Corner  Setup     Hold    Across    Across  Boundary skew   Untimed
                                 setup     hold
=====  ======  ========  ======  ========  ======  ==============  =======
func   SS      +34.8     +21.5   +165.8    +81.2   -33.6 to +38.3  0
func   FF      +220.8    +3.4    +343.7    +15.4   -32.4 to +34.5  0
shift  SS      +5444.7   +21.5   +5632.5   +81.2   -33.6 to +38.3  0
shift  FF      +5674.4   +3.4    +5810.5   +15.4   -32.4 to +34.5  0
=====  ======  ========  ======  ========  ======  ==============  =======

The worst setup path lies inside each slice (the reciprocal's quotient into
``u_cdu.u2_low_high[18]``), as in the slice's own sign-off (+34.9 ps). The
worst hold path is the top's through-bus input ``rd_in_data[165]``, as in the
top's own sign-off (+3.5 ps at FF). Across the boundaries the least hold is
+15.4 ps, from the port ``scan_in[3]`` into slice 0's first chain, and at
least +39.0 ps at every other slice boundary. The top's own sign-off gives
+55.2 ps of setup at SS, which leaves out the paths inside the slices. A path
of the top's own, timed flat, is within 0.1 ps of that figure.

Each slice's largest skew and the mean latency of its registers against the
mean of the top's own ``clk_cal`` registers are listed below, in ps. A
positive skew is a capture register later than its launch register.

=========  =======  =======  =======  =======
Slice      Skew SS  Mean SS  Skew FF  Mean FF
=========  =======  =======  =======  =======
u_slice_0  +33.5    +17.2    +32.8    +17.0
u_slice_1  +35.6    +18.1    +34.5    +17.6
u_slice_2  +38.3    +23.1    -19.8    +5.4
u_slice_3  +34.1    +20.4    +16.2    +3.4
u_slice_4  +27.4    +18.5    +13.5    +0.7
u_slice_5  -27.6    +18.4    +19.3    +0.7
u_slice_6  -27.6    +4.7     +19.3    +6.5
u_slice_7  -33.6    +4.7     -28.6    +6.5
=========  =======  =======  =======  =======

The worst pairs at SS are of this kind:

.. code-block:: text

   FAULT: tcal_top-SS-func: skew 38.3 ps into u_slice_2, from
          u_hit_dist.g_row[1].valid_q[1]$_DFF_P_/CLK to
          u_slice_2/u_hit_in.pin_hit[1]$_SDFF_PP0_/CLK
   FAULT: tcal_top-SS-func: skew -30.6 ps out u_slice_2, from
          u_slice_2/u_ctrl.u_record_out.link_data[0]$_SDFFE_PP0P_/CLK to
          u_gather.g_slice[2].u_buffer.g_entry[0].entry[0]$_DFF_P_/CLK

The hold inside the slice at FF, flat and alone, is listed below in ps. Both
count paths between the slice's own registers. The slice's sign-off figure is
its worst path of all, an input port (``cfg_wdata[23]``) under its port budget,
which the alone session reads at +6.0 ps.

=====  =====  =====  ==========  ========
Mode   Flat   Alone  Alone, all  Sign-off
=====  =====  =====  ==========  ========
func   +7.5   +7.5   +6.0        +6.3
shift  +7.5   +7.5   +6.0        +6.3
=====  =====  =====  ==========  ========

Hold inside the slice is the same flat as alone, in every copy. Its register
pairs share the slice's root buffer, so the pessimism removal takes out all
that the top adds ahead of it. Flat, the slice's worst port path becomes a
path from the top's configuration registers, with +55.7 ps or more.

3. Slice latency against the top
================================

The top's layout placed each slice by the arrival at its clock pin plus the
insertion delay of the slice's timing view. Flat, the slices' registers come
later than that. The figures of slice 0 are listed below, in ps.

============================================  ======  ======
Figure                                        SS      FF
============================================  ======  ======
top's estimate, arrival at the clock pin      281.6   179.1
top's estimate, slice registers               486.5   302.2
flat, output of the top's slice buffer        286.6   183.1
flat, input of the slice's root buffer        295.2   191.4
flat, slice registers                         502.9   311.8
flat less estimate, slice registers           +16.4   +9.6
============================================  ======  ======

The view's clock pin is a small load behind an ideal driver. Flat, the top's
slice buffer also drives the slice's own wire to its root buffer: its output
comes 5.0 ps later at SS than the estimate put the pin, and the wire to the
root buffer adds another 8.6 ps. The slices then sit 4.7 to 23.1 ps after
the top's mean at SS, and for a single pair the spread of the top's own
registers (34.9 ps at SS in the Top Routing run) comes on top. Every boundary
path still meets hold.

The check is left failing. Closing it needs the top's tree balanced against
the flat latency of the slices, for example with the slice buffers chosen by
this check's figures rather than by the views, and the spine registers that
face the slices (``u_hit_dist``, ``u_gather``, ``u_cfg``, ``u_reset``) on
leaves of the same latency.

4. Bad input
============

``make flat-timing-bad`` applies ``tests/cases/flat_timing/fast_clock.patch``
to a copy of the top's mission-mode constraints, which cuts the ``clk_cal``
period by 30% to 622.2 ps, and runs the SS session on it. The check fails on
setup, as it must:

.. code-block:: text

   worst   setup  -231.8  30996  u_slice_0/u_cdu.u_reciprocal.quotient[26]$_SDFFE_PP0P_/QN ...
   fault   setup slack -231.8 ps at u_slice_0/u_cdu.u2_low_high[18]$_DFF_P_/D, 30996 endpoints failing

5. Not checked
==============

The TT corner was not run. Skew is judged on ``clk_cal`` alone, because no
``clk_rd`` path crosses a slice boundary. Pairs beyond the ten worst paths to
an endpoint are not seen. The port budgets of the top's constraints count
from the mean arrival of every register flat, the slices' included, where
the top's own sign-off counts the top's registers alone. The session alone
reads the slice's worst hold 0.3 ps under its sign-off figure and its worst
setup at FF 0.4 ps under. The cause was not found, and clock gate arcs read
without their conditions changed neither. The check is not part of CI.
