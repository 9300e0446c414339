.. ------------------------------------------------------------------------------
.. budgets.rst            Port budgets of the slice and the top
.. ------------------------------------------------------------------------------

==========================
Digby-TCAL Port Budgets
==========================

1. Slice ports
==============

Every slice input is captured by a flop next to its pin, and every output
comes straight from a flop (Interface Specification, section 7). A path
between the levels is therefore one wire from a register of one level to a
register of the other. At SS (0.63 V, 100 C) such a path has the clk_cal
period less the setup uncertainty, 888.8 - 27 = 861.8 ps, and this time is
split between the top and the slice.

The split is given in the table below. The top's share runs from its launch
register to the slice pin, or from the slice pin into its capture register
with setup. The slice's share is the rest of the path inside the slice.

=====================  ========  ===============================================
Share                  Budget    Path
=====================  ========  ===============================================
Top                    561.8 ps  spine register, repeated spine wire, slice pin
Slice                  300.0 ps  slice pin, port buffer, pin flop (with setup)
Sum                    861.8 ps  period less setup uncertainty
=====================  ========  ===============================================

The top takes the larger share because its side holds the long wire. A hit
lane or record bus runs from a register group in the spine to the spine-facing
edge of a slice up to one and a half slice heights away, about 200 um of
repeated wire, and the spine is the most crowded region of the die. The
slice's side is short. An SDFHx1 at the pin, a BUFx2 port buffer and a 10 fF
load take about 50 ps from an input pin to the flop (setup included) and about
100 ps from the flop to an output pin at SS (LVT, timed alone, without wires
or clock skew). The rest of the 300 ps covers the wire from pin to flop and
the flop's distance from the slice's mean clock arrival.

The slice's constraints (``constraints/tcal_slice_func.sdc``) therefore put
561.8 ps outside every data pin, as ``set_input_delay -max`` and
``set_output_delay -max`` counted from the slice's mean clock arrival, with a
minimum of 0. Its sign-off configuration holds the same figures as port
limits. The reset input ``rst_cal_n`` and the scan pins have the same budget,
because they also come from or go to registers of the top.

2. Slice ports in scan shift
============================

In scan shift the period is 10 ns. The top's share is 40% of it (4000 ps), as
at the top's own ports, and the slice has the remaining 5973 ps.

3. Top ports
============

The top's budgets follow the requirements and are fixed in its limits. They
count from the mean clock arrival at the registers. The table below lists them
for mission mode. The budgets of 355.52 ps and 400 ps are 40% of the
period. In scan shift every port has 40% of its clock's period.

===========================================================  =======  =========  =========
Ports                                                        Clock    Budget     Direction
===========================================================  =======  =========  =========
``ev_valid``, ``ev_data``                                    clk_cal  400 ps     in
``ev_ready``                                                 clk_cal  400 ps     out
``wb_valid``, ``wb_data``                                    clk_cal  445 ps     out
``wb_ready``                                                 clk_cal  445 ps     in
``res_valid``, ``res_data``                                  clk_cal  355 ps     out
``res_ready``                                                clk_cal  355 ps     in
``rd_in_valid``, ``rd_in_data``                              clk_rd   500 ps     in
``rd_out_valid``, ``rd_out_data``                            clk_rd   450 ps     out
``rst_cal_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``  clk_cal  355.52 ps  in
``scan_out[7:0]``                                            clk_cal  355.52 ps  out
``rst_rd_n``, ``scan_in[9:8]``                               clk_rd   400 ps     in
``scan_out[9:8]``                                            clk_rd   400 ps     out
===========================================================  =======  =========  =========

Every data input is driven by a BUFx2_ASAP7_75t_R, each clock by a
BUFx4_ASAP7_75t_R, and every output drives 10 fF. The slice is timed with the
same drivers and load.

4. The 1.25 GHz grade
=====================

At 0.8 ns a path between the levels has 800 - 27 = 773 ps at SS. The slice
keeps its 300 ps, because its side (pin, port buffer and pin flop) does not
shrink with the clock, and the top's share falls by the whole 88.8 ps to
473 ps. The grade's slice constraints (``constraints/tcal_slice_hs_func.sdc``)
therefore put 473 ps outside every data pin, and its sign-off configuration
holds the same figure as the port limit. In revision C's flat timing the
boundary paths had at least 171 ps of setup slack at 0.8888 ns, so the top's
side fits in the smaller share.

=====================  ========  ===============================================
Share                  Budget    Path
=====================  ========  ===============================================
Top                    473.0 ps  spine register, repeated spine wire, slice pin
Slice                  300.0 ps  slice pin, port buffer, pin flop (with setup)
Sum                    773.0 ps  period less setup uncertainty
=====================  ========  ===============================================

The top's own ports keep the external delays of section 3 in ps. Only the
reset, scan and test ports, whose budget is 40% of the period, change with
the clock, as listed below. The ``clk_rd`` ports and scan shift are as in
sections 2 and 3.

===========================================================  =======  ======  =========
Ports                                                        Clock    Budget  Direction
===========================================================  =======  ======  =========
``rst_cal_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``  clk_cal  320 ps  in
``scan_out[7:0]``                                            clk_cal  320 ps  out
===========================================================  =======  ======  =========
