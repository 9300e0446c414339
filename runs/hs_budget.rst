.. ------------------------------------------------------------------------------
.. hs_budget.rst          Run record: logic budgets of the 1.25 GHz grade
.. ------------------------------------------------------------------------------

==================================
Digby-TCAL Grade Budget Run Record
==================================

1. Runs
=======

The grade runs ``clk_cal`` at 0.8 ns. Before any closure step, the worst
setup path into each unit was timed at SS in three views, each by
``scripts/budget/unit_paths.tcl`` (``make hs-budget``, TOOL_THREADS 4).

* Revision C's signed-off netlists (revision B's slice, revision C's top),
  with the sign-off's SS parasitics, under the grade's mission-mode
  constraints. The slice was timed alone and the top flat with its eight
  slices. These are the netlists of the release 1.1 build, synthesized and
  repaired for 0.8888 ns.
* The grade's own levels, placed (stage ``5_stitch``, placement parasitics,
  ideal clocks), built by ``make hs`` at commit ``c96661c`` from revision C's
  RTL with no change, synthesized and repaired for 0.8 ns.
* The grade's routed slice, with the SS parasitics of its sign-off run at
  the same commit.

For each unit the logic time runs from the launch pin's output (register
clock-to-output, or an SRAM's read data) to the capturing pin, with the 5%
late derate that the timer applies. The wire share is the part of it spent
between a driver pin and its loads; the rest is in cells, whose delays carry
the load of their wires. Depth counts the cells on the path.

2. Budgets
==========

At SS the period is 800 ps. Less the 27 ps setup uncertainty, an SDFHx1's
27.5 ps setup and its clock-to-output of about 75 ps at a light load, a path
between registers keeps 670 ps of logic as the timer counts it, about 639 ps
before the derate, with no clock skew. From an SRAM the read takes 218 ps in
the typical-only view, 240 ps with that view's 10% derate, which leaves
506 ps.

3. Results
==========

The table below gives, for each unit, the logic time in ps of its worst
setup path and that path's slack, in the three views. Wire shares stayed
under 4% in every unit of both levels but at the ports and the through bus
(15 to 38%), where a pin's wire is the main part of a short path.

===========================  ===============  ===============  ===============  =======
Unit (endpoint)              Revision C,      Grade placed     Grade routed     Budget
                             routed                            (sign-off SPEF)
===========================  ===============  ===============  ===============  =======
slice banks                  701.6 / -57.0    572.6 / +74.8    594.6 / +49.5    670
slice banks, from SRAM       514.7 / -41.9    413.6 / +77.3    345.6 / +116.0   506
code-density unit            669.2 / -38.1    600.4 / +45.4    611.5 / +32.9    670
slice control                669.3 / -30.8    591.9 / +55.3    571.1 / +39.0    670
sweep                        641.6 / -32.8    536.5 / +47.7    583.6 / +55.3    670
window                       648.1 / -23.1    589.1 / +45.4    584.0 / +58.7    670
hit input                    601.9 / +3.5     564.3 / +74.6    520.1 / +63.9    670
steering                     492.2 / +92.7    559.8 / +98.5    483.5 / +133.7   670
top convergence              680.8 / -42.6    609.3 / +59.6                     670
top divider                  664.2 / -28.0    565.5 / +45.9                     670
top gather                   634.9 / -13.1    573.7 / +57.4                     670
top event input              640.2 / -8.9     540.0 / +81.7                     670
top configuration            604.7 / +7.2     554.6 / +97.1                     670
top results                  (port path)      582.9 / +60.1                     670
top write-back               (port path)      436.1 / +139.5                    670
===========================  ===============  ===============  ===============  =======

Revision C's netlists miss 0.8 ns by 57.0 ps in the slice alone (333
endpoints) and flat (2,769 endpoints over the eight slices). The worst path is
the one that the design review names in finding G1: a bank's write-data
register, the forwarding mux, a 16-bit lane adder and the write-data register
again, 19 cells deep. Its logic, 701.6 ps, exceeds the 670 ps budget, and so
does the path from a bank SRAM's read data through the same adder (514.7
against 506 ps). The top's convergence unit (680.8 ps) is the third. In
revision C's top the worst paths into the write-back and result units start
at the ``wb_ready`` and ``res_ready`` inputs, whose external delays stay at
445 and 355 ps, and miss by 23.1 and 5.2 ps: with 88.8 ps less inside the
block they need the grade's own repair, as the placed grade shows.

The grade's own synthesis at 0.8 ns maps the same RTL into faster logic.
Every unit's worst path then lies inside its budget at placement, by 40 ps
or more: the bank loop at 572.6 ps in 10 cells, its SRAM path at 413.6 ps,
the code-density multiply at 600.4 ps and the convergence unit at 609.3 ps.
On the routed slice the least margin is the code-density unit's partial
products behind the reciprocal (``u_cdu.u_reciprocal.quotient`` to
``u_cdu.u2_low_high``), 611.5 ps in 19 cells, with +32.9 ps of slack.

No stage of the grade exceeds its logic budget, so no register stage and no
rebuild of the bank loop was made. The grade's RTL is revision C's. The
bank's read-modify-write loop closes with +116.0 ps from the SRAM's read data
on the routed slice, so it still closes with an SRAM clock-to-output of up to
218 + 116.0 / 1.10, about 323 ps in the typical-only view.

4. What was not checked
=======================

The SRAM figures rest on the typical-only view and are estimates. The grade's
top was not timed routed in this record; its sign-off and flat timing are in
the Grade Closure run record. The budgets assume no clock skew, while the
routed paths above include the skew that the trees give them.
