# ------------------------------------------------------------------------------
# hs.mk                  The 1.25 GHz grade of revision C, both levels
# ------------------------------------------------------------------------------

# The grade is revision C's function laid out anew at 0.8 ns. Its RTL is
# revision C's patched copy with the grade's own patches of eco/ on top, and
# both levels go through revision A's stage scripts with the grade's netlists,
# constraints and build folders.

HS          := $(BUILD)/hs
HS_SRC      := $(HS)/src
HS_PATCHES  :=

# Revision C's patched copy (revc.mk), which this file is read before
HS_BASE_SRC := $(BUILD)/revc/src

HS_SLICE_RTL := $(addprefix $(HS_SRC)/,$(SLICE_RTL))
HS_TOP_RTL   := $(addprefix $(HS_SRC)/,$(TOP_RTL))

HS_SLICE_SDC := constraints/tcal_slice_hs_func.sdc
HS_TOP_SDC   := constraints/tcal_top_hs_func.sdc

HS_SLICE_NETLIST := $(HS)/synth/tcal_slice/tcal_slice.v
HS_TOP_NETLIST   := $(HS)/synth/tcal_top/tcal_top.v
HS_SLICE_VIEWS   := $(HS)/views/tcal_slice
HS_TOP_VIEWS     := $(HS)/views/tcal_top

# ------------------------------------------------------------------------------
# Sources and netlists
# ------------------------------------------------------------------------------

$(HS_SRC)/.patched: $(HS_BASE_SRC)/.patched $(HS_PATCHES)
	rm -rf $(HS_SRC)
	mkdir -p $(HS_SRC)
	cp -r $(HS_BASE_SRC)/rtl $(HS_BASE_SRC)/tb $(HS_BASE_SRC)/tests $(HS_SRC)/
	for patch in $(HS_PATCHES); do \
	  patch -s -p1 -d $(HS_SRC) < $$patch || exit 1; \
	done
	touch $@

$(HS_SLICE_NETLIST): $(HS_SRC)/.patched $(HS_SLICE_SDC) tools/synth.tcl tools/tools.mk
	$(call synthesize,tcal_slice,$(HS)/synth/tcal_slice,$(HS_SLICE_SDC),$(HS_SLICE_RTL),$(SLICE_UNITS),)
	$(call count_cells,$@,tcal_slice,$(HS)/synth/tcal_slice/counts.txt)

# The top reads the grade's slice views once the slice is routed, and takes
# the slice as a box before that.
HS_BLOCK_LIBS := $(wildcard $(HS_SLICE_VIEWS)/tcal_slice_SS.lib)

$(HS_TOP_NETLIST): SYNTH_MACRO_LIBS += $(HS_BLOCK_LIBS)
$(HS_TOP_NETLIST): $(HS_SRC)/.patched $(HS_TOP_SDC) tools/synth.tcl tools/tools.mk $(HS_BLOCK_LIBS)
	$(call synthesize,tcal_top,$(HS)/synth/tcal_top,$(HS_TOP_SDC),$(HS_TOP_RTL),$(TOP_UNITS),tcal_slice)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The grade keeps revision B's slice outline, 226.8 x 103.356 um, so its core
# is 226.584 um wide whatever its cell area. The top's outline follows from
# the slice's.
HS_SLICE_CORE_WIDTH := 226.584

# The top's tree is built of BUFx8 and BUFx12 alone. With BUFx4 as well, the
# tree to the top's own registers came out with more weak stages than in
# revision A, 0.577 as fast at FF as at SS against the slice branches' 0.615,
# so that the slices were clocked 10 to 14 ps early at SS and 10 to 25 ps late
# at FF at once, and no buffer at a slice pin could bring both corners within
# the window (Grade Closure run record).
HS_TREE_BUFFERS := BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# The top's hold repair on the global routes keeps 10 ps in hand, not 5: on
# that tree the through bus's input paths came out 4.3 ps worse at FF in the
# sign-off's extraction than in the flow's, and missed by 1.9 ps.
HS_TOP_HOLD_MARGIN := 10

# The stages of flow.mk, called again with the grade's names
HS_LAYOUT = $(MAKE) --no-print-directory \
  SLICE_BUILD=$(HS)/slice SLICE_NETLIST=$(HS_SLICE_NETLIST) SLICE_SDC=$(HS_SLICE_SDC) \
  SLICE_VIEWS=$(HS_SLICE_VIEWS) SLICE_FLOORPLAN_ARGS="--core-width $(HS_SLICE_CORE_WIDTH)" \
  TOP_BUILD=$(HS)/top TOP_NETLIST=$(HS_TOP_NETLIST) TOP_SDC=$(HS_TOP_SDC) TOP_VIEWS=$(HS_TOP_VIEWS) \
  TOP_TREE_BUFFERS="$(HS_TREE_BUFFERS)" TOP_HOLD_MARGIN=$(HS_TOP_HOLD_MARGIN)

.PHONY: hs hs-src hs-synth hs-slice hs-slice-placed hs-top hs-top-placed hs-picture

hs-src: $(HS_SRC)/.patched

hs-synth: $(HS_SLICE_NETLIST) $(HS_TOP_NETLIST)

hs-slice-placed: $(HS_SLICE_NETLIST)
	$(HS_LAYOUT) slice-stitch

hs-slice: $(HS_SLICE_NETLIST)
	$(HS_LAYOUT) slice-gds slice-abstract slice-views

hs-top-placed: hs-slice
	$(MAKE) --no-print-directory $(HS_TOP_NETLIST)
	$(HS_LAYOUT) top-stitch

hs-top: hs-slice
	$(MAKE) --no-print-directory $(HS_TOP_NETLIST)
	$(HS_LAYOUT) top-gds top-abstract top-views

hs: hs-slice hs-top

# Layout pictures of both grade levels, placed and routed (build/hs/*/*.png)
.PHONY: hs-picture
hs-picture: hs-top
	$(HS_LAYOUT) slice-picture top-picture

# ------------------------------------------------------------------------------
# Logic budgets
# ------------------------------------------------------------------------------

# The worst path into each unit at 0.8 ns: the grade's placed levels, and
# revision C's signed-off netlists (revision B's slice, revision C's top),
# alone and flat, with the sign-off's parasitics. Slack below zero is a
# finding here, not a failure, but a session without results fails.
HS_BUDGET := $(HS)/budget
HS_BUDGET_SESSIONS := tcal_top-SS-func tcal_slice-SS-func

.PHONY: hs-budget
hs-budget: hs-slice-placed
	$(MAKE) --no-print-directory $(HS_TOP_NETLIST)
	$(HS_LAYOUT) top-stitch
	$(HS_LAYOUT) $(HS)/slice/reports/unit_paths_placed.tsv $(HS)/top/reports/unit_paths_placed.tsv
	rm -rf $(HS_BUDGET)
	mkdir -p $(HS_BUDGET)/signoff
	ln -s $(abspath $(BUILD))/signoff/tcal_slice_b $(HS_BUDGET)/signoff/tcal_slice
	ln -s $(abspath $(BUILD))/signoff/tcal_top_c $(HS_BUDGET)/signoff/tcal_top
	-$(MAKE) --no-print-directory -k -j 2 FLAT_SIGNOFF=$(HS_BUDGET)/signoff FLAT_DIR=$(HS_BUDGET) \
	  FLAT_GRADE=_hs FLAT_UNITS=1 $(foreach session,$(HS_BUDGET_SESSIONS),$(HS_BUDGET)/$(session).tsv) \
	  > $(HS_BUDGET)/sessions.log 2>&1
	for file in $(HS)/slice/reports/unit_paths_placed.tsv $(HS)/top/reports/unit_paths_placed.tsv \
	            $(foreach session,$(HS_BUDGET_SESSIONS),$(HS_BUDGET)/$(session).units.tsv); do \
	  test -s $$file || { echo "hs-budget: no $$file"; exit 1; }; \
	  echo "== $$file"; column -t -s "$$(printf '\t')" $$file | cut -c 1-150; \
	done

# ------------------------------------------------------------------------------
# Sign-off and the grade's own checks
# ------------------------------------------------------------------------------

.PHONY: signoff-hs-slice signoff-hs-top checks-hs xcheck-hs vt-check-hs scan-shift-hs floorplan-hs \
        flat-timing-hs flat-window-hs hs-hold-buffers

# HS_CHECKS, the list of these checks, is set in the Makefile.
# The frozen check compares with revision B's routed slice and revision C's
# routed top, so those are built first.
signoff-hs-slice: hs-slice revb-slice
	signoff run signoff/tcal_slice_hs.toml $(SIGNOFF_FLAGS)

signoff-hs-top: hs-top revc-top
	signoff run signoff/tcal_top_hs.toml $(SIGNOFF_FLAGS)

checks-hs:
	status=0; \
	for check in $(HS_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "checks-hs: $$check failed"; status=1; }; \
	done; \
	exit $$status

xcheck-hs:
	scripts/xcheck/run.sh slice $(BUILD)/signoff/tcal_slice_hs/layout/final.v
	scripts/xcheck/run.sh top $(BUILD)/signoff/tcal_top_hs/layout/final.v $(BUILD)/signoff/tcal_slice_hs/layout/final.v

vt-check-hs:
	$(MAKE) --no-print-directory vt-check VT_DEFS="$(HS)/slice/final.def $(HS)/top/final.def"

scan-shift-hs:
	status=0; \
	for run in slice top; do \
	  SCAN_NAME=hs_ SLICE_NETLIST=$(BUILD)/signoff/tcal_slice_hs/layout/final.v \
	  TOP_NETLIST=$(BUILD)/signoff/tcal_top_hs/layout/final.v \
	  SLICE_DEF=$(HS)/slice/final.def TOP_DEF=$(HS)/top/final.def \
	  SLICE_CHAINS=$(HS)/slice/reports/scan_chains.txt TOP_CHAINS=$(HS)/top/reports/scan_chains.txt \
	  scripts/scan_shift/run.sh $$run || status=1; \
	done; \
	exit $$status

# Revision A's targets on the grade's placed levels
floorplan-hs:
	status=0; \
	$(PYTHON) scripts/check_floorplan.py --settings $(SLICE_SETTINGS) --def $(HS)/slice/5_stitch.def \
	  --lef $(CELL_LEFS) $(SRAM_LEFS) || status=1; \
	$(PYTHON) scripts/check_floorplan.py --settings $(TOP_SETTINGS) --def $(HS)/top/5_stitch.def \
	  --lef $(CELL_LEFS) $(HS)/slice/tcal_slice.lef || status=1; \
	exit $$status

HS_SIGNOFF := $(HS)/signoff_outputs

flat-timing-hs:
	rm -rf $(HS_SIGNOFF)
	mkdir -p $(HS_SIGNOFF)
	for level in slice top; do \
	  ln -s $(abspath $(BUILD))/signoff/tcal_$${level}_hs $(HS_SIGNOFF)/tcal_$$level; \
	  ln -s $(abspath $(BUILD))/signoff/tcal_$${level}_hs $(HS_SIGNOFF)/tcal_$${level}_hs; \
	done
	$(MAKE) --no-print-directory flat-timing FLAT_SIGNOFF=$(HS_SIGNOFF) FLAT_DIR=$(HS)/flat_timing FLAT_GRADE=_hs \
	  FLAT_CONFIGS="signoff/tcal_slice_hs.toml signoff/tcal_top_hs.toml"

flat-window-hs:
	$(MAKE) --no-print-directory flat-window FLAT_DIR=$(HS)/flat_timing FLAT_WINDOW_LABEL="the 1.25 GHz grade"

# Buffers that the hold repair added, per level
hs-hold-buffers:
	for level in slice top; do \
	  test -s $(HS)/$$level/final.def || { echo "no $(HS)/$$level/final.def"; exit 1; }; \
	  sed -n '/^COMPONENTS/,/^END COMPONENTS/p' $(HS)/$$level/final.def > $(HS)/$$level/components.txt; \
	  echo "hold buffers $$level: $$(grep -cE '^\s*- hold[0-9]+ ' $(HS)/$$level/components.txt) from repair," \
	    "$$(grep -cE '^\s*- hold_route_[0-9]+ ' $(HS)/$$level/components.txt) from the hold ECO on the routes"; \
	done

# SLVT on the slices' port registers and the top's drivers of slice inputs
.PHONY: hs-boundary-vt
hs-boundary-vt:
	$(HS_LAYOUT) slice-boundary-vt top-boundary-vt
