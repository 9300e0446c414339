# ------------------------------------------------------------------------------
# flow.mk                Layout stages of the slice and the top
# ------------------------------------------------------------------------------

# PNR_RUN (the place-and-route tool in batch mode, given a Tcl script) and
# PICTURE_RUN come from the tools' own make include.

PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
FLOW_DIR       := $(abspath flow)
PYTHON         ?= python3
THREADS        ?= 8

CELL_LEFS      := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEFS      := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
SRAM_LIBS      ?= $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The routed DEF is merged with the cells' GDS by KLayout, with the platform's
# layer map. The SRAMs have no GDS and stay black boxes.
KLAYOUT     ?= klayout
LAYER_TECH  := $(PLATFORM_DIR)/KLayout/asap7.lyt
TECH_LEF    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_GDS    := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SRAM_EMPTY  := fakeram.*

# $(call merge_gds,DEF,DESIGN,LEFS,GDS,OUT)
define merge_gds
	$(KLAYOUT) -zz -rd def_file=$(1) -rd design=$(2) -rd tech=$(LAYER_TECH) \
	  -rd lefs="$(3)" -rd gds="$(4)" -rd empty='$(SRAM_EMPTY)' -rd out=$(5) -r flow/gds.py
endef

# ------------------------------------------------------------------------------
# Slice
# ------------------------------------------------------------------------------

SLICE_BUILD    ?= build/slice
SLICE_NETLIST  ?= build/synth/tcal_slice/tcal_slice.v
SLICE_SDC      ?= constraints/tcal_slice_func.sdc
SLICE_VIEWS    ?= build/views/tcal_slice
SLICE_SETTINGS := flow/slice/floorplan.toml
SLICE_DENSITY  ?= 0.60
SLICE_FLOORPLAN_ARGS ?=

SLICE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) \
            BUILD_DIR=$(abspath $(SLICE_BUILD)) DESIGN=tcal_slice \
            NETLIST=$(abspath $(SLICE_NETLIST)) SDC_FILE=$(abspath $(SLICE_SDC)) \
            MACRO_LEFS="$(SRAM_LEFS)" MACRO_LIBS="$(SRAM_LIBS)" \
            DONT_USE_CELLS="$(DONT_USE_CELLS)" PLACE_DENSITY=$(SLICE_DENSITY)

SLICE_COMMON := flow/common.tcl $(SLICE_SDC)

$(SLICE_BUILD)/floorplan_plan.tcl: flow/floorplan.py flow/pins.py $(SLICE_SETTINGS) $(SLICE_NETLIST)
	mkdir -p $(SLICE_BUILD)/logs $(SLICE_BUILD)/reports
	$(PYTHON) flow/floorplan.py --settings $(SLICE_SETTINGS) --netlist $(SLICE_NETLIST) \
	  --lef $(CELL_LEFS) $(SRAM_LEFS) --tcl $@ --json $(SLICE_BUILD)/floorplan.json $(SLICE_FLOORPLAN_ARGS)

$(SLICE_BUILD)/pins.tcl: flow/pins.py $(SLICE_BUILD)/floorplan_plan.tcl
	$(PYTHON) flow/pins.py --settings $(SLICE_SETTINGS) --netlist $(SLICE_NETLIST) \
	  --plan $(SLICE_BUILD)/floorplan.json --tcl $@

$(SLICE_BUILD)/1_floorplan.odb: flow/slice/floorplan.tcl $(SLICE_COMMON) \
                                $(SLICE_BUILD)/floorplan_plan.tcl $(SLICE_BUILD)/pins.tcl
	$(SLICE_ENV) $(PNR_RUN) $< > $(SLICE_BUILD)/logs/1_floorplan.log 2>&1

$(SLICE_BUILD)/2_grid.odb: flow/slice/grid.tcl $(SLICE_COMMON) $(SLICE_BUILD)/1_floorplan.odb
	$(SLICE_ENV) $(PNR_RUN) $< > $(SLICE_BUILD)/logs/2_grid.log 2>&1

$(SLICE_BUILD)/3_swap.odb: flow/slice/swap.tcl flow/scan.tcl $(SLICE_COMMON) $(SLICE_BUILD)/2_grid.odb
	$(SLICE_ENV) $(PNR_RUN) $< > $(SLICE_BUILD)/logs/3_swap.log 2>&1

$(SLICE_BUILD)/4_place.odb: flow/slice/place.tcl $(SLICE_COMMON) $(SLICE_BUILD)/3_swap.odb
	$(SLICE_ENV) $(PNR_RUN) $< > $(SLICE_BUILD)/logs/4_place.log 2>&1

$(SLICE_BUILD)/5_stitch.odb: flow/slice/stitch.tcl flow/scan.tcl $(SLICE_COMMON) $(SLICE_BUILD)/4_place.odb
	$(SLICE_ENV) $(PNR_RUN) $< > $(SLICE_BUILD)/logs/5_stitch.log 2>&1

$(SLICE_BUILD)/6_cts.odb: flow/slice/cts.tcl $(SLICE_COMMON) $(SLICE_BUILD)/5_stitch.odb
	$(SLICE_ENV) $(PNR_RUN) $< > $(SLICE_BUILD)/logs/6_cts.log 2>&1

$(SLICE_BUILD)/7_groute.odb: flow/slice/groute.tcl $(SLICE_COMMON) $(SLICE_BUILD)/6_cts.odb
	$(SLICE_ENV) $(PNR_RUN) $< > $(SLICE_BUILD)/logs/7_groute.log 2>&1

$(SLICE_BUILD)/8_route.odb: flow/slice/route.tcl $(SLICE_COMMON) $(SLICE_BUILD)/7_groute.odb
	$(SLICE_ENV) $(PNR_RUN) $< > $(SLICE_BUILD)/logs/8_route.log 2>&1

$(SLICE_BUILD)/final.odb: flow/slice/final.tcl $(SLICE_COMMON) $(SLICE_BUILD)/8_route.odb
	$(SLICE_ENV) $(PNR_RUN) $< > $(SLICE_BUILD)/logs/9_final.log 2>&1

$(SLICE_BUILD)/final.gds: flow/gds.py $(SLICE_BUILD)/final.odb
	$(call merge_gds,$(SLICE_BUILD)/final.def,tcal_slice,$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS),$(CELL_GDS),$@) \
	  > $(SLICE_BUILD)/logs/gds.log 2>&1 || { tail -n 5 $(SLICE_BUILD)/logs/gds.log; exit 1; }
	tail -n 1 $(SLICE_BUILD)/logs/gds.log

$(SLICE_BUILD)/placed.png: flow/picture.tcl $(SLICE_BUILD)/5_stitch.odb
	$(SLICE_ENV) DEF_FILE=$(abspath $(SLICE_BUILD)/5_stitch.def) IMAGE_FILE=$(abspath $@) \
	  IMAGE_RESOLUTION=0.4 $(PICTURE_RUN) $< > $(SLICE_BUILD)/logs/picture.log 2>&1

$(SLICE_BUILD)/routed.png: flow/picture_routed.tcl $(SLICE_BUILD)/final.odb
	$(SLICE_ENV) DEF_FILE=$(abspath $(SLICE_BUILD)/final.def) IMAGE_FILE=$(abspath $@) \
	  IMAGE_RESOLUTION=0.6 IMAGE_LAYERS="M5 M6" $(PICTURE_RUN) $< > $(SLICE_BUILD)/logs/routed_picture.log 2>&1

# Abstract and timing views of the routed slice.
$(SLICE_BUILD)/tcal_slice.lef: flow/slice/abstract.tcl $(SLICE_BUILD)/final.odb
	$(SLICE_ENV) $(PNR_RUN) $< > $(SLICE_BUILD)/logs/abstract.log 2>&1

$(SLICE_VIEWS)/tcal_slice_SS.lib: flow/slice/views.tcl $(SLICE_BUILD)/final.odb
	mkdir -p $(SLICE_VIEWS)
	$(SLICE_ENV) VIEW_DIR=$(abspath $(SLICE_VIEWS)) CORNERS=slow $(PNR_RUN) $< \
	  > $(SLICE_BUILD)/logs/views_SS.log 2>&1

$(SLICE_VIEWS)/tcal_slice_FF.lib: flow/slice/views.tcl $(SLICE_BUILD)/final.odb
	mkdir -p $(SLICE_VIEWS)
	$(SLICE_ENV) VIEW_DIR=$(abspath $(SLICE_VIEWS)) CORNERS=fast $(PNR_RUN) $< \
	  > $(SLICE_BUILD)/logs/views_FF.log 2>&1

$(SLICE_VIEWS)/tcal_slice_TT.lib: flow/slice/views.tcl $(SLICE_BUILD)/final.odb
	mkdir -p $(SLICE_VIEWS)
	$(SLICE_ENV) VIEW_DIR=$(abspath $(SLICE_VIEWS)) CORNERS=typical $(PNR_RUN) $< \
	  > $(SLICE_BUILD)/logs/views_TT.log 2>&1

# Static drop estimate, outside CI.
$(SLICE_BUILD)/reports/ir.rpt: flow/slice/ir.tcl $(SLICE_BUILD)/5_stitch.odb
	$(SLICE_ENV) $(PNR_RUN) $< > $(SLICE_BUILD)/logs/ir.log 2>&1

# Worst path into each unit of the placed slice, for the logic budgets
$(SLICE_BUILD)/reports/unit_paths_placed.tsv: scripts/budget/unit_paths.tcl $(SLICE_BUILD)/5_stitch.odb
	$(SLICE_ENV) STAGE=5_stitch SLACK_MAX=300 RESULT_FILE=$(abspath $@) $(PNR_RUN) $< \
	  > $(SLICE_BUILD)/logs/unit_paths.log 2>&1

# Flavours of the slice's port registers
.PHONY: slice-boundary-vt
slice-boundary-vt: scripts/budget/boundary_vt.tcl $(SLICE_BUILD)/final.odb
	$(SLICE_ENV) $(PNR_RUN) $< > $(SLICE_BUILD)/logs/boundary_vt.log 2>&1 \
	  || { tail -n 5 $(SLICE_BUILD)/logs/boundary_vt.log; exit 1; }
	grep -A 20 "^boundary" $(SLICE_BUILD)/logs/boundary_vt.log

.PHONY: slice-floorplan slice-grid slice-swap slice-place slice-stitch slice-cts slice-groute slice-route slice-final slice-gds slice-picture
.PHONY: slice-abstract slice-views slice-ir slice-check slice-check-bad
slice-floorplan: $(SLICE_BUILD)/1_floorplan.odb
slice-grid:      $(SLICE_BUILD)/2_grid.odb
slice-swap:      $(SLICE_BUILD)/3_swap.odb
slice-place:     $(SLICE_BUILD)/4_place.odb
slice-stitch:    $(SLICE_BUILD)/5_stitch.odb
slice-cts:       $(SLICE_BUILD)/6_cts.odb
slice-groute:    $(SLICE_BUILD)/7_groute.odb
slice-route:     $(SLICE_BUILD)/8_route.odb
slice-final:     $(SLICE_BUILD)/final.odb
slice-gds:       $(SLICE_BUILD)/final.gds
slice-picture:   $(SLICE_BUILD)/placed.png $(SLICE_BUILD)/routed.png
slice-abstract:  $(SLICE_BUILD)/tcal_slice.lef
slice-views:     $(foreach corner,SS TT FF,$(SLICE_VIEWS)/tcal_slice_$(corner).lib)
slice-ir:        $(SLICE_BUILD)/reports/ir.rpt

slice-check: $(SLICE_BUILD)/5_stitch.odb
	$(PYTHON) scripts/check_floorplan.py --settings $(SLICE_SETTINGS) \
	  --def $(SLICE_BUILD)/5_stitch.def --lef $(CELL_LEFS) $(SRAM_LEFS)

# The check must reject a layout that breaks every target.
slice-check-bad:
	! $(PYTHON) scripts/check_floorplan.py --settings $(SLICE_SETTINGS) \
	  --def tests/cases/floorplan_bad/placed.def --lef $(CELL_LEFS) $(SRAM_LEFS)

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

TOP_BUILD    ?= build/top
TOP_NETLIST  ?= build/synth/tcal_top/tcal_top.v
TOP_SDC      ?= constraints/tcal_top_func.sdc
TOP_SETTINGS := flow/top/floorplan.toml
TOP_DENSITY  ?= 0.60
TOP_TREE_BUFFERS ?= BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
TOP_HOLD_MARGIN  ?= 5
# The detailed routes move the through bus's input paths at FF by up to
# 11.5 ps against the global routes' estimate, so every top runs the hold ECO
# on its detailed routes with 10 ps in hand.
TOP_ROUTED_HOLD_MARGIN ?= 10
SLICE_LEF    := $(SLICE_BUILD)/tcal_slice.lef

TOP_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) \
          BUILD_DIR=$(abspath $(TOP_BUILD)) DESIGN=tcal_top \
          NETLIST=$(abspath $(TOP_NETLIST)) SDC_FILE=$(abspath $(TOP_SDC)) \
          MACRO_LEFS="$(abspath $(SLICE_LEF))" MACRO_LIBS="" \
          BLOCK_LIBS_SS="$(wildcard $(abspath $(SLICE_VIEWS))/tcal_slice_SS.lib)" \
          BLOCK_LIBS_FF="$(wildcard $(abspath $(SLICE_VIEWS))/tcal_slice_FF.lib)" \
          BLOCK_LIBS_TT="$(wildcard $(abspath $(SLICE_VIEWS))/tcal_slice_TT.lib)" \
          SLICE_REPORTS=$(abspath $(SLICE_BUILD))/reports \
          DONT_USE_CELLS="$(DONT_USE_CELLS)" PLACE_DENSITY=$(TOP_DENSITY) TREE_BUFFERS="$(TOP_TREE_BUFFERS)" \
          HOLD_MARGIN=$(TOP_HOLD_MARGIN)

TOP_COMMON := flow/common.tcl $(TOP_SDC) $(SLICE_LEF) \
              $(foreach corner,SS TT FF,$(SLICE_VIEWS)/tcal_slice_$(corner).lib)

$(TOP_BUILD)/floorplan_plan.tcl: flow/floorplan.py flow/pins.py $(TOP_SETTINGS) $(TOP_NETLIST) $(SLICE_LEF)
	mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(PYTHON) flow/floorplan.py --settings $(TOP_SETTINGS) --netlist $(TOP_NETLIST) \
	  --lef $(CELL_LEFS) $(SLICE_LEF) --tcl $@ --json $(TOP_BUILD)/floorplan.json

$(TOP_BUILD)/pins.tcl: flow/pins.py $(TOP_BUILD)/floorplan_plan.tcl
	$(PYTHON) flow/pins.py --settings $(TOP_SETTINGS) --netlist $(TOP_NETLIST) \
	  --plan $(TOP_BUILD)/floorplan.json --tcl $@

$(TOP_BUILD)/1_floorplan.odb: flow/top/floorplan.tcl $(TOP_COMMON) \
                              $(TOP_BUILD)/floorplan_plan.tcl $(TOP_BUILD)/pins.tcl
	$(TOP_ENV) $(PNR_RUN) $< > $(TOP_BUILD)/logs/1_floorplan.log 2>&1

$(TOP_BUILD)/2_grid.odb: flow/top/grid.tcl $(TOP_COMMON) $(TOP_BUILD)/1_floorplan.odb
	$(TOP_ENV) $(PNR_RUN) $< > $(TOP_BUILD)/logs/2_grid.log 2>&1

$(TOP_BUILD)/3_swap.odb: flow/top/swap.tcl flow/scan.tcl $(TOP_COMMON) $(TOP_BUILD)/2_grid.odb
	$(TOP_ENV) $(PNR_RUN) $< > $(TOP_BUILD)/logs/3_swap.log 2>&1

$(TOP_BUILD)/4_place.odb: flow/top/place.tcl $(TOP_COMMON) $(TOP_BUILD)/3_swap.odb
	$(TOP_ENV) $(PNR_RUN) $< > $(TOP_BUILD)/logs/4_place.log 2>&1

$(TOP_BUILD)/5_stitch.odb: flow/top/stitch.tcl flow/scan.tcl $(TOP_COMMON) $(TOP_BUILD)/4_place.odb
	$(TOP_ENV) $(PNR_RUN) $< > $(TOP_BUILD)/logs/5_stitch.log 2>&1

$(TOP_BUILD)/6_cts.odb: flow/top/cts.tcl $(TOP_COMMON) $(TOP_BUILD)/5_stitch.odb
	$(TOP_ENV) $(PNR_RUN) $< > $(TOP_BUILD)/logs/6_cts.log 2>&1

$(TOP_BUILD)/7_groute.odb: flow/top/groute.tcl $(TOP_COMMON) $(TOP_BUILD)/6_cts.odb
	$(TOP_ENV) $(PNR_RUN) $< > $(TOP_BUILD)/logs/7_groute.log 2>&1

$(TOP_BUILD)/8_route.odb: flow/top/route.tcl $(TOP_COMMON) $(TOP_BUILD)/7_groute.odb
	$(TOP_ENV) $(PNR_RUN) $< > $(TOP_BUILD)/logs/8_route.log 2>&1

# The slices' clock buffers are trimmed on the detailed routes against the
# clock window, from flat timing of this layout's routes with every slice's
# final netlist and parasitics (trim_measure.tcl, one session a corner; the
# cells tried are the buffers of x3 to x12 drive in each flavour), in two
# rounds (trim.tcl). The
# netlists and parasitics come from OpenROAD's extraction of the DEF
# (rc_extract.tcl), as the sign-off's do. The same timing of the trimmed
# routes, with the cells as laid out, is the stage's record
# (trim/8_trim_SS.tsv and _FF.tsv).
TRIM_CELLS := $(foreach size,3 4 4f 5 6f 8 10 12,$(foreach vt,R L SL,BUFx$(size)_ASAP7_75t_$(vt)))
TRIM_DIR   := $(TOP_BUILD)/trim
SLICE_FLAT := $(SLICE_BUILD)/flat

# $(call rc_extract,DEF,LEFS,OUT_STEM)
define rc_extract
	mkdir -p $(dir $(3))
	PLATFORM_DIR=$(PLATFORM_DIR) LEFS="$(2)" DEF_FILE=$(abspath $(1)) \
	SPEF_FILE=$(abspath $(3)).spef VERILOG_FILE=$(abspath $(3)).v \
	  $(EXTRACT_RUN) flow/rc_extract.tcl > $(3)_extract.log 2>&1 \
	  || { tail -n 20 $(3)_extract.log; exit 1; }
endef

$(SLICE_FLAT)/final.spef: flow/rc_extract.tcl $(SLICE_BUILD)/final.odb
	$(call rc_extract,$(SLICE_BUILD)/final.def,$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS),$(SLICE_FLAT)/final)

$(TRIM_DIR)/%.spef: flow/rc_extract.tcl $(TOP_BUILD)/%.odb $(SLICE_LEF)
	$(call rc_extract,$(TOP_BUILD)/$*.def,$(TECH_LEF) $(CELL_LEFS) $(abspath $(SLICE_LEF)),$(TRIM_DIR)/$*)

# $(call trim_measure,STAGE,CORNER,CELLS)
define trim_measure
	PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$(2) THREADS=$(THREADS) \
	TOP_NETLIST=$(abspath $(TRIM_DIR)/$(1).v) TOP_SPEF=$(abspath $(TRIM_DIR)/$(1).spef) \
	SLICE_NETLIST=$(abspath $(SLICE_FLAT)/final.v) SLICE_SPEF=$(abspath $(SLICE_FLAT)/final.spef) \
	SDC_FILE=$(abspath $(TOP_SDC)) TRIM_CELLS="$(3)" RESULT_FILE=$(abspath $(TRIM_DIR)/$(1)_$(2).tsv) \
	$(PNR_RUN) flow/top/trim_measure.tcl > $(TRIM_DIR)/$(1)_$(2).log 2>&1 \
	  || { tail -n 20 $(TRIM_DIR)/$(1)_$(2).log; exit 1; }
endef

# Kept after the build, for the record and for a later stage's restart
.SECONDARY: $(SLICE_FLAT)/final.spef $(foreach stage,8_route 8_trim1 8_trim,$(TRIM_DIR)/$(stage).spef)

TRIM_MEASURE_INPUTS = flow/top/trim_measure.tcl $(TOP_SDC) $(SLICE_FLAT)/final.spef

# First round from the detailed routes, second round from the first's
$(TRIM_DIR)/8_route_%.tsv: $(TRIM_MEASURE_INPUTS) $(TRIM_DIR)/8_route.spef
	$(call trim_measure,8_route,$*,$(TRIM_CELLS))

$(TRIM_DIR)/8_trim1_%.tsv: $(TRIM_MEASURE_INPUTS) $(TRIM_DIR)/8_trim1.spef
	$(call trim_measure,8_trim1,$*,$(TRIM_CELLS))

# $(call trim_round,FROM,TO)
define trim_round
	$(TOP_ENV) TRIM_FROM=$(1) TRIM_TO=$(2) \
	  TRIM_TABLES="$(abspath $(TRIM_DIR)/$(1)_SS.tsv $(TRIM_DIR)/$(1)_FF.tsv)" \
	  $(PNR_RUN) flow/top/trim.tcl > $(TOP_BUILD)/logs/$(2).log 2>&1 || { tail -n 20 $(TOP_BUILD)/logs/$(2).log; exit 1; }
	grep "^trim: " $(TOP_BUILD)/logs/$(2).log
endef

$(TOP_BUILD)/8_trim1.odb: flow/top/trim.tcl $(TOP_COMMON) $(TOP_BUILD)/8_route.odb \
                          $(TRIM_DIR)/8_route_SS.tsv $(TRIM_DIR)/8_route_FF.tsv
	$(call trim_round,8_route,8_trim1)

$(TOP_BUILD)/8_trim.odb: flow/top/trim.tcl $(TOP_COMMON) $(TOP_BUILD)/8_trim1.odb \
                         $(TRIM_DIR)/8_trim1_SS.tsv $(TRIM_DIR)/8_trim1_FF.tsv
	$(call trim_round,8_trim1,8_trim)

# The trimmed routes with their cells as laid out: the stage's record
$(TRIM_DIR)/8_trim_%.tsv: $(TRIM_MEASURE_INPUTS) $(TRIM_DIR)/8_trim.spef
	$(call trim_measure,8_trim,$*,)
	cut -f 3,5-7 $@ | sed 's/^/trimmed $*: /'

# Where TOP_ROUTED_HOLD_MARGIN is given (ps), a hold ECO on the detailed
# routes buffers the registers under it at FF before the final stage.
TOP_ROUTED_STAGE := $(if $(TOP_ROUTED_HOLD_MARGIN),8_hold,8_trim)

$(TOP_BUILD)/8_hold.odb: flow/top/hold_eco.tcl $(TOP_COMMON) $(TOP_BUILD)/8_trim.odb \
                         $(TRIM_DIR)/8_trim_SS.tsv $(TRIM_DIR)/8_trim_FF.tsv
	$(TOP_ENV) ROUTED_HOLD_MARGIN=$(TOP_ROUTED_HOLD_MARGIN) $(PNR_RUN) $< > $(TOP_BUILD)/logs/8_hold.log 2>&1 \
	  || { tail -n 20 $(TOP_BUILD)/logs/8_hold.log; exit 1; }
	grep "^hold_eco" $(TOP_BUILD)/logs/8_hold.log

$(TOP_BUILD)/final.odb: flow/top/final.tcl $(TOP_COMMON) $(TOP_BUILD)/$(TOP_ROUTED_STAGE).odb
	$(TOP_ENV) ROUTED_STAGE=$(TOP_ROUTED_STAGE) $(PNR_RUN) $< > $(TOP_BUILD)/logs/9_final.log 2>&1

# The slice's GDS comes in as a cell of its own, under the top's instances.
$(TOP_BUILD)/final.gds: flow/gds.py $(TOP_BUILD)/final.odb $(SLICE_BUILD)/final.gds
	$(call merge_gds,$(TOP_BUILD)/final.def,tcal_top,$(TECH_LEF) $(CELL_LEFS) $(SLICE_LEF),$(CELL_GDS) $(SLICE_BUILD)/final.gds,$@) \
	  > $(TOP_BUILD)/logs/gds.log 2>&1 || { tail -n 5 $(TOP_BUILD)/logs/gds.log; exit 1; }
	tail -n 1 $(TOP_BUILD)/logs/gds.log

$(TOP_BUILD)/placed.png: flow/picture.tcl $(TOP_BUILD)/5_stitch.odb
	$(TOP_ENV) MACRO_LEFS="$(abspath $(SLICE_LEF))" DEF_FILE=$(abspath $(TOP_BUILD)/5_stitch.def) \
	  IMAGE_FILE=$(abspath $@) IMAGE_RESOLUTION=0.8 $(PICTURE_RUN) $< > $(TOP_BUILD)/logs/picture.log 2>&1

.PHONY: top-floorplan top-grid top-swap top-place top-stitch top-cts top-groute top-route top-trim top-hold top-final top-gds
$(TOP_BUILD)/routed.png: flow/picture_routed.tcl $(TOP_BUILD)/final.odb
	$(TOP_ENV) MACRO_LEFS="$(abspath $(SLICE_LEF))" DEF_FILE=$(abspath $(TOP_BUILD)/final.def) \
	  IMAGE_FILE=$(abspath $@) IMAGE_RESOLUTION=1.2 IMAGE_LAYERS="M5 M6 M7" $(PICTURE_RUN) $< \
	  > $(TOP_BUILD)/logs/routed_picture.log 2>&1

# Worst path into each unit of the placed top, for the logic budgets
$(TOP_BUILD)/reports/unit_paths_placed.tsv: scripts/budget/unit_paths.tcl $(TOP_BUILD)/5_stitch.odb
	$(TOP_ENV) STAGE=5_stitch SLACK_MAX=300 RESULT_FILE=$(abspath $@) $(PNR_RUN) $< \
	  > $(TOP_BUILD)/logs/unit_paths.log 2>&1

# Flavours of the top's drivers of slice inputs
.PHONY: top-boundary-vt
top-boundary-vt: scripts/budget/boundary_vt.tcl $(TOP_BUILD)/final.odb
	$(TOP_ENV) $(PNR_RUN) $< > $(TOP_BUILD)/logs/boundary_vt.log 2>&1 \
	  || { tail -n 5 $(TOP_BUILD)/logs/boundary_vt.log; exit 1; }
	grep -A 20 "^boundary" $(TOP_BUILD)/logs/boundary_vt.log

.PHONY: top-picture top-check
top-floorplan: $(TOP_BUILD)/1_floorplan.odb
top-grid:      $(TOP_BUILD)/2_grid.odb
top-swap:      $(TOP_BUILD)/3_swap.odb
top-place:     $(TOP_BUILD)/4_place.odb
top-stitch:    $(TOP_BUILD)/5_stitch.odb
top-cts:       $(TOP_BUILD)/6_cts.odb
top-groute:    $(TOP_BUILD)/7_groute.odb
top-route:     $(TOP_BUILD)/8_route.odb
top-trim:      $(TOP_BUILD)/8_trim.odb
top-hold:      $(TOP_BUILD)/8_hold.odb
top-final:     $(TOP_BUILD)/final.odb
top-gds:       $(TOP_BUILD)/final.gds
top-picture:   $(TOP_BUILD)/placed.png $(TOP_BUILD)/routed.png

top-check: $(TOP_BUILD)/5_stitch.odb
	$(PYTHON) scripts/check_floorplan.py --settings $(TOP_SETTINGS) \
	  --def $(TOP_BUILD)/5_stitch.def --lef $(CELL_LEFS) $(SLICE_LEF)

# Abstract and timing views of the routed top, for chip integration.
TOP_VIEWS ?= build/views/tcal_top

.PHONY: top-abstract top-views
top-abstract: $(TOP_BUILD)/tcal_top.lef
top-views:    $(foreach corner,SS TT FF,$(TOP_VIEWS)/tcal_top_$(corner).lib)

$(TOP_BUILD)/tcal_top.lef: flow/top/abstract.tcl $(TOP_BUILD)/final.odb
	$(TOP_ENV) $(PNR_RUN) $< > $(TOP_BUILD)/logs/abstract.log 2>&1

$(TOP_VIEWS)/tcal_top_%.lib: flow/top/views.tcl $(TOP_BUILD)/final.odb
	mkdir -p $(TOP_VIEWS)
	$(TOP_ENV) VIEW_DIR=$(abspath $(TOP_VIEWS)) \
	  CORNERS=$(if $(filter SS,$*),slow,$(if $(filter FF,$*),fast,typical)) \
	  $(PNR_RUN) $< > $(TOP_BUILD)/logs/views_$*.log 2>&1
