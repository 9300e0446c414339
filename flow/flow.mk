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
MACRO_LEFS     := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
MACRO_LIBS     := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ------------------------------------------------------------------------------
# Slice
# ------------------------------------------------------------------------------

SLICE_BUILD    := build/slice
SLICE_NETLIST  ?= build/synth/tcal_slice.v
SLICE_SDC      ?= constraints/tcal_slice.sdc
SLICE_SETTINGS := flow/slice/floorplan.toml
SLICE_DENSITY  ?= 0.60

SLICE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) \
            BUILD_DIR=$(abspath $(SLICE_BUILD)) DESIGN=tcal_slice \
            NETLIST=$(abspath $(SLICE_NETLIST)) SDC_FILE=$(abspath $(SLICE_SDC)) \
            MACRO_LEFS="$(MACRO_LEFS)" MACRO_LIBS="$(MACRO_LIBS)" \
            DONT_USE_CELLS="$(DONT_USE_CELLS)" PLACE_DENSITY=$(SLICE_DENSITY)

SLICE_COMMON := flow/common.tcl $(SLICE_SDC)

$(SLICE_BUILD)/floorplan_plan.tcl: flow/floorplan.py $(SLICE_SETTINGS) $(SLICE_NETLIST)
	mkdir -p $(SLICE_BUILD)/logs $(SLICE_BUILD)/reports
	$(PYTHON) flow/floorplan.py --settings $(SLICE_SETTINGS) --netlist $(SLICE_NETLIST) \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --tcl $@ --json $(SLICE_BUILD)/floorplan.json

$(SLICE_BUILD)/pins.tcl: flow/pins.py $(SLICE_BUILD)/floorplan_plan.tcl
	$(PYTHON) flow/pins.py --settings $(SLICE_SETTINGS) --netlist $(SLICE_NETLIST) \
	  --plan $(SLICE_BUILD)/floorplan.json --tcl $@

$(SLICE_BUILD)/1_floorplan.odb: flow/slice/floorplan.tcl $(SLICE_COMMON) \
                                $(SLICE_BUILD)/floorplan_plan.tcl $(SLICE_BUILD)/pins.tcl
	$(SLICE_ENV) $(PNR_RUN) $< > $(SLICE_BUILD)/logs/1_floorplan.log 2>&1

$(SLICE_BUILD)/2_grid.odb: flow/slice/grid.tcl $(SLICE_COMMON) $(SLICE_BUILD)/1_floorplan.odb
	$(SLICE_ENV) $(PNR_RUN) $< > $(SLICE_BUILD)/logs/2_grid.log 2>&1

$(SLICE_BUILD)/3_swap.odb: flow/slice/swap.tcl $(SLICE_COMMON) flow/scan.tcl $(SLICE_BUILD)/2_grid.odb
	$(SLICE_ENV) $(PNR_RUN) $< > $(SLICE_BUILD)/logs/3_swap.log 2>&1

$(SLICE_BUILD)/4_place.odb: flow/slice/place.tcl $(SLICE_COMMON) $(SLICE_BUILD)/3_swap.odb
	$(SLICE_ENV) $(PNR_RUN) $< > $(SLICE_BUILD)/logs/4_place.log 2>&1

$(SLICE_BUILD)/5_stitch.odb: flow/slice/stitch.tcl $(SLICE_COMMON) flow/scan.tcl $(SLICE_BUILD)/4_place.odb
	$(SLICE_ENV) $(PNR_RUN) $< > $(SLICE_BUILD)/logs/5_stitch.log 2>&1

$(SLICE_BUILD)/placed.png: flow/picture.tcl $(SLICE_BUILD)/5_stitch.odb
	$(SLICE_ENV) DEF_FILE=$(abspath $(SLICE_BUILD)/5_stitch.def) IMAGE_FILE=$(abspath $@) \
	  IMAGE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen $(PICTURE_RUN) $< > $(SLICE_BUILD)/logs/picture.log 2>&1

.PHONY: slice-floorplan slice-grid slice-swap slice-place slice-stitch slice-picture slice-check slice-check-bad
slice-floorplan: $(SLICE_BUILD)/1_floorplan.odb
slice-grid:      $(SLICE_BUILD)/2_grid.odb
slice-swap:      $(SLICE_BUILD)/3_swap.odb
slice-place:     $(SLICE_BUILD)/4_place.odb
slice-stitch:    $(SLICE_BUILD)/5_stitch.odb
slice-picture:   $(SLICE_BUILD)/placed.png

slice-check: $(SLICE_BUILD)/5_stitch.odb
	$(PYTHON) scripts/check_floorplan.py --settings $(SLICE_SETTINGS) \
	  --def $(SLICE_BUILD)/5_stitch.def --lef $(CELL_LEFS) $(MACRO_LEFS)

# The check must reject a layout that breaks every target.
slice-check-bad:
	! $(PYTHON) scripts/check_floorplan.py --settings $(SLICE_SETTINGS) \
	  --def tests/cases/floorplan_bad/placed.def --lef $(CELL_LEFS) $(MACRO_LEFS)

# Static drop estimate, outside CI.
$(SLICE_BUILD)/reports/ir.rpt: flow/slice/ir.tcl $(SLICE_BUILD)/5_stitch.odb
	$(SLICE_ENV) $(PNR_RUN) $< > $(SLICE_BUILD)/logs/ir.log 2>&1

.PHONY: slice-ir
slice-ir: $(SLICE_BUILD)/reports/ir.rpt
