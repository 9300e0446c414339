# Digby-TCAL

Digby-TCAL is the TDC skew and nonlinearity calibrator of a stacked SPAD lidar
sensor's logic die, built in the ASAP7 kit at 1.125 GHz. Eight column-group
slices histogram the returns and the ambient code density of 64 pixels each,
and the top decodes the 384-bit event link, divides the moments into centroid
and spread, runs the convergence loop and writes offset and width tables to
the front end's correction RAM. A 256-bit through bus crosses the block on its
own clock. The block holds about 300,000 placed cells (243,000 from synthesis)
and 56 SRAMs.

![Routed slice](doc/img/slice_routed.png)

The routed slice (226 x 103 um): the width table at the west edge, the
code-density and fine banks in columns, and the hit path at the spine edge.

## Targets and results

Every figure below names its run. The sign-off figures come from the whole
runs of the layouts of flow commit `9dc8fb2` on the RTL frozen at `a7721d2`,
recorded at commit `38afa6c` (Second Sign-off run record).

| Target | Limit | Slice | Top | Run |
|---|---|---|---|---|
| clk_cal setup at SS, 5% OCV, 27 ps | WNS >= 0 | +42.9 ps | +94.8 ps | sign-off, slack |
| hold at FF, 8 ps | WNS >= 0 | +7.8 ps | +7.0 ps | sign-off, slack |
| clk_rd at 1.0 GHz | WNS >= 0 | | in the top's slack | sign-off, slack |
| return increments per cycle | >= 2.0 / 16.0 | 2.000 | 16.000 | bench workload run |
| ambient increments per cycle | >= 1.0 / 8.0 | 1.000 | 8.000 | bench workload run |
| through-bus latency | <= 3 clk_rd cycles | | 3 | bench workload run |
| SLVT share of cells | <= 35% | 4.5% | 1.9% | layout, `make vt-check` |
| static IR drop | 0.5% slice, 1.5% top | 0.23% | 0.88% | sign-off, ir |
| power, workload at TT | | 51.5 mW | 423.1 mW with the slices | sign-off, power |
| slice utilization | 46% | 46.0% planned, 49.1% routed | | sign-off, placement |
| channels between slices | <= 12 um | | 4.36 to 6.33 um | `make top-check` |
| clock window at slice boundaries | <= 15 ps | | 22.4 ps SS, 21.2 ps FF (fails) | flat timing, Clock Balance record |
| cells | 25,000 / 15,000 est. | 28,650 synth, 34,845 placed | 13,489 synth, 21,497 placed; 242,614 over both levels | sign-off, size and placement |
| DRC, LVS | no class beyond a stock block's | pass | pass | sign-off, drc and lvs |

## Status

Both levels give SIGNOFF PASS: `signoff run signoff/tcal_slice.toml` and
then `signoff run signoff/tcal_top.toml` passed every check, in both modes
and at SS, TT and FF, on the layouts of flow commit `9dc8fb2` (Second
Sign-off run record). The project's own flat timing check still fails on the
clock window across the slice boundaries, so the block is not signed off as
a whole. Its scan shift, four-state reset, SLVT and floorplan checks pass.

The RTL is frozen at commit `a7721d2` (RTL Freeze record). The interface
specification, reference model, Murphi models, RTL of both levels, both
testbenches, constraints, synthesis, floorplans, power grids, scan, spare
gates, clock trees, routing, GDS, hand-off views and the project's own checks
(reset four-state, scan shift, flat timing, SLVT share, floorplan) are in
place. CI (`.ci/run`) passed 15 of 15 steps in 21 minutes on commit
`05f1b30`.

Open items stand in `signoff/pending`, each with its figure:

- The clock window across the slice boundaries is up to 22.4 ps at SS and
  21.2 ps at FF against 15 ps (design review R9), with every setup and hold
  slack positive flat. Three attempts have narrowed it from 36.8 ps (Clock
  Balance record). What is left comes from scan links between the end of a
  chain in one slice and the start of the next, and from the spread of the
  top's hit distribution registers.
- Revision B (the merged-hit increment in the slice and the two-iteration
  rule in the top) is not built yet. Spare gates for it stand among the
  slice's banks (169) and the top's convergence unit (104).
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
