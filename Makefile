# ------------------------------------------------------------------------------
# Makefile               Build, check and sign off Digby-TCAL
# ------------------------------------------------------------------------------

SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -c
.DEFAULT_GOAL := ci

empty :=
space := $(empty) $(empty)
comma := ,

BUILD        := build
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM

TOOL_THREADS  := 4
SYNTH_THREADS := 8

include tools/tools.mk

# Open tools for tools-check
TOOL_lint    := verilator
TOOL_signoff := signoff
TOOL_ROLES   += lint signoff

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

COMMON_RTL := rtl/tcal_pkg.sv rtl/tcal_clock_gate.sv rtl/tcal_sram_256x64.sv rtl/tcal_sram_64x256.sv
SLICE_RTL  := $(COMMON_RTL) $(sort $(wildcard rtl/slice_*.sv)) rtl/tcal_slice.sv
TOP_RTL    := $(SLICE_RTL) rtl/tcal_sync.sv $(sort $(wildcard rtl/top_*.sv)) rtl/tcal_top.sv

SLICE_UNITS := $(basename $(notdir $(sort $(wildcard rtl/slice_*.sv))))
TOP_UNITS   := $(basename $(notdir $(sort $(wildcard rtl/top_*.sv))))

SRAM_MODELS := tb/models/fakeram_256x64.v tb/models/fakeram7_64x256.v
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

SLICE_BENCH := tb/tcal_slice_tb.sv
TOP_BENCH   := tb/tcal_top_tb.sv

# ------------------------------------------------------------------------------
# RTL and bench
# ------------------------------------------------------------------------------

# The kit's cell models are read for the clock gate alone, so their warnings
# are waived. Their specify blocks warn before any waiver file applies, and
# the RTL has none.
LINT_WAIVER := $(BUILD)/lint/kit_cells.vlt
LINT_FLAGS  := --lint-only -Wall --timescale 1ns/1ps -Wno-SPECIFYIGN $(LINT_WAIVER) lint/rtl_waivers.vlt

.PHONY: lint lint-slice lint-top sim-slice sim-top

lint: lint-slice lint-top

$(LINT_WAIVER):
	mkdir -p $(dir $@)
	printf '`verilator_config\nlint_off -file "$(CELL_MODELS)"\n' > $@

lint-slice: $(LINT_WAIVER)
	verilator $(LINT_FLAGS) --top-module tcal_slice $(SLICE_RTL) $(SRAM_MODELS) $(CELL_MODELS)

lint-top: $(LINT_WAIVER)
	verilator $(LINT_FLAGS) --top-module tcal_top $(TOP_RTL) $(SRAM_MODELS) $(CELL_MODELS)

SEED ?= 1
TEST ?= workload

sim-slice:
	$(call simulate,tcal_slice_tb,$(SLICE_RTL) $(SRAM_MODELS) $(CELL_MODELS) $(SLICE_BENCH),+test=$(TEST),$(SEED),$(BUILD)/sim/tcal_slice_$(TEST)_$(SEED).log)

sim-top:
	$(call simulate,tcal_top_tb,$(TOP_RTL) $(SRAM_MODELS) $(CELL_MODELS) $(TOP_BENCH),+test=$(TEST),$(SEED),$(BUILD)/sim/tcal_top_$(TEST)_$(SEED).log)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Slow corner. LVT is the default flavour and RVT may fill in. SLVT is held
# back until timing needs it, because the specification allows it on at most
# 35% of the cells of a level.
SYNTH_VT   := LVT RVT
SYNTH_LIBS := $(foreach vt,$(SYNTH_VT),$(filter-out %FAKE.lib,$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))))

SRAM_LIBS        := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_64x256.lib
SYNTH_MACRO_LIBS := $(SRAM_LIBS)

# Every flavour at SS, for netlists that the layout has repaired
KIT_LIBS := $(foreach vt,LVT RVT SLVT,$(filter-out %FAKE.lib,$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))))

# Flops without a scan twin are kept out of the mapping, so that every flop
# becomes a DFFHQNx1-3 that the layout swaps for its SDFHx1-3. Synthesis
# infers no clock gates, and the RTL's own are kept.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* \
                  DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF*

SLICE_SYNTH   := $(BUILD)/synth/tcal_slice
TOP_SYNTH     := $(BUILD)/synth/tcal_top
SLICE_NETLIST := $(SLICE_SYNTH)/tcal_slice.v
TOP_NETLIST   := $(TOP_SYNTH)/tcal_top.v

# The top's synthesis reads the slice's timing views where the layout has
# written them, and otherwise takes the slice as a box. Views that exist are a
# prerequisite, so that a new slice layout synthesizes the top again, but
# synthesis of the top never starts the slice layout.
SLICE_VIEWS := $(BUILD)/views/tcal_slice
BLOCK_LIBS  := $(wildcard $(SLICE_VIEWS)/tcal_slice_SS.lib)

.PHONY: synth synth-slice synth-top equivalence-slice

synth: synth-slice synth-top

synth-slice: $(SLICE_NETLIST)

synth-top: $(TOP_NETLIST)

$(SLICE_SYNTH)/tcal_slice.v: $(SLICE_RTL) constraints/tcal_slice_func.sdc tools/synth.tcl tools/tools.mk
	$(call synthesize,tcal_slice,$(SLICE_SYNTH),constraints/tcal_slice_func.sdc,$(SLICE_RTL),$(SLICE_UNITS),)
	$(call count_cells,$@,tcal_slice,$(SLICE_SYNTH)/counts.txt)

$(TOP_SYNTH)/tcal_top.v: SYNTH_MACRO_LIBS += $(BLOCK_LIBS)
$(TOP_SYNTH)/tcal_top.v: $(TOP_RTL) constraints/tcal_top_func.sdc tools/synth.tcl tools/tools.mk $(BLOCK_LIBS)
	$(call synthesize,tcal_top,$(TOP_SYNTH),constraints/tcal_top_func.sdc,$(TOP_RTL),$(TOP_UNITS),tcal_slice)

# Equivalence of the synthesized slice with its RTL, scan held off.
EQ_LIBS   := $(KIT_LIBS) $(SRAM_LIBS)
EQ_BUDGET := 1800

equivalence-slice: $(SLICE_NETLIST)
	$(call check_equivalence,tcal_slice,$(BUILD)/equivalence/tcal_slice,$(SLICE_NETLIST),$(SLICE_SYNTH)/stages,$(SLICE_RTL),clk_cal,)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The layout flow's own make files take the netlists, the constraints and the
# thread count set here.
THREADS   := $(TOOL_THREADS)
SLICE_SDC := constraints/tcal_slice_func.sdc
TOP_SDC   := constraints/tcal_top_func.sdc

-include $(wildcard flow/*.mk)

# CI places the slice through scan stitching after global placement, and then
# holds the placement to the floorplan and scan targets.
SLICE_PLACED     := build/slice/5_stitch
SLICE_PLACED_DEF := $(SLICE_PLACED).def

KIT_LEFS   := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
CHECK_LIBS := $(KIT_LIBS) $(SRAM_LIBS)

.PHONY: ci-place ci-layout-check check-placed

# A placement fails on a constraint that matches nothing, an unconstrained
# endpoint, a macro out of place or a supply pin on no supply net.
ci-place:
	$(MAKE) slice-stitch
	test -s $(SLICE_PLACED_DEF)
	$(MAKE) check-placed

check-placed:
	mkdir -p $(BUILD)/ci/placed
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(KIT_LEFS)" CHECK_LIBS="$(CHECK_LIBS)" \
	DEF_FILE=$(SLICE_PLACED_DEF) SDC_FILE=$(SLICE_SDC) REPORT_DIR=$(BUILD)/ci/placed \
	  $(PNR_RUN) .ci/check_placed.tcl > $(BUILD)/ci/placed/check.log 2>&1 \
	  || { grep "FAULT\|faults" $(BUILD)/ci/placed/check.log; exit 1; }
	grep "unconstrained\|macros:\|supply pins\|faults" $(BUILD)/ci/placed/check.log

ci-layout-check:
	$(MAKE) slice-check

# Equivalence of the placed and stitched slice with its RTL. The scan outputs
# are taken off both sides and scan_en is held at 0.
SLICE_PLACED_NETLIST := $(BUILD)/equivalence/placed/tcal_slice.v

.PHONY: equivalence-placed

$(SLICE_PLACED_NETLIST): $(SLICE_PLACED_DEF) .ci/placed_netlist.tcl
	mkdir -p $(dir $@)
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(KIT_LEFS)" DEF_FILE=$(SLICE_PLACED_DEF) \
	NETLIST_FILE=$@ REMOVED_PORTS="scan_out" \
	  $(PNR_RUN) .ci/placed_netlist.tcl > $(dir $@)/netlist.log 2>&1 \
	  || { tail -n 20 $(dir $@)/netlist.log; exit 1; }

equivalence-placed: $(SLICE_PLACED_NETLIST) $(SLICE_NETLIST)
	$(call check_equivalence,tcal_slice,$(BUILD)/equivalence/tcal_slice_placed,$(SLICE_PLACED_NETLIST),$(SLICE_SYNTH)/stages,$(SLICE_RTL),clk_cal,scan_out,)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

.PHONY: signoff-slice signoff-top signoff-quick early-slice early-top ci

signoff-slice: slice-gds slice-abstract slice-views
	signoff run signoff/tcal_slice.toml $(SIGNOFF_FLAGS)

signoff-top: top-gds
	signoff run signoff/tcal_top.toml $(SIGNOFF_FLAGS)

# Both levels of revisions A and B, the top of revision C and both levels of
# the 1.25 GHz grade from the RTL to GDS, the sign-off command on each, then
# the project's own checks of the final layouts. The slice goes first, because the top's run needs the
# slice's verdict on the same GDS.
# Every step runs, each with its log under $(SIGNOFF_LOGS); the target ends
# with a summary of every step's verdict (signoff_summary.py), and fails if
# any step failed, an open one included.
REVA_CHECKS   := xcheck-slice xcheck-top vt-check scan-shift flat-timing flat-window flat-window-bad flat-timing-bad \
                 slice-check top-check
REVB_CHECKS   := eco-count eco-links eco-links-bad xcheck-revb vt-check-revb scan-shift-revb flat-timing-revb flat-window-revb \
                 floorplan-revb floorplan-revb-bad
REVC_CHECKS   := revc-start-bad revc-masks-bad eco-count-revc xcheck-revc vt-check-revc scan-shift-revc flat-timing-revc \
                 flat-window-revc floorplan-revc
HS_CHECKS     := xcheck-hs vt-check-hs scan-shift-hs flat-timing-hs flat-window-hs floorplan-hs hs-hold-buffers
SIGNOFF_STEPS := signoff-slice signoff-top signoff-revb-slice signoff-revb-top signoff-revc-top \
                 signoff-hs-slice signoff-hs-top \
                 $(REVA_CHECKS) $(REVB_CHECKS) $(REVC_CHECKS) $(HS_CHECKS)
SIGNOFF_LOGS  := $(BUILD)/signoff_steps
# SIGNOFF_FLAGS goes to the sign-off command of each level: a release is made
# with 'make signoff SIGNOFF_FLAGS=--release', which applies the release bars
# to the same runs.
SIGNOFF_FLAGS ?=
# Own checks whose failure stands as an open row of signoff/pending, while
# their verdict line says OPEN. Flat setup and hold are never among them: only
# the clock window may stand open, and only within the row's figures.
STEP_PENDING  := flat-window=flat_window flat-window-revb=flat_window flat-window-revc=flat_window \
                 flat-window-hs=flat_window

.PHONY: signoff checks-reva xcheck-slice xcheck-top
signoff:
	rm -rf $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	for step in $(SIGNOFF_STEPS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1; code=$$?; \
	  printf '%s\t%s\t%s\n' $$step $$code $$(( $$(date +%s) - start )) >> $(SIGNOFF_LOGS)/steps.tsv; \
	  tail -n 1 $(SIGNOFF_LOGS)/$$step.log; \
	  [ $$code = 0 ] || { echo "make signoff: $$step failed"; status=1; }; \
	done; \
	$(PYTHON) scripts/signoff_summary.py --steps $(SIGNOFF_LOGS)/steps.tsv --logs $(SIGNOFF_LOGS) \
	  --pending signoff/pending --expected $(SIGNOFF_STEPS) --map $(STEP_PENDING) | tee $(SIGNOFF_LOGS)/summary.txt; \
	exit $$status

checks-reva:
	status=0; \
	for check in $(REVA_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "checks-reva: $$check failed"; status=1; }; \
	done; \
	exit $$status

# The four-state reset check on the signed-off netlists (the RTL's runs in CI)
xcheck-slice:
	scripts/xcheck/run.sh slice $(BUILD)/signoff/tcal_slice/layout/final.v

xcheck-top:
	scripts/xcheck/run.sh top $(BUILD)/signoff/tcal_top/layout/final.v $(BUILD)/signoff/tcal_slice/layout/final.v

# Revision B of each level, on revision A's layouts of the same checkout.
.PHONY: signoff-revb-slice signoff-revb-top
signoff-revb-slice: revb-slice
	signoff run signoff/tcal_slice_b.toml $(SIGNOFF_FLAGS)

signoff-revb-top: revb-top
	signoff run signoff/tcal_top_b.toml $(SIGNOFF_FLAGS)

signoff-quick:
	signoff run signoff/tcal_slice.toml --only lock,design,bench
	signoff run signoff/tcal_top.toml --only lock,design,bench

early-slice: $(SLICE_PLACED_DEF)
	signoff run signoff/tcal_slice.toml --early $(SLICE_PLACED_DEF)

early-top: $(TOP_NETLIST)
	signoff run signoff/tcal_top.toml --early $(TOP_NETLIST)

ci:
	bash .ci/run

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

# Every chain of the routed slice and top, from the netlists that the sign-off
# writes, and the broken slice that the check must reject.
.PHONY: scan-shift

scan-shift:
	status=0; \
	for run in slice top --selftest; do scripts/scan_shift/run.sh $$run || status=1; done; \
	exit $$status

# ------------------------------------------------------------------------------
# Cell flavours
# ------------------------------------------------------------------------------

# SLVT cells are at most 35% of each level's standard cells. VT_DEFS names the
# layouts to judge; CI gives the placed slice.
VT_DEFS ?= build/slice/final.def build/top/final.def

.PHONY: vt-check vt-check-bad
vt-check:
	for def in $(VT_DEFS); do echo "== $$def"; $(PYTHON) scripts/check_vt.py --def $$def || exit 1; done

# The check must reject a layout whose cells are 40% SLVT.
vt-check-bad:
	! $(PYTHON) scripts/check_vt.py --def tests/cases/vt_share/placed.def

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------

# The views of both levels of revisions A and B, of revision C's top and of
# both levels of the 1.25 GHz grade (revision C's function) for chip
# integration, in build/handoff/a, b, c and c_hs. Every file's name carries
# the level's cell name, which the views keep, and the revision and grade
# (tcal_top_c_hs.gds). The netlists and parasitics are those that the
# sign-off run of each level wrote, so each level must have been signed off
# on its final layout first.
HANDOFF := $(BUILD)/handoff

# $(call handoff_level,TAG,LEVEL,BUILD_DIR,VIEWS,SIGNOFF_NAME,FUNC_SDC,SHIFT_SDC)
define handoff_level
	test -s $(BUILD)/signoff/$(5)/layout/final.v || { echo "no signed-off netlist of $(5)"; exit 1; }
	test "$$(sha256sum < $(3)/final.def)" = "$$(sha256sum < $(BUILD)/signoff/$(5)/layout/final.def)" \
	  || { echo "$(3)/final.def has changed since the sign-off of $(5)"; exit 1; }
	mkdir -p $(HANDOFF)/$(1)/gds $(HANDOFF)/$(1)/odb $(HANDOFF)/$(1)/lef $(HANDOFF)/$(1)/lib \
	  $(HANDOFF)/$(1)/netlist $(HANDOFF)/$(1)/spef $(HANDOFF)/$(1)/sdc
	cp $(3)/final.gds $(HANDOFF)/$(1)/gds/$(2)_$(1).gds
	cp $(3)/final.odb $(HANDOFF)/$(1)/odb/$(2)_$(1).odb
	cp $(3)/$(2).lef $(HANDOFF)/$(1)/lef/$(2)_$(1).lef
	for corner in SS TT FF; do \
	  cp $(4)/$(2)_$$corner.lib $(HANDOFF)/$(1)/lib/$(2)_$(1)_$$corner.lib; \
	  cp $(BUILD)/signoff/$(5)/parasitics/$$corner.spef $(HANDOFF)/$(1)/spef/$(2)_$(1)_$$corner.spef; \
	done
	cp $(BUILD)/signoff/$(5)/layout/final.v $(HANDOFF)/$(1)/netlist/$(2)_$(1).v
	cp $(6) $(HANDOFF)/$(1)/sdc/$(2)_$(1)_func.sdc
	cp $(7) $(HANDOFF)/$(1)/sdc/$(2)_$(1)_shift.sdc
endef

.PHONY: handoff pin-order
handoff: slice-gds slice-abstract slice-views top-gds top-abstract top-views revb revc hs
	rm -rf $(HANDOFF)
	$(call handoff_level,a,tcal_slice,build/slice,build/views/tcal_slice,tcal_slice,constraints/tcal_slice_func.sdc,constraints/tcal_slice_shift.sdc)
	$(call handoff_level,a,tcal_top,build/top,build/views/tcal_top,tcal_top,constraints/tcal_top_func.sdc,constraints/tcal_top_shift.sdc)
	$(call handoff_level,b,tcal_slice,$(REVB_SLICE),$(REVB_VIEWS),tcal_slice_b,constraints/tcal_slice_func.sdc,constraints/tcal_slice_shift.sdc)
	$(call handoff_level,b,tcal_top,$(REVB_TOP),$(REVB_TOP_VIEWS),tcal_top_b,constraints/tcal_top_func.sdc,constraints/tcal_top_shift.sdc)
	$(call handoff_level,c,tcal_top,$(REVC_TOP),$(REVC_TOP_VIEWS),tcal_top_c,constraints/tcal_top_func.sdc,constraints/tcal_top_shift.sdc)
	$(call handoff_level,c_hs,tcal_slice,$(HS)/slice,$(HS_SLICE_VIEWS),tcal_slice_hs,$(HS_SLICE_SDC),constraints/tcal_slice_shift.sdc)
	$(call handoff_level,c_hs,tcal_top,$(HS)/top,$(HS_TOP_VIEWS),tcal_top_hs,$(HS_TOP_SDC),constraints/tcal_top_shift.sdc)
	$(PYTHON) scripts/handoff_manifest.py --handoff $(HANDOFF) --signoff $(BUILD)/signoff \
	  --out $(HANDOFF)/manifest.tsv
	cp $(HANDOFF)/manifest.tsv runs/handoff_manifest.tsv

# The pin order of each level, for integration, from the pin script. Both
# revisions have the same pins.
pin-order: $(SLICE_BUILD)/floorplan_plan.tcl $(TOP_BUILD)/floorplan_plan.tcl
	$(PYTHON) flow/pins.py --settings flow/slice/floorplan.toml --netlist $(SLICE_NETLIST) \
	  --plan $(SLICE_BUILD)/floorplan.json --tcl $(BUILD)/pin_order_slice.tcl --order doc/pins/tcal_slice.csv
	$(PYTHON) flow/pins.py --settings flow/top/floorplan.toml --netlist $(TOP_NETLIST) \
	  --plan $(TOP_BUILD)/floorplan.json --tcl $(BUILD)/pin_order_top.tcl --order doc/pins/tcal_top.csv

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

# The reference model's tests, and the Murphi models of the bank pipeline and
# of the calibration protocol. Each model script also runs its deliberately
# broken variants and fails unless every one of them is caught.
.PHONY: model
model:
	python3 -m pytest -q -p no:cacheprovider tests/model
	bash tests/unit/slice_count/run_model.sh
	bash tests/model/run_protocol.sh

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------

# The top with each slice's netlist and parasitics in place, from the levels'
# sign-off outputs, one corner a session, and the slice alone for comparison.
# Sessions are named DESIGN-CORNER-MODE and run two at a time.
FLAT_DIR      := $(BUILD)/flat_timing
FLAT_SIGNOFF  := $(BUILD)/signoff
FLAT_SDC_DIR  := constraints
FLAT_SESSIONS := tcal_top-SS-func tcal_top-FF-func tcal_top-SS-shift tcal_top-FF-shift \
                 tcal_slice-FF-func tcal_slice-FF-shift
FLAT_SKEW     := 15
FLAT_LIMIT    := 900
FLAT_BAD_DIR  := $(BUILD)/flat_timing_bad
FLAT_CONFIGS  := signoff/tcal_slice.toml signoff/tcal_top.toml

flat_field = $(word $(2),$(subst -, ,$(1)))

# Constraints of a session. FLAT_GRADE names the grade's mission-mode files
# (_hs); scan shift is the same in every grade.
FLAT_GRADE ?=
FLAT_UNITS ?=
flat_sdc = $(call flat_field,$(1),1)$(if $(filter func,$(call flat_field,$(1),3)),$(FLAT_GRADE))_$(call flat_field,$(1),3).sdc

.PHONY: flat-timing flat-timing-bad flat-window flat-window-bad

$(FLAT_DIR)/%.tsv: scripts/flat_timing/flat_timing.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) SIGNOFF_DIR=$(abspath $(FLAT_SIGNOFF)) THREADS=$(TOOL_THREADS) \
	DESIGN=$(call flat_field,$*,1) CORNER=$(call flat_field,$*,2) SKEW_LIMIT=$(FLAT_SKEW) \
	SDC_FILE=$(abspath $(FLAT_SDC_DIR)/$(call flat_sdc,$*)) EXTRA_SDC=$(FLAT_EXTRA_SDC) \
	UNIT_REPORT=$(if $(FLAT_UNITS),$(abspath $(FLAT_DIR)/$*.units.tsv)) \
	RESULT_FILE=$(abspath $@) timeout $(FLAT_LIMIT) $(PNR_RUN) $< > $(FLAT_DIR)/$*.log 2>&1

flat-timing:
	rm -rf $(FLAT_DIR)
	mkdir -p $(FLAT_DIR)
	$(PYTHON) scripts/flat_timing/summary.py inputs $(FLAT_SIGNOFF) $(FLAT_CONFIGS)
	start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j 2 FLAT_DIR=$(FLAT_DIR) FLAT_SDC_DIR=$(FLAT_SDC_DIR) \
	  $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session).tsv) > $(FLAT_DIR)/sessions.log 2>&1; \
	echo "flat timing: $$(( $$(date +%s) - start )) s for $(words $(FLAT_SESSIONS)) sessions"
	$(PYTHON) scripts/flat_timing/summary.py table --slice-report $(FLAT_SIGNOFF)/tcal_slice/report.json \
	  $(FLAT_DIR) $(FLAT_SESSIONS)

# The slack verdict must fail on setup with clk_cal 30% faster than
# specified, and on hold with 60 ps more hold uncertainty, which takes the
# boundary paths below zero at FF.
FLAT_EXTRA_SDC ?=

flat-timing-bad:
	rm -rf $(FLAT_BAD_DIR)
	mkdir -p $(FLAT_BAD_DIR)/sdc
	patch -s -o - constraints/tcal_top_func.sdc tests/cases/flat_timing/fast_clock.patch \
	  > $(FLAT_BAD_DIR)/sdc/tcal_top_func.sdc
	! $(MAKE) --no-print-directory flat-timing FLAT_DIR=$(FLAT_BAD_DIR)/run \
	  FLAT_SDC_DIR=$(FLAT_BAD_DIR)/sdc FLAT_SESSIONS=tcal_top-SS-func
	grep -P "^fault\tsetup slack -" $(FLAT_BAD_DIR)/run/tcal_top-SS-func.tsv
	! $(MAKE) --no-print-directory flat-timing FLAT_DIR=$(FLAT_BAD_DIR)/hold \
	  FLAT_EXTRA_SDC=$(abspath tests/cases/flat_timing/hold_margin.sdc) FLAT_SESSIONS=tcal_top-FF-func
	grep -P "^fault\thold slack -" $(FLAT_BAD_DIR)/hold/tcal_top-FF-func.tsv
	grep -m 3 -P "^across\t\S+\t\S+\thold\t-" $(FLAT_BAD_DIR)/hold/tcal_top-FF-func.tsv

# The clock window across the slice boundaries, from the sessions that
# flat-timing ran. Where pairs lie over the limit, the step is open under the
# pending row flat_window only while every session's window lies at or within
# the figures that the row lists for FLAT_WINDOW_LABEL; a wider one fails.
FLAT_WINDOW_LABEL ?= revision A
FLAT_WINDOW_ROWS  ?= signoff/pending

flat-window:
	$(PYTHON) scripts/flat_timing/summary.py window --pending $(FLAT_WINDOW_ROWS) --row flat_window \
	  --label "$(FLAT_WINDOW_LABEL)" $(FLAT_DIR) $(filter tcal_top-%,$(FLAT_SESSIONS))

# The same step must fail on revision A's sessions against a row whose
# windows lie 0.1 ps inside its figures, and against a row without them.
flat-window-bad:
	rm -rf $(FLAT_BAD_DIR)/window
	mkdir -p $(FLAT_BAD_DIR)/window
	sed -e 's/revision A: -12.6..+14.7 at SS, -15.7..+14.5 at FF/revision A: -12.5..+14.6 at SS, -15.6..+14.4 at FF/' \
	  signoff/pending > $(FLAT_BAD_DIR)/window/narrow
	! grep -q "revision A: -12.6" $(FLAT_BAD_DIR)/window/narrow
	grep '^#' signoff/pending > $(FLAT_BAD_DIR)/window/none
	! $(MAKE) --no-print-directory flat-window FLAT_WINDOW_ROWS=$(FLAT_BAD_DIR)/window/narrow \
	  > $(FLAT_BAD_DIR)/window/narrow.log 2>&1
	grep -q "^clock window: FAIL, .* beyond row flat_window's figures" $(FLAT_BAD_DIR)/window/narrow.log
	! $(MAKE) --no-print-directory flat-window FLAT_WINDOW_ROWS=$(FLAT_BAD_DIR)/window/none \
	  > $(FLAT_BAD_DIR)/window/none.log 2>&1
	grep -q "^clock window: FAIL" $(FLAT_BAD_DIR)/window/none.log
	echo "flat-window-bad: PASS, the step fails on a narrower row and on a missing one"

# ------------------------------------------------------------------------------
# Revision B's own checks
# ------------------------------------------------------------------------------

# The same scripts on revision B's layouts and sign-off outputs. Flat timing
# finds each level's outputs under the names of both revisions.
REVB_SIGNOFF := $(BUILD)/revb/signoff_outputs

.PHONY: checks-revb scan-shift-revb xcheck-revb flat-timing-revb vt-check-revb floorplan-revb floorplan-revb-bad

checks-revb:
	status=0; \
	for check in $(REVB_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "checks-revb: $$check failed"; status=1; }; \
	done; \
	exit $$status

# Revision B against the floorplan and scan targets, each item at the stage
# at which revision A is judged: the placement items on revision A's placed
# layout with the ECO's added, moved, resized and removed cells applied, and
# the scan items on revision B's routed layout.
floorplan-revb:
	status=0; \
	$(PYTHON) scripts/check_floorplan.py --settings $(SLICE_SETTINGS) --def $(SLICE_BUILD)/5_stitch.def \
	  --eco $(SLICE_BUILD)/final.def $(REVB_SLICE)/final.def --chains-def $(REVB_SLICE)/final.def \
	  --lef $(CELL_LEFS) $(SRAM_LEFS) || status=1; \
	$(PYTHON) scripts/check_floorplan.py --settings $(TOP_SETTINGS) --def $(TOP_BUILD)/5_stitch.def \
	  --eco $(TOP_BUILD)/final.def $(REVB_TOP)/final.def --chains-def $(REVB_TOP)/final.def \
	  --lef $(CELL_LEFS) $(REVB_SLICE)/tcal_slice.lef || status=1; \
	exit $$status

# The scan links that each ECO made, timed in shift mode at FF (hold) and SS
# (setup) on the sign-off run's netlist, parasitics and effective constraints.
ECO_LINKS := $(BUILD)/revb/eco_links
ECO_LINKS_EXTRA ?=
eco_links_run = PLATFORM_DIR=$(PLATFORM_DIR) SIGNOFF_DIR=$(BUILD)/signoff/$(1) DESIGN=$(2) CORNER=$(3) \
	  MODE=shift BLOCK_LIBS="$(4)" EXTRA_SDC="$(ECO_LINKS_EXTRA)" PATCH_REPORT=$(5) \
	  RESULT_FILE=$(ECO_LINKS)/$(1)_shift_$(3).tsv \
	  $(PNR_RUN) scripts/eco_links/eco_links.tcl > $(ECO_LINKS)/$(1)_shift_$(3).log 2>&1; \
	  code=$$?; grep "^eco links\|FAULT\|Error" $(ECO_LINKS)/$(1)_shift_$(3).log | head -n 5; [ $$code = 0 ] || status=1

.PHONY: eco-links eco-links-bad
eco-links:
	rm -rf $(ECO_LINKS)
	mkdir -p $(ECO_LINKS)
	status=0; \
	$(call eco_links_run,tcal_slice_b,tcal_slice,FF,,$(REVB_SLICE)/patch.txt); \
	$(call eco_links_run,tcal_slice_b,tcal_slice,SS,,$(REVB_SLICE)/patch.txt); \
	$(call eco_links_run,tcal_top_b,tcal_top,FF,$(abspath $(REVB_VIEWS))/tcal_slice_FF.lib,$(REVB_TOP)/patch.txt); \
	$(call eco_links_run,tcal_top_b,tcal_top,SS,$(abspath $(REVB_VIEWS))/tcal_slice_SS.lib,$(REVB_TOP)/patch.txt); \
	exit $$status

# The link timing must fail with 50 ps more hold uncertainty.
eco-links-bad:
	! $(MAKE) --no-print-directory eco-links ECO_LINKS=$(BUILD)/revb/eco_links_bad \
	  ECO_LINKS_EXTRA=$(abspath tests/cases/eco_links/hold_margin.sdc)
	grep -q "^FAULT: link" $(BUILD)/revb/eco_links_bad/tcal_slice_b_shift_FF.log

# The check must fail on an ECO cell moved into the width table's hold band.
REVB_FLOORPLAN_BAD := $(BUILD)/revb/floorplan_bad
floorplan-revb-bad:
	$(PYTHON) tests/cases/floorplan_revb/move_into_band.py --settings $(SLICE_SETTINGS) \
	  --lef $(CELL_LEFS) $(SRAM_LEFS) --before $(SLICE_BUILD)/final.def --after $(REVB_SLICE)/final.def \
	  --out $(REVB_FLOORPLAN_BAD)/final.def > $(REVB_FLOORPLAN_BAD).log
	cat $(REVB_FLOORPLAN_BAD).log
	! $(PYTHON) scripts/check_floorplan.py --settings $(SLICE_SETTINGS) --def $(SLICE_BUILD)/5_stitch.def \
	  --eco $(SLICE_BUILD)/final.def $(REVB_FLOORPLAN_BAD)/final.def \
	  --chains-def $(REVB_FLOORPLAN_BAD)/final.def --lef $(CELL_LEFS) $(SRAM_LEFS) \
	  > $(REVB_FLOORPLAN_BAD)/check.log
	grep "^FAIL  hold band" $(REVB_FLOORPLAN_BAD)/check.log | grep -F \
	  "$$(sed -n 's/^move_into_band: \(\S*\) moved.*/\1/p' $(REVB_FLOORPLAN_BAD).log | sed 's/.*\]//')"

scan-shift-revb:
	status=0; \
	for run in slice top; do \
	  SCAN_NAME=revb_ SLICE_NETLIST=$(BUILD)/signoff/tcal_slice_b/layout/final.v \
	  TOP_NETLIST=$(BUILD)/signoff/tcal_top_b/layout/final.v \
	  SLICE_DEF=$(BUILD)/revb/slice/final.def TOP_DEF=$(BUILD)/revb/top/final.def \
	  SLICE_CHAINS=$(BUILD)/revb/slice/reports/scan_chains.txt \
	  TOP_CHAINS=$(BUILD)/revb/top/reports/scan_chains.txt \
	  scripts/scan_shift/run.sh $$run || status=1; \
	done; \
	exit $$status

xcheck-revb:
	scripts/xcheck/run.sh slice $(BUILD)/signoff/tcal_slice_b/layout/final.v
	scripts/xcheck/run.sh top $(BUILD)/signoff/tcal_top_b/layout/final.v $(BUILD)/signoff/tcal_slice_b/layout/final.v

vt-check-revb:
	$(MAKE) --no-print-directory vt-check VT_DEFS="$(BUILD)/revb/slice/final.def $(BUILD)/revb/top/final.def"

flat-timing-revb:
	rm -rf $(REVB_SIGNOFF)
	mkdir -p $(REVB_SIGNOFF)
	for level in slice top; do \
	  ln -s $(abspath $(BUILD))/signoff/tcal_$${level}_b $(REVB_SIGNOFF)/tcal_$$level; \
	  ln -s $(abspath $(BUILD))/signoff/tcal_$${level}_b $(REVB_SIGNOFF)/tcal_$${level}_b; \
	done
	$(MAKE) --no-print-directory flat-timing FLAT_SIGNOFF=$(REVB_SIGNOFF) FLAT_DIR=$(BUILD)/revb/flat_timing \
	  FLAT_CONFIGS="signoff/tcal_slice_b.toml signoff/tcal_top_b.toml"

.PHONY: flat-window-revb
flat-window-revb:
	$(MAKE) --no-print-directory flat-window FLAT_DIR=$(BUILD)/revb/flat_timing FLAT_WINDOW_LABEL="revisions B and C"
