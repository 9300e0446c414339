# Digby-TCAL

Digby-TCAL is the TDC skew and nonlinearity calibrator of a stacked SPAD lidar
sensor's logic die, built in the ASAP7 kit at 1.125 GHz. Eight column-group
slices histogram the returns and the ambient code density of 64 pixels each,
and the top decodes the 384-bit event link, divides the moments into centroid
and spread, runs the convergence loop and writes offset and width tables to
the front end's correction RAM. A 256-bit through bus crosses the block on its
own clock. The block holds about 298,000 placed cells (243,000 from synthesis)
and 56 SRAMs.

![Routed slice](doc/img/slice_routed.png)

The routed slice (226 x 103 um): the width table at the west edge, the
code-density and fine banks in columns, and the hit path at the spine edge.

## Targets and results

Every figure below names its run. The sign-off figures come from the runs of commit `31ae9fa` (First Sign-off run
record): the slice's layout from flow commit `bdcc868` on the netlist of
`fa09c8e`, and the top's layout and netlist from commit `5d72a3e`.

| Target | Limit | Slice | Top | Run |
|---|---|---|---|---|
| clk_cal setup at SS, 5% OCV, 27 ps | WNS >= 0 | +34.9 ps | +122.0 ps | sign-off, slack |
| hold at FF, 8 ps | WNS >= 0 | +6.3 ps | +10.1 ps | sign-off, slack |
| clk_rd at 1.0 GHz | WNS >= 0 | | in the top's slack | sign-off, slack |
| return increments per cycle | >= 2.0 / 16.0 | 2.000 | 16.000 | bench workload run |
| ambient increments per cycle | >= 1.0 / 8.0 | 1.000 | 8.000 | bench workload run |
| through-bus latency | <= 3 clk_rd cycles | | 3 | bench workload run |
| SLVT share of cells | <= 35% | 5.0% | 4.7% | layout, `make vt-check` |
| static IR drop | 0.5% slice, 1.5% top | 0.23% | 3.74% (fails) | sign-off, ir |
| slice utilization | 46% | 46.0% planned, 49% routed | | Slice Routing record |
| channels between slices | <= 12 um | | 4.32 to 6.21 um | Top Placement record |
| clock window at slice boundaries | <= 15 ps | | 24.9 ps SS, 36.8 ps FF (fails) | flat timing, First Sign-off record |
| cells | 25,000 / 15,000 est. | 28,650 synth, 34,611 placed | 13,528 synth, 20,753 placed; 242,653 over both levels | sign-off, size and placement |
| DRC, LVS | no class beyond a stock block's | pass | pass | sign-off, drc and lvs |

## Status

The slice is signed off: `signoff run signoff/tcal_slice.toml` gave SIGNOFF PASS
on every check. The top is not signed off. Its last whole run failed on the
static drop (3.74% against 1.5%), on a reset crossing entry and a pending row
that were removed after that run, and on recorded figures that moved. The
block as a whole is therefore not signed off, and revision B is not built.

The interface specification, reference model, Murphi models, RTL of both
levels, both testbenches, constraints, synthesis, floorplans, scan, clock
trees, routing, GDS and the project's own checks (reset four-state, scan
shift, flat timing, SLVT share, floorplan) are in place. CI (`.ci/run`) passed
15 of 15 steps in 20 minutes on commit `31ae9fa`.

Open items stand in `signoff/pending`, each with its figure. The main ones are:

- The top's static drop is 3.60% on VDD and 3.74% on VSS against 1.5%, with
  the slices drawing 410 mW. The top's grid needs denser M8 and M9 straps and
  joins to the slices' M6 pins.
- The clock window across the slice boundaries is up to 24.9 ps at SS and
  36.8 ps at FF against 15 ps (design review R9). The top's tree was balanced
  to the slice's timing view rather than to its flat latency.
- The two post-freeze changes of revision B are not built yet, and the RTL is
  not frozen. Spare cells for them are not placed yet.
- Top-level mutants leave three survivors in the bank logic that the slice's
  own bench catches (reported, not yet answered by the top bench).

## Building

The flow runs from a clean checkout with the installed tools. `build/` is a
link or folder outside version control.

| Command | Result |
|---|---|
| `make lint` | RTL lint of both levels |
| `make synth` | synthesis of the slice and the top |
| `make slice-gds`, `make top-gds` | each level from the netlist to GDS, stage by stage |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff` |
| `make signoff` | every level to GDS, the sign-off command on each, and the project's own checks |
| `make model` | the reference model's tests and both Murphi models (outside CI) |
| `.ci/run` | the test command that CI runs (also `make ci`) |

The sign-off command `signoff` is a required tool; its configurations are
`signoff/tcal_slice.toml` and `signoff/tcal_top.toml`, which include the
locked limits. The synthesis, place-and-route, simulation and equivalence
tools and their versions are listed in `tools/README.rst`.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | the design: levels, data flow, clocks, resets, scan, budgets, floorplan, power, revision B |
| `doc/interface.rst` | ports, packets, registers, computation, records, ordering rules and reset timing |
| `doc/slice_units.rst` | unit boundaries inside the slice |
| `doc/bank_pipeline.rst` | the bank's read-modify-write pipeline and its Murphi model |
| `doc/model.rst` | the reference model and the protocol's Murphi model |
| `doc/budgets.rst` | port budgets of both levels |
| `doc/floorplan.rst` | floorplans, pins, grids, scan, clock trees and routing |
| `doc/integration.rst` | notes for chip integration |
| `doc/design_review.rst` | review findings, their fixes and the tests that cover them |
| `runs/` | run table (`runs.csv`) and a record of each run that decided something |
