# ------------------------------------------------------------------------------
# revb.mk                Revision B by netlist ECO on revision A's layouts
# ------------------------------------------------------------------------------

# Revision A's RTL, scripts and layouts stay as they are. Revision B is its
# RTL with the patches of eco/ applied to a copy, synthesized only as the
# reference that the netlist patches must match, and laid out by editing
# revision A's routed databases.

REVB        := $(BUILD)/revb
REVB_SRC    := $(REVB)/src
ECO_PATCHES := eco/eco1_slice_increment.patch eco/eco2_top_converge.patch
BENCH_PATCH := eco/revb_bench.patch

REVB_SLICE_RTL := $(addprefix $(REVB_SRC)/,$(SLICE_RTL))
REVB_TOP_RTL   := $(addprefix $(REVB_SRC)/,$(TOP_RTL))

REVB_SLICE := $(REVB)/slice
REVB_TOP   := $(REVB)/top
REVB_VIEWS := $(REVB)/views/tcal_slice
REVB_TOP_VIEWS := $(REVB)/views/tcal_top

ECO_LIBS := $(KIT_LIBS)
ECO_SLICE_LIMIT := 1

# ------------------------------------------------------------------------------
# Sources and reference netlists
# ------------------------------------------------------------------------------

$(REVB_SRC)/.patched: $(TOP_RTL) $(wildcard tb/*.sv tb/*.svh tests/bench/*/*) $(ECO_PATCHES) $(BENCH_PATCH)
	rm -rf $(REVB_SRC)
	mkdir -p $(REVB_SRC)
	cp -r rtl tb $(REVB_SRC)/
	mkdir -p $(REVB_SRC)/tests
	cp -r tests/bench $(REVB_SRC)/tests/
	for patch in $(ECO_PATCHES) $(BENCH_PATCH); do \
	  patch -s -p1 -d $(REVB_SRC) < $$patch || exit 1; \
	done
	touch $@

$(REVB)/synth/tcal_slice/tcal_slice.v: $(REVB_SRC)/.patched constraints/tcal_slice_func.sdc tools/synth.tcl tools/tools.mk
	$(call synthesize,tcal_slice,$(REVB)/synth/tcal_slice,constraints/tcal_slice_func.sdc,$(REVB_SLICE_RTL),$(SLICE_UNITS),)

# The top's reference takes revision A's slice views, whose pins are
# revision B's, so that it does not wait for the slice's ECO.
$(REVB)/synth/tcal_top/tcal_top.v: SYNTH_MACRO_LIBS += $(BLOCK_LIBS)
$(REVB)/synth/tcal_top/tcal_top.v: $(REVB_SRC)/.patched constraints/tcal_top_func.sdc tools/synth.tcl tools/tools.mk
	$(call synthesize,tcal_top,$(REVB)/synth/tcal_top,constraints/tcal_top_func.sdc,$(REVB_TOP_RTL),$(TOP_UNITS),tcal_slice)

# Revision A's routed netlists, without the cells that have no pins
$(REVB)/%/base.v: build/%/final.odb
	mkdir -p $(dir $@)
	grep -v -E '^\s*\S+\s+\S+\s*\(\);$$' build/$*/final.v > $@

# ------------------------------------------------------------------------------
# Netlist patches
# ------------------------------------------------------------------------------

$(REVB_SLICE)/patched.v: eco/eco1_netlist.py eco/netlist_patch.py eco/scan_balance.py $(REVB)/slice/base.v \
                         $(REVB)/synth/tcal_slice/tcal_slice.v
	$(PYTHON) eco/eco1_netlist.py --liberty $(ECO_LIBS) $(SRAM_LIBS) \
	  --old $(REVB)/slice/base.v --new $(REVB)/synth/tcal_slice/tcal_slice.v --top tcal_slice \
	  --def $(SLICE_BUILD)/final.def \
	  --out $@ --report $(REVB_SLICE)/patch.txt > $(REVB_SLICE)/patch.log 2>&1 \
	  || { tail -n 20 $(REVB_SLICE)/patch.log; exit 1; }
	tail -n 3 $(REVB_SLICE)/patch.log

# Only scan_en is held, as the sign-off's equivalence holds it, so that no
# net is reused that equals the one it stands for only in functional mode.
# Chains 0 to 7 shift on clk_cal and 8 and 9 on clk_rd: each group is
# balanced on its own.
$(REVB_TOP)/patched.v: eco/netlist_patch.py eco/scan_balance.py $(REVB)/top/base.v $(REVB)/synth/tcal_top/tcal_top.v
	$(PYTHON) eco/netlist_patch.py --liberty $(ECO_LIBS) $(BLOCK_LIBS) \
	  --old $(REVB)/top/base.v --new $(REVB)/synth/tcal_top/tcal_top.v --top tcal_top \
	  --def $(TOP_BUILD)/final.def --chain-groups 0-7 8-9 \
	  --out $@ --report $(REVB_TOP)/patch.txt --hold scan_en=0 > $(REVB_TOP)/patch.log 2>&1 \
	  || { tail -n 20 $(REVB_TOP)/patch.log; exit 1; }
	tail -n 3 $(REVB_TOP)/patch.log

$(REVB)/%/edits.tsv: eco/netlist_edits.py $(REVB)/%/patched.v
	$(PYTHON) eco/netlist_edits.py --old $(REVB)/$*/base.v --new $(REVB)/$*/patched.v \
	  --top tcal_$* --out $@

# ------------------------------------------------------------------------------
# Layout ECO, GDS and views
# ------------------------------------------------------------------------------

REVB_SLICE_ENV = $(SLICE_ENV) BUILD_DIR=$(abspath $(REVB_SLICE)) ECO_DIR=$(abspath $(REVB_SLICE)) \
                 BASE_ODB=$(abspath $(SLICE_BUILD))/final.odb EDITS=$(abspath $(REVB_SLICE))/edits.tsv \
                 TOP_LAYER=M6

# The top's ECO sees revision B's slice abstract, whose pins and blockages
# are revision A's, and the slice's revision B timing views.
REVB_TOP_ENV = $(TOP_ENV) BUILD_DIR=$(abspath $(REVB_TOP)) ECO_DIR=$(abspath $(REVB_TOP)) \
               BASE_ODB=$(abspath $(TOP_BUILD))/final.odb EDITS=$(abspath $(REVB_TOP))/edits.tsv \
               TOP_LAYER=M7 MACRO_LEFS="$(abspath $(REVB_SLICE))/tcal_slice.lef" \
               BLOCK_LIBS_SS=$(abspath $(REVB_VIEWS))/tcal_slice_SS.lib \
               BLOCK_LIBS_FF=$(abspath $(REVB_VIEWS))/tcal_slice_FF.lib \
               BLOCK_LIBS_TT=$(abspath $(REVB_VIEWS))/tcal_slice_TT.lib \
               SLICE_REPORTS=$(abspath $(REVB_SLICE))/reports

$(REVB_SLICE)/final.odb: flow/eco.tcl $(SLICE_COMMON) $(SLICE_BUILD)/final.odb $(REVB_SLICE)/edits.tsv
	mkdir -p $(REVB_SLICE)/reports
	cp $(SLICE_BUILD)/floorplan_plan.tcl $(REVB_SLICE)/
	$(REVB_SLICE_ENV) $(PNR_RUN) $< > $(REVB_SLICE)/eco.log 2>&1 || { tail -n 20 $(REVB_SLICE)/eco.log; exit 1; }
	grep "^eco" $(REVB_SLICE)/eco.log

$(REVB_TOP)/final.odb: flow/eco.tcl $(TOP_COMMON) $(TOP_BUILD)/final.odb $(REVB_TOP)/edits.tsv \
                       $(REVB_SLICE)/tcal_slice.lef $(foreach corner,SS TT FF,$(REVB_VIEWS)/tcal_slice_$(corner).lib)
	mkdir -p $(REVB_TOP)/reports
	cp $(TOP_BUILD)/floorplan_plan.tcl $(REVB_TOP)/
	$(REVB_TOP_ENV) $(PNR_RUN) $< > $(REVB_TOP)/eco.log 2>&1 || { tail -n 20 $(REVB_TOP)/eco.log; exit 1; }
	grep "^eco" $(REVB_TOP)/eco.log

$(REVB_SLICE)/final.gds: flow/gds.py $(REVB_SLICE)/final.odb
	$(call merge_gds,$(REVB_SLICE)/final.def,tcal_slice,$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS),$(CELL_GDS),$@) \
	  > $(REVB_SLICE)/gds.log 2>&1 || { tail -n 5 $(REVB_SLICE)/gds.log; exit 1; }

$(REVB_TOP)/final.gds: flow/gds.py $(REVB_TOP)/final.odb $(REVB_SLICE)/final.gds
	$(call merge_gds,$(REVB_TOP)/final.def,tcal_top,$(TECH_LEF) $(CELL_LEFS) $(REVB_SLICE)/tcal_slice.lef,$(CELL_GDS) $(REVB_SLICE)/final.gds,$@) \
	  > $(REVB_TOP)/gds.log 2>&1 || { tail -n 5 $(REVB_TOP)/gds.log; exit 1; }

$(REVB_SLICE)/tcal_slice.lef: flow/slice/abstract.tcl $(REVB_SLICE)/final.odb
	$(REVB_SLICE_ENV) $(PNR_RUN) $< > $(REVB_SLICE)/abstract.log 2>&1

$(REVB_TOP)/tcal_top.lef: flow/top/abstract.tcl $(REVB_TOP)/final.odb
	$(REVB_TOP_ENV) $(PNR_RUN) $< > $(REVB_TOP)/abstract.log 2>&1

$(REVB_VIEWS)/tcal_slice_%.lib: flow/slice/views.tcl $(REVB_SLICE)/final.odb
	mkdir -p $(REVB_VIEWS) $(REVB_SLICE)/reports
	$(REVB_SLICE_ENV) VIEW_DIR=$(abspath $(REVB_VIEWS)) \
	  CORNERS=$(if $(filter SS,$*),slow,$(if $(filter FF,$*),fast,typical)) \
	  $(PNR_RUN) $< > $(REVB_SLICE)/views_$*.log 2>&1

$(REVB_TOP_VIEWS)/tcal_top_%.lib: flow/top/views.tcl $(REVB_TOP)/final.odb
	mkdir -p $(REVB_TOP_VIEWS)
	$(REVB_TOP_ENV) VIEW_DIR=$(abspath $(REVB_TOP_VIEWS)) \
	  CORNERS=$(if $(filter SS,$*),slow,$(if $(filter FF,$*),fast,typical)) \
	  $(PNR_RUN) $< > $(REVB_TOP)/views_$*.log 2>&1

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: revb revb-slice revb-top eco-count eco-count-bad

revb-slice: $(REVB_SLICE)/final.gds $(REVB_SLICE)/tcal_slice.lef \
            $(foreach corner,SS TT FF,$(REVB_VIEWS)/tcal_slice_$(corner).lib)

revb-top: revb-slice $(REVB_TOP)/final.gds $(REVB_TOP)/tcal_top.lef \
          $(foreach corner,SS TT FF,$(REVB_TOP_VIEWS)/tcal_top_$(corner).lib)

revb: revb-top

# Cells added, removed, resized or moved by each ECO against revision A's
# routed layout, at most 1% of revision A's placed cells.
eco-count:
	$(PYTHON) scripts/eco_count.py --before $(SLICE_BUILD)/final.def --after $(REVB_SLICE)/final.def \
	  --limit-percent $(ECO_SLICE_LIMIT) --report $(REVB)/eco_count_slice.txt
	$(PYTHON) scripts/eco_count.py --before $(TOP_BUILD)/final.def --after $(REVB_TOP)/final.def \
	  --limit-percent $(ECO_SLICE_LIMIT) --report $(REVB)/eco_count_top.txt

# The count must reject a layout with 2% of the cells moved.
eco-count-bad:
	! $(PYTHON) scripts/eco_count.py --before tests/cases/eco_count/before.def \
	  --after tests/cases/eco_count/after.def --limit-percent 1
