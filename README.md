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
a pixel group converges after two passing iterations in a row. Revision C is
revision B's top with new metal and vias alone, one spare gate connected, so
that every `PASS_DONE` record carries the revision code 8'h01. The 1.25 GHz
grade is revision C's function laid out anew with `clk_cal` at 0.8 ns in the
same outline, pins and pin order (`tcal_slice_hs`, `tcal_top_hs`).

![Routed slice](doc/img/slice_routed.png)

The routed slice (226.8 x 103.4 um): the width table at the west edge, the
code-density and fine banks in columns, and the hit path at the spine edge.

## Release 1.3, not complete

Release 1.3 mends two faults of revision A's RTL in every revision and the
grade (commit `f8f4aa0`): the slice takes a pixel's return window modulo
2^15, so a window whose start moves below code 0 still counts its returns,
and the top takes no beat behind `PASS_START` before SETUP (RTL Mends run
record). Revision A of both levels and both levels of the grade are laid out
again from the mended RTL, and revisions B and C are made again by their ECO
stages on the new revision A; every top now ends with a hold ECO on its
detailed routes. No ECO or metal-change script became unneeded.

Sign-off of the new layouts with the release bars (Release 1.3 run record,
runs of `682c74c` and `041dfc3`):

- Closed: `tcal_slice`, `tcal_slice_b` and `tcal_top_b` give SIGNOFF PASS.
- Open: `tcal_top` passed every check but the record, which held release
  1.2's slack and is renewed; its run again was stopped by the machine's
  memory. `tcal_top_c` and `tcal_top_hs` have no verdict, and
  `tcal_slice_hs` ran only without the release bars (29 checks passed, the
  record's wire length renewed since). The project's own checks, the
  hand-off views and the clock window were not run on these layouts, so
  `runs/handoff_manifest.tsv` and the `flat_window` row are still
  release 1.2's.
- CI passed 27 of 27 steps in 2,336 s on `a21ba53`; the commits after it
  change documents, records and pictures only.

Until those runs end, the sections below from "The 1.25 GHz grade" on give
release 1.2's figures, which describe layouts that release 1.3 replaces. The
slice pictures are of the release 1.3 layouts; `doc/img/top_*.png` of
revision A's top are release 1.2's.

## The 1.25 GHz grade

Both levels of the grade give SIGNOFF PASS at 0.8 ns with the release bars
in release 1.2's whole run (below; Release 1.2 run record): the slice with
+33.3 ps of setup slack at SS and +6.2 ps of hold at FF, the top with
+35.2 ps and +4.3 ps. The layouts equal those of the grade's closure at
commit `a2b0158` (Grade Closure run record), SHA-256 for SHA-256. Flat over both
levels, setup at SS has +28.2 ps and hold at FF +4.3 ps. The grade's RTL is
revision C's without change, because no pipeline stage of the grade's own
synthesis exceeds its logic budget at 0.8 ns (Grade Budget run record), so it
adds no cycle. The grade's top builds its clock tree of BUFx8 and BUFx12
alone, which brings the slices' mean clock arrival within -3.6..+11.8 ps of
the top's registers at the end of the top's layout (-1.0..+15.3 ps in the
flat timing), and its hold repair on the global routes keeps 10 ps in hand.

- Open: the clock window across the slice boundaries, -21.1..+23.3 ps at SS
  and -22.0..+22.3 ps at FF against 15 ps (row `flat_window` with the other
  revisions' figures).

![Routed grade slice](doc/img/slice_hs_routed.png)
![Routed grade top](doc/img/top_hs_routed.png)

The grade's routed slice (wires on M5 and M6) and top (M5 to M7), made by
`make hs-picture` from release 1.2's layouts, in revision C's outline.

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

Every column comes from the release 1.2 run of commit `23218dd`, with the
release bars (Release 1.2 run record); the ECO rows come from the revisions'
own checks in that run.

| Target | Limit | A slice | A top | B slice | B top | C top | Grade slice | Grade top | Run |
|---|---|---|---|---|---|---|---|---|---|
| sign-off verdict, release bars | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | sign-off |
| clk_cal setup, SS | >= 0 | +50.7 ps | +52.9 ps | +37.0 ps | +46.4 ps | +46.4 ps | +33.3 ps | +35.2 ps | sign-off, timing reports |
| clk_cal setup, TT / FF | >= 0 | +143.2 / +182.7 ps | +180.8 / +236.2 ps | +142.0 / +182.6 ps | +180.7 / +236.8 ps | +180.7 / +236.0 ps | +148.4 / +186.3 ps | +122.3 / +170.1 ps | sign-off, timing reports |
| clk_cal hold, SS / TT / FF | >= 0 | +26.2 / +16.1 / +7.5 ps | +27.5 / +15.4 / +9.2 ps | +24.7 / +16.1 / +6.6 ps | +27.4 / +13.5 / +3.2 ps | +27.4 / +13.5 / +3.2 ps | +22.9 / +15.7 / +6.2 ps | +30.2 / +19.0 / +8.4 ps | sign-off, timing reports |
| clk_rd setup, SS / TT / FF | >= 0 | | +115.1 / +210.9 / +265.7 ps | | +115.1 / +210.9 / +265.7 ps | +115.1 / +210.9 / +265.7 ps |  | +162.1 / +245.7 / +292.1 ps | sign-off, timing reports |
| clk_rd hold, SS / TT / FF | >= 0 | | +9.9 / +6.4 / +0.6 ps | | +9.9 / +6.4 / +0.6 ps | +9.9 / +6.4 / +0.6 ps |  | +10.2 / +9.1 / +4.3 ps | sign-off, timing reports |
| flat timing, setup SS / hold FF | >= 0 | | +50.7 / +0.5 ps | | +31.8 / +0.5 ps | +31.8 / +0.5 ps | | +28.2 / +4.3 ps | `make flat-timing`, `-revb`, `-revc`, `-hs` |
| clock window, slice boundaries | <= 15 ps | | -13.2..+15.9 SS, -17.3..+16.4 FF (fails) | | -13.4..+15.9 SS, -17.4..+16.4 FF (fails) | -13.4..+15.9 SS, -17.4..+16.4 FF (fails) |  | -21.1..+23.3 SS, -22.0..+22.3 FF (fails) | `make flat-window`, `-revb`, `-revc`, `-hs` |
| return words per cycle | >= 2 / 16 | 2.000 | 16.000 | 2.000 (2.524 hits) | 16.000 (19.957 hits) | 16.000 (19.957 hits) | 2.000 (2.524 hits) | 16.000 (19.957 hits) | sign-off, bench |
| ambient words per cycle | >= 1 / 8 | 1.000 | 8.000 | 1.000 (1.226 hits) | 8.000 (9.992 hits) | 8.000 (9.992 hits) | 1.000 (1.226 hits) | 8.000 (9.992 hits) | sign-off, bench |
| through-bus latency | <= 3 clk_rd cycles | | 3 | | 3 | 3 |  | 3 | sign-off, bench |
| die area | <= 23,450 / 229,800 um2 | 23,441 | 229,741 | 23,441 | 229,741 | 229,741 | 23,441 | 229,741 | sign-off, goals |
| SLVT share of cells | <= 35% | 4.6% | 2.7% | 4.6% | 2.7% | 2.7% | 5.9% | 3.4% | `make vt-check`, `-revb`, `-revc`, `-hs` |
| static IR drop | 0.5% / 1.5% | 0.23% | 0.88% | 0.23% | 0.88% | 0.88% | 0.27% | 0.97% | sign-off, ir |
| power, workload at TT | | 51.5 mW | 423.3 mW with slices | 51.5 mW | 423.3 mW with slices | 423.3 mW with slices | 57.1 mW | 469.1 mW with slices | sign-off, power |
| cells, synthesis / placed | 25,000 / 15,000 est. | 28,650 / 34,768 | 13,501 / 20,684 | 28,411 / 34,932 | 13,467 / 20,720 | 13,508 / 20,720 | 29,030 / 35,283 | 14,011 / 22,236 | sign-off, size |
| ECO cells added or moved | <= 1% | | | 262 of 347 | 36 of 206 | 0 of 207 (1 spare reconnected) |  |  | `make eco-count`, `make eco-count-revc` |
| scan chains of one clock | within 1 flop | 954 each | 520 to 521 | 957 each | 521 to 522 | 521 to 522 | 957 each | 521 to 522 | floorplan checks |
| new scan links, shift hold FF | >= 0 | | | +6.6 ps | +3.2 ps |  |  | | `make eco-links` |
| line / branch coverage | >= 90% | 99.4 / 98.1% | 99.1 / 97.1% | 99.4 / 98.1% | 99.2 / 97.5% | 99.2 / 97.5% | 99.4 / 98.1% | 99.2 / 97.5% | sign-off, coverage |
| mutants caught, all / control | >= 85 / 70% | 93.3 / 85% | 100 / 95% | 93.3 / 85% | 100 / 95% | 100 / 95% | 93.3 / 85% | 100 / 95% | sign-off, mutants |
| DRC, LVS | no class beyond a stock block's | pass | pass | pass | pass | pass | pass | pass | sign-off, drc and lvs |

## Status

The RTL is frozen at commit `a7721d2` (revision A); revision B is that RTL
with the patches in `eco/`, laid out by netlist ECO on revision A's routed
databases, each patched netlist proved equal to revision B's synthesized RTL
by the sign-off's equivalence check, with macros, pins, outline and clock
tree unchanged. Revision C is revision B's RTL with one more patch in `eco/`,
laid out by reconnecting a spare gate of revision B's routed top in metal
alone, and proved equal to revision C's synthesized RTL the same way.

The 1.25 GHz grade is revision C's RTL laid out again at 0.8 ns by
revision A's stage scripts with the grade's settings (`make hs`). Release
1.2 signed off all seven configurations from one clean checkout with the
release bars.

The one open item is the clock window above, in every revision and in the
grade (Clock Balance run record, section 5; Release 1.2 run record, section
5; Grade Closure run record, section 3). Other weaknesses, not failures: the
grade's flat hold at FF is +4.3 ps, on the through bus's input; the through bus's input hold at FF is +0.6 ps in all three
revisions; the tops of revisions B and C have +3.2 ps of clk_cal hold at FF
on the one new scan link that the chain balance had to take outside its
unit; flat hold at FF across the slices is +0.5 ps; the routed slice has two
CDU cells 0.03 and 0.14 um inside the width table's hold band (design review
L1). The slice's mutant run leaves five survivors in both revisions, none of
which changes a record word (Slice Bench Mutant Kills run record), and the
top's leaves survivor 103 in all three revisions, which changes no port (Top
Bench Mutant Kills run record). Revision B's top left survivor 108 in
release 1.0's run; the bench's run `hot_codes_return` catches it in release
1.1's (Top Bench Mutant Kills run record, sections 9 and 10). The mutant draw
holds no mutant of revision C's code gate; the revision C bench was seen to
fail on revision B's RTL (Metal-only ECO run record, section 7). Revision
B's controller rules (merge mode only with revision B, `ITER_LIMIT` of 2 or
more) rest on the system, because revision B as released cannot be told from
revision A by the block; revision C can (Integration Notes, section 3.1).
The SPEF views carry the date of their extraction, so their SHA-256 changes
with every run.

CI (`.ci/run`) passed 25 of 25 steps with an empty `HOME` in 16 minutes
(988 s) on commit `b03381e`, which adds the release 1.2 record, in a fresh
clone, alone on the machine; its design and bench steps run on revisions A,
B and C and on the grade. The commit after it changes this README only.
Release 1.2's commit `23218dd` changes only the README after `caf0d95`,
which passed 25 of 25 steps in 21 minutes (1,239 s). CI passed 22 of 22
steps on `319e641`, release 1.1, and 18 of 18 on `b31809b`, release 1.0.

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
| `runs/` | run table (`runs.csv`), sign-off figures (`signoff.csv`), the hand-off manifest (`handoff_manifest.tsv`, release 1.0's kept as `handoff_manifest_1.0.tsv`) and a record of each run that decided something; the releases are in `release_1.0.rst` to `release_1.3.rst`, the RTL mends in `rtl_mends.rst`, revision C's start manifest in `revc_start.tsv`, revision C's stage in `revc_metal_eco.rst`, the grade's budgets and closure in `hs_budget.rst` and `hs_closure.rst` |
