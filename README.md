# Digby-TCAL

Digby-TCAL is the TDC skew and nonlinearity calibrator of a stacked SPAD lidar
sensor's logic die, built in the ASAP7 kit at 1.125 GHz. Eight column-group
slices histogram the returns and the ambient code density of 64 pixels each,
and the top decodes the 384-bit event link, divides the moments into centroid
and spread, runs the convergence loop and writes offset and width tables to
the front end's correction RAM. A 256-bit through bus crosses the block on its
own clock. The block holds 299,000 placed cells (242,600 from synthesis) and
56 SRAMs. Revision A is the frozen base. Revision B adds two functional ECOs
made in revision A's routed layouts: a merged hit word counts as two hits, and
a pixel group converges after two passing iterations in a row.

![Routed slice](doc/img/slice_routed.png)

The routed slice (226.8 x 103.4 um): the width table at the west edge, the
code-density and fine banks in columns, and the hit path at the spine edge.

## Targets and results

Revision A's figures come from the whole run of `make signoff` from a clean
checkout of commit `553621d` (Third Sign-off run record). Revision B's come
from the sign-off runs of its layouts at commit `50d7695` (Revision B
Sign-off run record). Every figure names its run.

| Target | Limit | A slice | A top | B slice | B top | Run |
|---|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS | PASS | sign-off |
| clk_cal setup, SS | >= 0 | +50.7 ps | +52.9 ps | +33.3 ps | +45.5 ps | sign-off, slack |
| clk_cal setup, TT / FF | >= 0 | +143.2 / +182.7 ps | +180.8 / +236.2 ps | +142.1 / +182.9 ps | +181.8 / +236.2 ps | sign-off, slack |
| clk_cal hold, SS / TT / FF | >= 0 | +26.2 / +16.1 / +7.5 ps | +27.5 / +15.4 / +9.2 ps | +24.7 / +16.1 / +7.4 ps | +27.5 / +16.6 / +9.4 ps | sign-off, slack |
| clk_rd setup, SS / TT / FF | >= 0 | | +115.1 / +210.9 / +265.7 ps | | +115.1 / +210.9 / +265.5 ps | sign-off, timing reports |
| clk_rd hold, SS / TT / FF | >= 0 | | +9.9 / +6.4 / +0.6 ps | | +9.5 / +6.0 / +0.1 ps | sign-off, timing reports |
| return words per cycle | >= 2 / 16 | 2.000 | 16.000 | 2.000 (2.524 hits) | 16.000 (19.957 hits) | bench workload run |
| ambient words per cycle | >= 1 / 8 | 1.000 | 8.000 | 1.000 (1.226 hits) | 8.000 (9.992 hits) | bench workload run |
| through-bus latency | <= 3 clk_rd cycles | | 3 | | 3 | bench workload run |
| die area | <= 23,450 / 229,800 um2 | 23,441 | 229,741 | 23,441 | 229,741 | sign-off, goals |
| SLVT share of cells | <= 35% | 4.6% | 2.7% | 4.6% | 2.7% | `make vt-check`, `make vt-check-revb` |
| static IR drop | 0.5% / 1.5% | 0.23% | 0.88% | 0.23% | 0.88% | sign-off, ir |
| power, workload at TT | | 51.5 mW | 423.3 mW with slices | 51.5 mW | 423.3 mW with slices | sign-off, power |
| clock window, slice boundaries | <= 15 ps | | -13.2..+15.9 SS, -17.3..+16.4 FF (fails) | | -13.2..+15.9 SS, -17.4..+16.4 FF (fails) | flat timing |
| cells, synthesis / placed | 25,000 / 15,000 est. | 28,650 / 34,768 | 13,501 / 20,684 | 28,411 / 34,927 | 13,467 / 20,720 | sign-off, size |
| ECO cells added or moved | <= 1% | | | 257 of 347 | 36 of 206 | `make eco-count` |
| line / branch coverage | >= 90% | 99.4 / 98.1% | 99.1 / 97.1% | 99.4 / 98.1% | 99.2 / 97.5% | sign-off, coverage |
| mutants caught, all / control | >= 85 / 70% | 93.3 / 85% | 96.7 / 95% (100 / 95% at `f770a93`) | 93.3 / 85% | 100 / 90% | sign-off, mutants |
| DRC, LVS | no class beyond a stock block's | pass | pass | pass | pass | sign-off, drc and lvs |

## Status

Both levels of revision A give SIGNOFF PASS from a clean checkout: `make
signoff` at commit `553621d` rebuilt both levels from the RTL to GDS, and the
sign-off command passed every check in both modes at SS, TT and FF (the top at
the run that renewed `runs/signoff.csv`; Third Sign-off run record). The RTL
is frozen at commit `a7721d2`. Both levels of revision B give SIGNOFF PASS
as well, on the layouts that `make revb` made from revision A's at commit
`50d7695` (Revision B Sign-off run record): ECO 1 adds 257 cells to each slice
and ECO 2 36 to the top, each within 1% of its level's cells, with macros,
pins, outline and clock tree unchanged, and each patched netlist proved equal
to revision B's synthesized RTL by the sign-off's equivalence check. Those
runs were made in the working build folder. `make signoff` now runs all four
configurations and both revisions' own checks, but no clean checkout has yet
been taken through all of it in one run.

The block is not signed off as a whole, and release 1.0 has not been made,
because items stay open in `signoff/pending`:

- The clock window across the slice boundaries is -13.2 to +15.9 ps at SS and
  -17.3 to +16.4 ps at FF against 15 ps (design review R9) in revision A,
  and -13.2 to +15.9 ps and -17.4 to +16.4 ps in revision B. A fourth
  attempt brought it from 22.4 and 21.2 ps; six pairs still exceed it by 0.9
  to 2.4 ps, set by the spans of the registers on both sides (Clock Balance
  run record, section 5). Every setup and hold slack across the boundaries
  is positive.
- Revision B's routed layouts miss the floorplan check's chain balance: the
  new flops join the chains of their neighbours, so the slice's chains differ
  by up to 8 flops and the top's by 8. The check's utilization and hold band
  targets are judged at placement, which revision B shares with revision A.

Other weaknesses, not failures: the top's hold margin on the through bus's
input port is 0.6 ps at FF in revision A and 0.1 ps in revision B. The
slice's mutant run leaves five survivors and the top's one, none of which
changes a record word (Top Bench and Slice Bench Mutant Kills run records); the top's
30 of 30 over all modules comes from `signoff run ... --only
lock,design,bench,mutants` at commit `f770a93`, after the top bench gained
its lane 1 saturation case. Revision B's controller rules (merge mode only
with revision B, `ITER_LIMIT` of 2 or more) rest on the system, because the
revision cannot be read from the block.

CI (`.ci/run`) passed 17 of 17 steps in 22 minutes on commit `50d7695`,
revision B's benches included.

## Building

The flow runs from a clean checkout with the installed tools. `build/` is a
link or folder outside version control.

| Command | Result |
|---|---|
| `make lint` | RTL lint of both levels |
| `make synth` | synthesis of the slice and the top |
| `make slice-gds`, `make top-gds` | revision A of each level from the netlist to GDS, stage by stage |
| `make revb`, `make eco-count` | revision B: RTL patches on a copy, netlist patches, layout ECOs, GDS and views; the ECO cell count |
| `make signoff` | both revisions of every level to GDS, the sign-off command on each, and the project's own checks of both |
| `make handoff` | GDS, database, LEF, Liberty, netlist, SPEF and SDC of both levels of both revisions in `build/handoff` |
| `make pin-order` | the pin order files `doc/pins/*.csv` |
| `make model` | the reference model's tests and both Murphi models (outside CI) |
| `tests/bench/revb.sh` | revision B's testbench runs on a patched copy |
| `.ci/run` | the test command that CI runs (also `make ci`) |

The sign-off command `signoff` is a required tool. Its configurations are
`signoff/tcal_slice.toml` and `signoff/tcal_top.toml` for revision A and
`signoff/tcal_slice_b.toml` and `signoff/tcal_top_b.toml` for revision B, all
of which include the locked limits. The synthesis, place-and-route,
simulation and equivalence tools, their versions and the step each runs are
listed in `tools/README.rst`.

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
| `doc/integration.rst` | notes for chip integration, and what differs in revision B |
| `doc/design_review.rst` | review findings of both revisions, their fixes and the tests that cover them |
| `doc/pins/` | pin order of each level, written by the pin script |
| `eco/` | revision B's RTL and bench patches and its netlist patch generators |
| `runs/` | run table (`runs.csv`), sign-off figures (`signoff.csv`) and a record of each run that decided something |
