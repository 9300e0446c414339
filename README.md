# Digby-TCAL

Digby-TCAL is the TDC skew and nonlinearity calibrator of a stacked SPAD lidar
sensor's logic die, built in the ASAP7 kit at 1.125 GHz. Eight column-group
slices histogram the returns and the ambient code density of 64 pixels each,
and the top decodes the 384-bit event link, divides the moments into centroid
and spread, runs the convergence loop and writes offset and width tables to
the front end's correction RAM. A 256-bit through bus crosses the block on its
own clock. The block holds 297,500 placed cells (243,000 from synthesis) and
56 SRAMs. Revision A is the frozen base. Revision B adds two functional ECOs
made in revision A's routed layouts: a merged hit word counts as two hits, and
a pixel group converges after two passing iterations in a row. Revision C is
revision B's top with new metal and vias alone, one spare gate connected, so
that every `PASS_DONE` record carries the revision code 8'h01. The 1.25 GHz
grade is revision C's function laid out anew with `clk_cal` at 0.8 ns in the
same outline, pins and pin order (`tcal_slice_hs`, `tcal_top_hs`).

![Routed slice](doc/img/slice_routed.png)

The routed slice (226.8 x 103.4 um): the width table at the west edge, the
code-density and fine banks in columns, and the hit path at the spine edge.

## Release 1.4

Release 1.4 lays out the tops of every revision and of the grade again with a
slice clock trim on their detailed routes, so that the clock window across
the slice boundaries lies within the figures that release 1.2 listed (Clock
Balance run record, section 6). Between the detailed route and the hold ECO,
the trim stage times both levels flat in OpenROAD's extraction, which gives
the sign-off's parasitics, and chooses the cells of the clock buffers in
front of each slice's clock pin, in two rounds. The slices' layouts, the RTL
and every ECO and metal-change stage are release 1.3's; no ECO or
metal-change script became unneeded. Each clock window step now fails where
a window lies beyond the figures of its pending row, and stands open only
within them.

In the project's clean checkout at commit `63d9ffa`,
`make signoff SIGNOFF_FLAGS=--release` ran the sign-off command with the
release bars on all seven configurations and the project's own checks of
all revisions and the grade, in 216 minutes (Release 1.4 run record). It
ran on the layouts that the flow of `3cc452c` had made in the same build
folder, whose flow, RTL and constraints equal `63d9ffa`'s; the checkout's
file dates were set back so that make ran no stage again. Every figure
below comes from that run, unless its row names another.

- Closed: all seven configurations give SIGNOFF PASS under the release bars
  (`tcal_slice`, `tcal_top`, `tcal_slice_b`, `tcal_top_b`, `tcal_top_c`,
  `tcal_slice_hs`, `tcal_top_hs`). The clock window lies at or within
  release 1.2's figures in every revision and the grade, and within 15 ps
  at SS in revisions A to C. Flat setup at SS and hold at FF across the
  slice boundaries pass in all four, and every other own check passes:
  39 of 43 steps, the other four being the clock window steps.
  `make handoff` wrote the 84 hand-off views, each from a configuration
  with SIGNOFF PASS in that run, listed in `runs/handoff_manifest.tsv`.
- Open: the clock window, over 15 ps at FF in revisions A to C by 0.7 and
  0.9 ps (one pair, out of slice 2) and at both corners in the grade (row
  `flat_window`), so `make signoff` exits non-zero.
- CI: `.ci/run` passed 27 of 27 steps in 1,283 s on `63d9ffa`, the release
  run's commit, in a fresh clone under `env -i` with an empty `HOME`, after
  the run; the commits after it change documents, records and the run
  table only.

| Clock window (ps) | SS | FF | Release 1.2, SS | Release 1.2, FF |
|---|---|---|---|---|
| revision A | -12.6..+14.7 | -15.7..+14.5 | -13.2..+15.9 | -17.3..+16.4 |
| revisions B and C | -12.9..+14.8 | -15.9..+14.9 | -13.4..+15.9 | -17.4..+16.4 |
| the 1.25 GHz grade | -20.2..+20.9 | -19.4..+18.1 | -21.1..+23.3 | -22.0..+22.3 |

![Routed top](doc/img/top_routed.png)

The routed top of revision A (wires on M5 to M7): eight slices in two
columns of four, and the top's logic in the spine between them, made by
`make top-picture` from release 1.4's layout.

## Release 1.3

Release 1.3 is commit `1a9e373`. It mends two faults of revision A's RTL in
every revision and the grade (commit `f8f4aa0`): the slice takes a pixel's
return window modulo 2^15, so a window whose start moves below code 0 still
counts its returns, and the top takes no beat behind `PASS_START` before
SETUP (RTL Mends run record). Revision A of both levels and both levels of
the grade were laid out again from the mended RTL, revisions B and C made
again by their ECO stages on the new revision A, and every top ends with a
hold ECO on its detailed routes. Its whole run with the release bars gave
SIGNOFF PASS for all seven configurations, the grade's top once its record
held the mended RTL's cell count (commit `d17adc5`), and its clock window
came out wider than release 1.2's listed figures: -15.4..+17.5 ps at SS and
-17.1..+16.8 ps at FF in revision A, -20.6..+25.8 and -19.6..+18.8 ps in the
grade (Release 1.3 run record). CI passed 27 of 27 steps on `100dc26`.

## The 1.25 GHz grade

Both levels of the grade are laid out from the mended RTL, which is revision
C's with the two mends, its top with the slice clock trim, and signed off at
0.8 ns with the release bars in release 1.4 (Release 1.4 run record): the
slice with +30.2 ps of setup slack at SS and +7.0 ps of hold at FF, the top
with +28.0 ps and +4.6 ps. Flat over both levels, setup at SS has +18.7 ps
and hold at FF +3.4 ps. The grade adds no cycle to revision C's RTL (Grade
Budget run record). Its top builds its clock tree of BUFx8 and BUFx12 alone;
in the flat timing the slices' mean clock arrival lies within -0.2..+11.7 ps
of the top's registers at SS and -4.8..+7.5 ps at FF. Its hold repair on the
global routes keeps 10 ps in hand, and the hold ECO on its detailed routes
added 86 buffers (`make hs-hold-buffers`).

- Open: the clock window across the slice boundaries, -20.2..+20.9 ps at SS
  and -19.4..+18.1 ps at FF against 15 ps (row `flat_window`). The pairs of
  slices 0, 2, 3, 6 and 7 each spread over about 40 ps at SS, so no shift
  of a slice brings them within 15 ps (Clock Balance run record, section 6).

![Routed grade slice](doc/img/slice_hs_routed.png)
![Routed grade top](doc/img/top_hs_routed.png)

The grade's routed slice (wires on M5 and M6) and top (M5 to M7), made by
`make hs-picture` from release 1.3's slice layout, which release 1.4 keeps,
and release 1.4's top, in revision C's outline.

## Release 1.2

Release 1.2 is commit `23218dd`. From a clean checkout of it with an empty
build folder, `make signoff SIGNOFF_FLAGS=--release` built both levels of
revisions A and B from the RTL to GDS, revision C's top by its metal-only
stage, and both levels of the 1.25 GHz grade from revision C's RTL; it ran
the sign-off command with the release bars on all seven configurations and
the four revisions' own checks, in 166 minutes (Release 1.2 run record).
Every figure below comes from that run, unless its row names another.

- Closed: all seven configurations give SIGNOFF PASS under the release bars
  (`tcal_slice`, `tcal_top`, `tcal_slice_b`, `tcal_top_b`, `tcal_top_c`,
  `tcal_slice_hs`, `tcal_top_hs`), the lock check passing in each. Revisions
  A to C give release 1.1's figures to the tenth of a ps, and their
  databases and GDS have release 1.1's SHA-256; the grade's equal its
  closure runs'. Flat setup at SS and hold at FF across the slice
  boundaries pass in all four revisions (grade +28.2 / +4.3 ps). The 84
  hand-off views, 24 of them the grade's in `c_hs`, are listed with their
  revision and grade in `runs/handoff_manifest.tsv`; 45 of release 1.1's 60
  have its SHA-256 and the other 15, the SPEF, differ in their header date
  alone.
- Open: the clock window across the slice boundaries in every revision (row
  `flat_window`), so `make signoff` exits non-zero: 38 of 42 steps pass and
  the four window steps are open.
- The grade's RTL is revision C's without a patch; it adds no cycle.

## Release 1.1

Release 1.1 is commit `319e641`. From a clean checkout of it with an empty
build folder, `make signoff SIGNOFF_FLAGS=--release` built both levels of
revisions A and B from the RTL to GDS and revision C's top by its metal-only
stage, ran the sign-off command with the release bars on all five
configurations, and ran the three revisions' own checks, in 168 minutes
(Release 1.1 run record). Every figure below comes from that run, unless its
row names another.

- Closed: all five configurations give SIGNOFF PASS under the release bars
  (`tcal_slice`, `tcal_top`, `tcal_slice_b`, `tcal_top_b`, `tcal_top_c`).
  Revisions A and B give release 1.0's figures to the tenth of a ps, and
  their rebuilt databases have release 1.0's SHA-256 (revision C's start
  check). Revision C reconnects one spare OR2x2 of revision B's top
  (`spare_converge_1_5`), changes 5 pin connections and reroutes 4 nets
  (`u_res._009_`, `u_res._025_`, `spare_converge_1_low`,
  `revc_record_code_0`) with 22,001 nets held and no cell added, removed,
  moved or resized; its masks differ from revision B's in M1 to M4 and V1 to
  V4 only. Revision B's top bench is back to 12 runs with mutant 108 caught,
  and CI runs the design and bench checks on revisions B and C too. The 60
  hand-off views are listed in `runs/handoff_manifest.tsv`.
- Open: the clock window across the slice boundaries, -13.4 to +15.9 ps at
  SS and -17.4 to +16.4 ps at FF in revisions B and C (-13.2 to +15.9 and
  -17.3 to +16.4 ps in revision A) against 15 ps (row `flat_timing` in
  `signoff/pending`). Every setup and hold slack across the boundaries is
  positive. `make signoff` therefore exits non-zero.
- Main after release 1.0 failed sign-off from commit `e2174d2` on, because
  the `hot_return` run made revision B's top bench 13 runs, one over the
  limit; the release commit `b31809b` did not (Release 1.0 run record,
  section 11).

Revision C's timing against revision B's, both from the release 1.1 run:

| Figure (ps, SS / TT / FF) | Revision B top | Revision C top |
|---|---|---|
| clk_cal setup | +46.4 / +180.7 / +236.8 | +46.4 / +180.7 / +236.0 |
| clk_cal hold | +27.4 / +13.5 / +3.2 | +27.4 / +13.5 / +3.2 |
| clk_rd setup | +115.1 / +210.9 / +265.7 | +115.1 / +210.9 / +265.7 |
| clk_rd hold | +9.9 / +6.4 / +0.6 | +9.9 / +6.4 / +0.6 |
| paths through the new gate, setup SS / hold FF | | +81.0 / +69.7 (metal-only stage's own timing) |
| flat timing, setup SS / hold FF | +31.8 / +0.5 | +31.8 / +0.5 |

## Release 1.0

Release 1.0 is commit `b31809b`. From a clean checkout of it with an empty
build folder, `make signoff SIGNOFF_FLAGS=--release` built both levels of
both revisions from the RTL to GDS, ran the sign-off command with the release
bars on all four configurations, and ran both revisions' own checks, in 114
minutes, all four configurations giving SIGNOFF PASS (Release 1.0 run
record). Its 48 hand-off views are listed in `runs/handoff_manifest_1.0.tsv`.
Release 1.1 changes no view of revisions A and B but the GDS, whose header
time stamps are no longer written, and the SPEF, whose header carries the
date of extraction (Release 1.1 run record, section 7).

## Targets and results

Every column comes from the release 1.4 run of commit `63d9ffa`, with the
release bars (Release 1.4 run record); the ECO, flat timing and window rows
come from the revisions' own checks in that run.

| Target | Limit | A slice | A top | B slice | B top | C top | Grade slice | Grade top | Run |
|---|---|---|---|---|---|---|---|---|---|
| sign-off verdict, release bars | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | sign-off |
| clk_cal setup, SS | >= 0 | +43.2 ps | +104.6 ps | +34.6 ps | +103.5 ps | +103.5 ps | +30.2 ps | +28.0 ps | sign-off, timing reports |
| clk_cal setup, TT / FF | >= 0 | +147.7 / +187.3 ps | +197.7 / +249.1 ps | +147.7 / +186.5 ps | +197.7 / +249.1 ps | +197.6 / +249.0 ps | +127.5 / +168.5 ps | +112.9 / +159.2 ps | sign-off, timing reports |
| clk_cal hold, SS / TT / FF | >= 0 | +27.6 / +17.1 / +8.6 ps | +27.2 / +18.4 / +9.3 ps | +28.3 / +16.9 / +7.7 ps | +27.2 / +11.8 / +0.9 ps | +27.2 / +11.8 / +0.9 ps | +19.9 / +14.2 / +7.0 ps | +35.8 / +19.3 / +4.6 ps | sign-off, timing reports |
| clk_rd setup, SS / TT / FF | >= 0 | | +149.3 / +243.4 / +294.5 ps | | +149.3 / +243.4 / +294.5 ps | +149.3 / +243.4 / +294.5 ps |  | +144.1 / +259.3 / +317.5 ps | sign-off, timing reports |
| clk_rd hold, SS / TT / FF | >= 0 | | +30.6 / +10.8 / +3.4 ps | | +30.2 / +10.8 / +3.4 ps | +30.2 / +10.8 / +3.4 ps |  | +34.1 / +19.3 / +6.4 ps | sign-off, timing reports |
| flat timing, setup SS / hold FF | >= 0 | | +42.7 / +3.3 ps | | +27.1 / +0.9 ps | +27.1 / +0.9 ps | | +18.7 / +3.4 ps | `make flat-timing`, `-revb`, `-revc`, `-hs` |
| clock window, slice boundaries | <= 15 ps | | -12.6..+14.7 SS, -15.7..+14.5 FF (fails at FF) | | -12.9..+14.8 SS, -15.9..+14.9 FF (fails at FF) | -12.9..+14.8 SS, -15.9..+14.9 FF (fails at FF) |  | -20.2..+20.9 SS, -19.4..+18.1 FF (fails) | `make flat-window`, `-revb`, `-revc`, `-hs` |
| return words per cycle | >= 2 / 16 | 2.000 | 16.000 | 2.000 (2.524 hits) | 16.000 (19.957 hits) | 16.000 (19.957 hits) | 2.000 (2.524 hits) | 16.000 (19.957 hits) | sign-off, bench |
| ambient words per cycle | >= 1 / 8 | 1.000 | 8.000 | 1.000 (1.226 hits) | 8.000 (9.992 hits) | 8.000 (9.992 hits) | 1.000 (1.226 hits) | 8.000 (9.992 hits) | sign-off, bench |
| through-bus latency | <= 3 clk_rd cycles | | 3 | | 3 | 3 |  | 3 | sign-off, bench |
| die area | <= 23,450 / 229,800 um2 | 23,441 | 229,741 | 23,441 | 229,741 | 229,741 | 23,441 | 229,741 | sign-off, goals |
| SLVT share of cells | <= 35% | 4.5% | 2.6% | 4.5% | 2.6% | 2.6% | 6.0% | 3.9% | `make vt-check`, `-revb`, `-revc`, `-hs` |
| static IR drop | 0.5% / 1.5% | 0.23% | 0.88% | 0.23% | 0.88% | 0.88% | 0.25% | 0.97% | sign-off, ir |
| power, workload at TT | | 51.5 mW | 423.7 mW with slices | 51.5 mW | 423.7 mW with slices | 423.7 mW with slices | 57.1 mW | 469.2 mW with slices | sign-off, power |
| cells, synthesis / placed | 25,000 / 15,000 est. | 28,688 / 34,540 | 13,480 / 21,157 | 28,443 / 34,721 | 13,564 / 21,195 | 13,528 / 21,195 | 29,040 / 36,008 | 13,603 / 21,404 | sign-off, size |
| ECO cells added or moved | <= 1% | | | 300 of 345 | 38 of 211 | 0 of 212 (1 spare reconnected) |  |  | `make eco-count`, `make eco-count-revc` |
| scan chains of one clock | within 1 flop | 953 to 954 | 520 to 521 | 956 to 957 | 521 to 522 | 521 to 522 | 956 to 957 | 521 to 522 | floorplan checks |
| new scan links, shift hold FF | >= 0 | | | +10.2 ps | +0.9 ps |  |  | | `make eco-links` |
| line / branch coverage | >= 90% | 99.4 / 98.1% | 99.2 / 97.3% | 99.4 / 98.1% | 99.2 / 97.3% | 99.2 / 97.3% | 99.4 / 98.1% | 99.2 / 97.3% | sign-off, coverage |
| mutants caught, all / control | >= 85 / 70% | 93.3 / 85% | 100 / 95% | 93.3 / 85% | 100 / 95% | 100 / 95% | 93.3 / 85% | 100 / 95% | sign-off, mutants |
| DRC, LVS | no class beyond a stock block's | pass | pass | pass | pass | pass | pass | pass | sign-off, drc and lvs |

## Status

The RTL is frozen at commit `a7721d2` (revision A) with the two mends of
commit `f8f4aa0`; revision B is that RTL with the patches in `eco/`, laid out
by netlist ECO on revision A's routed databases, each patched netlist proved
equal to revision B's synthesized RTL by the sign-off's equivalence check,
with macros, pins, outline and clock tree unchanged. Revision C is revision
B's RTL with one more patch in `eco/`, laid out by reconnecting a spare gate
of revision B's routed top (`spare_converge_7_5`, an OR2x2) in metal alone,
and proved equal to revision C's synthesized RTL the same way; its masks
differ from revision B's in M1 to M7 and V1 to V6.

The 1.25 GHz grade is revision C's RTL laid out again at 0.8 ns by
revision A's stage scripts with the grade's settings (`make hs`). Every
top ends with the slice clock trim and a hold ECO on its detailed routes.
Release 1.4 signed off all seven configurations with the release bars
(Release 1.4 run record).

The one open item is the clock window above, in every revision and in the
grade (row `flat_window`; Release 1.4 run record, section 3). Other
weaknesses, not failures: the tops of revisions B and C have +0.9 ps of
clk_cal hold at FF, on the scan link from `trailers[3]` into ECO 2's flop
`passed_before[0]`; revision A's top and B and C have +3.4 ps of clk_rd hold
at FF on the through bus's scan input; flat hold at FF across the slices is
+3.3 ps in revision A, +0.9 ps in B and C and +3.4 ps in the grade; flat
setup at SS inside the slices of revisions B and C is +27.1 ps, 7.5 ps below
the slice's own sign-off. The slice's mutant run leaves five survivors in
both revisions, none of which changes a record word (Slice Bench Mutant Kills
run record), and the top's leaves survivor 103 in all three revisions, which
changes no port (Top Bench Mutant Kills run record). The mutant draw holds no
mutant of revision C's code gate; the revision C bench was seen to fail on
revision B's RTL (Metal-only ECO run record, section 7). Revision B's
controller rules (merge mode only with revision B, `ITER_LIMIT` of 2 or more)
rest on the system, because revision B as released cannot be told from
revision A by the block; revision C can (Integration Notes, section 3.1).
The SPEF views carry the date of their extraction, so their SHA-256 changes
with every run.

CI (`.ci/run`) passed 27 of 27 steps with an empty `HOME` in 1,283 s on
commit `63d9ffa`, in a fresh clone under `env -i`; its design and bench
steps run on revisions A, B and C and on the grade. Release 1.3's
`100dc26` passed 27 of 27, release 1.2's commit `23218dd` 25 of 25, release
1.1's 22 of 22, release 1.0's 18 of 18.

## Building

The flow runs from a clean checkout with the installed tools. `build/` is a
link or folder outside version control.

| Command | Result |
|---|---|
| `make lint` | RTL lint of both levels |
| `make synth` | synthesis of the slice and the top |
| `make slice-gds`, `make top-gds` | revision A of each level from the netlist to GDS, stage by stage |
| `make revb`, `make eco-count`, `make eco-count-revc` | revision B: RTL patches on a copy, netlist patches, layout ECOs, GDS and views; the ECO cell count |
| `make revc`, `make eco-count-revc` | revision C: start check against the revision B databases of `runs/revc_start.tsv`, spare-gate netlist patch, metal-only route of the changed nets, GDS, views and the masks that differ; the ECO count |
| `make revc-start-manifest` | writes `runs/revc_start.tsv` from the revision B databases of the build, once for a release whose revision B changes |
| `make hs`, `make hs-budget`, `make checks-hs`, `make hs-picture` | the 1.25 GHz grade: revision C's RTL copy, synthesis and both levels to GDS and views in `build/hs`; the worst path of each unit for the logic budgets; the grade's own checks; layout pictures of both levels |
| `make signoff` | revisions A and B of both levels, revision C's top and both levels of the grade to GDS, the sign-off command on each of the seven, the project's own checks of all revisions and the grade, and a summary of every step; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make eco-links` | timing of revision B's new scan links in shift mode on the sign-off runs' outputs |
| `make handoff` | GDS, database, LEF, Liberty, netlist, SPEF and SDC of both levels of revisions A and B, of revision C's top and of both levels of the grade in `build/handoff`, each file named by level, revision and grade, and their manifest `runs/handoff_manifest.tsv` |
| `make pin-order` | the pin order files `doc/pins/*.csv` |
| `make model` | the reference model's tests and both Murphi models (outside CI) |
| `tests/bench/revb.sh --extra` | revision B's testbench runs that its sign-off configurations leave out, on a patched copy |
| `tests/bench/beyond.sh designs/tcal_top_c.json` (or `tcal_top_hs.json`) | the top runs of revision C's or the grade's copy that its design description leaves out |
| `.ci/run` | the test command that CI runs (also `make ci`) |

The sign-off command `signoff` is a required tool. Its configurations are
`signoff/tcal_slice.toml` and `signoff/tcal_top.toml` for revision A,
`signoff/tcal_slice_b.toml` and `signoff/tcal_top_b.toml` for revision B and
`signoff/tcal_top_c.toml` for revision C and `signoff/tcal_slice_hs.toml`
and `signoff/tcal_top_hs.toml` for the 1.25 GHz grade, all of which include
the locked limits. The synthesis, place-and-route,
simulation and equivalence tools, their versions and the step each runs are
listed in `tools/README.rst`.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | the design: levels, data flow, clocks, resets, scan, budgets, floorplan, power, revisions B and C, the 1.25 GHz grade |
| `doc/interface.rst` | ports, packets, registers, computation, records, ordering rules and reset timing |
| `doc/slice_units.rst` | unit boundaries inside the slice |
| `doc/bank_pipeline.rst` | the bank's read-modify-write pipeline and its Murphi model |
| `doc/model.rst` | the reference model and the protocol's Murphi model |
| `doc/budgets.rst` | port budgets of both levels, also at 0.8 ns |
| `doc/floorplan.rst` | floorplans, pins, grids, scan, clock trees and routing |
| `doc/integration.rst` | notes for chip integration, reading the revision, and what differs in revisions B and C and in the grade |
| `doc/design_review.rst` | review findings of all three revisions and the grade, their fixes and the tests that cover them |
| `doc/pins/` | pin order of each level, written by the pin script |
| `eco/` | the RTL and bench patches of revisions B and C, their netlist patch generators, revision C's start check and mask comparison |
| `runs/` | run table (`runs.csv`), sign-off figures (`signoff.csv`), the hand-off manifest (`handoff_manifest.tsv`, release 1.0's kept as `handoff_manifest_1.0.tsv`) and a record of each run that decided something; the releases are in `release_1.0.rst` to `release_1.4.rst`, the RTL mends in `rtl_mends.rst`, revision C's start manifest in `revc_start.tsv`, revision C's stage in `revc_metal_eco.rst`, the grade's budgets and closure in `hs_budget.rst` and `hs_closure.rst` |
