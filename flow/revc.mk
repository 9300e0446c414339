# ------------------------------------------------------------------------------
# revc.mk                Revision C by a metal-only change of revision B's top
# ------------------------------------------------------------------------------

REVC        := $(BUILD)/revc
REVC_SRC    := $(REVC)/src
REVC_PATCH  := eco/revc_top_code.patch
REVC_BENCH_PATCH := eco/revc_bench.patch

REVC_TOP_RTL := $(addprefix $(REVC_SRC)/,$(TOP_RTL))
REVC_TOP     := $(REVC)/top
REVC_TOP_VIEWS := $(REVC)/views/tcal_top

# ------------------------------------------------------------------------------
# Sources and reference netlist
# ------------------------------------------------------------------------------

# Revision B's patched copy with the revision code on top
$(REVC_SRC)/.patched: $(REVB_SRC)/.patched $(REVC_PATCH) $(REVC_BENCH_PATCH)
	rm -rf $(REVC_SRC)
	mkdir -p $(REVC_SRC)
	cp -r $(REVB_SRC)/rtl $(REVB_SRC)/tb $(REVB_SRC)/tests $(REVC_SRC)/
	for patch in $(REVC_PATCH) $(REVC_BENCH_PATCH); do \
	  patch -s -p1 -d $(REVC_SRC) < $$patch || exit 1; \
	done
	touch $@

.PHONY: revc-src
revc-src: $(REVC_SRC)/.patched

# As revision B's reference, on revision A's slice views
$(REVC)/synth/tcal_top/tcal_top.v: SYNTH_MACRO_LIBS += $(BLOCK_LIBS)
$(REVC)/synth/tcal_top/tcal_top.v: $(REVC_SRC)/.patched constraints/tcal_top_func.sdc tools/synth.tcl tools/tools.mk
	$(call synthesize,tcal_top,$(REVC)/synth/tcal_top,constraints/tcal_top_func.sdc,$(REVC_TOP_RTL),$(TOP_UNITS),tcal_slice)

# ------------------------------------------------------------------------------
# Netlist patch from spare gates
# ------------------------------------------------------------------------------

# Revision B's routed netlist, without the cells that have no pins
$(REVC_TOP)/base.v: $(REVB_TOP)/final.odb
	mkdir -p $(dir $@)
	grep -v -E '^\s*\S+\s+\S+\s*\(\);$$' $(REVB_TOP)/final.v > $@

$(REVC_TOP)/patched.v: eco/revc_spares.py $(REVC_TOP)/base.v
	$(PYTHON) eco/revc_spares.py --liberty $(ECO_LIBS) $(BLOCK_LIBS) \
	  --netlist $(REVC_TOP)/base.v --def $(REVB_TOP)/final.def \
	  --out $@ --report $(REVC_TOP)/spares.txt

$(REVC_TOP)/edits.tsv: eco/netlist_edits.py $(REVC_TOP)/patched.v
	$(PYTHON) eco/netlist_edits.py --old $(REVC_TOP)/base.v --new $(REVC_TOP)/patched.v \
	  --top tcal_top --out $@

# ------------------------------------------------------------------------------
# Start check
# ------------------------------------------------------------------------------

# Revision C starts from revision B as released: the rebuilt databases of
# both levels must have the hashes that runs/revc_start.tsv gives. That file
# is written once from a build of the release's revision B, by
# 'make revc-start-manifest', and committed; it is never a prerequisite.
RELEASED_MANIFEST := runs/revc_start.tsv
REVC_START_VIEWS   = b/odb/tcal_slice_b.odb=$(REVB_SLICE)/final.odb b/odb/tcal_top_b.odb=$(REVB_TOP)/final.odb

$(REVC)/start_check.txt: eco/revc_start_check.py $(RELEASED_MANIFEST) $(REVB_SLICE)/final.odb $(REVB_TOP)/final.odb
	mkdir -p $(REVC)
	$(PYTHON) eco/revc_start_check.py --manifest $(RELEASED_MANIFEST) $(addprefix --view ,$(REVC_START_VIEWS)) \
	  --report $@.part
	mv $@.part $@

.PHONY: revc-start-manifest
revc-start-manifest: $(REVB_SLICE)/final.odb $(REVB_TOP)/final.odb
	$(PYTHON) eco/revc_start_check.py --write --manifest $(RELEASED_MANIFEST) $(addprefix --view ,$(REVC_START_VIEWS)) \
	  --commit $$(git rev-parse --short HEAD)

# The check must refuse a database with one byte changed.
.PHONY: revc-start-bad
revc-start-bad: $(REVB_TOP)/final.odb
	mkdir -p $(REVC)/start_bad
	cp $(REVB_TOP)/final.odb $(REVC)/start_bad/final.odb
	printf '\001' | dd of=$(REVC)/start_bad/final.odb bs=1 seek=4096 conv=notrunc status=none
	! $(PYTHON) eco/revc_start_check.py --manifest $(RELEASED_MANIFEST) \
	  --view b/odb/tcal_slice_b.odb=$(REVB_SLICE)/final.odb --view b/odb/tcal_top_b.odb=$(REVC)/start_bad/final.odb \
	  --report $(REVC)/start_bad/report.txt
	grep -q "^FAIL  b/odb/tcal_top_b.odb" $(REVC)/start_bad/report.txt
	rm -f $(REVC)/start_bad/final.odb

# ------------------------------------------------------------------------------
# Metal-only stage
# ------------------------------------------------------------------------------

REVC_TOP_ENV = $(TOP_ENV) BUILD_DIR=$(abspath $(REVC_TOP)) ECO_DIR=$(abspath $(REVC_TOP)) \
               BASE_ODB=$(abspath $(REVB_TOP))/final.odb EDITS=$(abspath $(REVC_TOP))/edits.tsv \
               TOP_LAYER=M7 NEW_WIRE_TOP=M4 MACRO_LEFS="$(abspath $(REVB_SLICE))/tcal_slice.lef" \
               BLOCK_LIBS_SS=$(abspath $(REVB_VIEWS))/tcal_slice_SS.lib \
               BLOCK_LIBS_FF=$(abspath $(REVB_VIEWS))/tcal_slice_FF.lib \
               BLOCK_LIBS_TT=$(abspath $(REVB_VIEWS))/tcal_slice_TT.lib \
               SLICE_REPORTS=$(abspath $(REVB_SLICE))/reports

# Scratch route of the changed nets, every other wire held
$(REVC_TOP)/scratch_fresh.def: flow/metal_eco.tcl flow/common.tcl $(REVC)/start_check.txt $(REVC_TOP)/edits.tsv \
                               $(REVB_SLICE)/tcal_slice.lef
	mkdir -p $(REVC_TOP)/reports
	$(REVC_TOP_ENV) $(PNR_RUN) $< > $(REVC_TOP)/metal_eco.log 2>&1 || { tail -n 20 $(REVC_TOP)/metal_eco.log; exit 1; }
	grep "^metal_eco" $(REVC_TOP)/metal_eco.log

$(REVC_TOP)/final.def: flow/splice_nets.py $(REVC_TOP)/scratch_fresh.def
	$(PYTHON) flow/splice_nets.py --base $(REVB_TOP)/final.def \
	  --routed $(REVC_TOP)/scratch_kept.def=$(REVC_TOP)/kept_nets.txt \
	  --routed $(REVC_TOP)/scratch_fresh.def=$(REVC_TOP)/fresh_nets.txt --out $@

# The database is read from the spliced DEF, which it must write again unchanged
$(REVC_TOP)/final.odb: flow/metal_final.tcl $(REVC_TOP)/final.def
	$(REVC_TOP_ENV) $(PNR_RUN) $< > $(REVC_TOP)/metal_final.log 2>&1 || { tail -n 20 $(REVC_TOP)/metal_final.log; exit 1; }
	cmp $(REVC_TOP)/final.def $(REVC_TOP)/final_again.def
	grep "^metal_final" $(REVC_TOP)/metal_final.log

$(REVC_TOP)/final.gds: flow/gds.py $(REVC_TOP)/final.odb $(REVB_SLICE)/final.gds
	$(call merge_gds,$(REVC_TOP)/final.def,tcal_top,$(TECH_LEF) $(CELL_LEFS) $(REVB_SLICE)/tcal_slice.lef,$(CELL_GDS) $(REVB_SLICE)/final.gds,$@) \
	  > $(REVC_TOP)/gds.log 2>&1 || { tail -n 5 $(REVC_TOP)/gds.log; exit 1; }

# ------------------------------------------------------------------------------
# Abstract and timing views
# ------------------------------------------------------------------------------

$(REVC_TOP)/tcal_top.lef: flow/top/abstract.tcl $(REVC_TOP)/final.odb
	$(REVC_TOP_ENV) $(PNR_RUN) $< > $(REVC_TOP)/abstract.log 2>&1

$(REVC_TOP_VIEWS)/tcal_top_%.lib: flow/top/views.tcl $(REVC_TOP)/final.odb
	mkdir -p $(REVC_TOP_VIEWS)
	$(REVC_TOP_ENV) VIEW_DIR=$(abspath $(REVC_TOP_VIEWS)) \
	  CORNERS=$(if $(filter SS,$*),slow,$(if $(filter FF,$*),fast,typical)) \
	  $(PNR_RUN) $< > $(REVC_TOP)/views_$*.log 2>&1

# ------------------------------------------------------------------------------
# Record of the stage
# ------------------------------------------------------------------------------

# Layers that differ from revision B's top GDS: the masks that the change costs
$(REVC_TOP)/masks.txt: eco/mask_diff.py $(REVC_TOP)/final.gds $(REVB_TOP)/final.gds
	$(PYTHON) eco/mask_diff.py --before $(REVB_TOP)/final.gds --after $(REVC_TOP)/final.gds --top tcal_top \
	  --layers $(PLATFORM_DIR)/KLayout/asap7.lyp --report $@.part > $(REVC_TOP)/masks.log 2>&1 \
	  || { tail -n 20 $(REVC_TOP)/masks.log; exit 1; }
	mv $@.part $@

# The comparison must fail on revision B's top against revision A's, whose
# ECO cells change the base layers.
.PHONY: revc-masks-bad
revc-masks-bad: $(TOP_BUILD)/final.gds $(REVB_TOP)/final.gds
	mkdir -p $(REVC)
	! $(PYTHON) eco/mask_diff.py --before $(TOP_BUILD)/final.gds --after $(REVB_TOP)/final.gds --top tcal_top \
	  --layers $(PLATFORM_DIR)/KLayout/asap7.lyp --report $(REVC)/masks_bad.txt > $(REVC)/masks_bad.log 2>&1
	grep -q "^FAULT base layer" $(REVC)/masks_bad.txt
	tail -n 2 $(REVC)/masks_bad.txt

# Spares used, nets changed and rerouted, paths through them, masks
$(REVC_TOP)/record.txt: $(REVC_TOP)/final.odb $(REVC_TOP)/masks.txt
	{ echo "== start check"; cat $(REVC)/start_check.txt; \
	  echo "== spares"; cat $(REVC_TOP)/spares.txt; \
	  echo "== pin edits"; cat $(REVC_TOP)/edits.tsv; \
	  echo "== route"; grep "^metal_eco" $(REVC_TOP)/metal_eco.log; \
	  grep "Number of violations" $(REVC_TOP)/metal_eco.log | tail -n 1; \
	  echo "== timing"; grep "^metal_final" $(REVC_TOP)/metal_final.log; \
	  echo "== masks"; cat $(REVC_TOP)/masks.txt; } > $@
	cat $@

.PHONY: revc revc-top
revc-top: $(REVC_TOP)/final.gds $(REVC_TOP)/tcal_top.lef \
          $(foreach corner,SS TT FF,$(REVC_TOP_VIEWS)/tcal_top_$(corner).lib) $(REVC_TOP)/record.txt

revc: revc-top

# ------------------------------------------------------------------------------
# Revision C's own checks
# ------------------------------------------------------------------------------

# The same scripts as revision B's, on revision C's top with revision B's
# slices. The ECO count is taken against revision B's routed top.
REVC_SIGNOFF := $(REVC)/signoff_outputs

.PHONY: signoff-revc-top checks-revc eco-count-revc xcheck-revc vt-check-revc scan-shift-revc \
        floorplan-revc flat-timing-revc

# The sign-off reads revision C's RTL and bench copy and its synthesized
# reference as well as the layout, so all three are built first.
signoff-revc-top: revc-top $(REVC)/synth/tcal_top/tcal_top.v
	signoff run signoff/tcal_top_c.toml $(SIGNOFF_FLAGS)

checks-revc:
	status=0; \
	for check in $(REVC_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "checks-revc: $$check failed"; status=1; }; \
	done; \
	exit $$status

eco-count-revc:
	$(PYTHON) scripts/eco_count.py --before $(REVB_TOP)/final.def --after $(REVC_TOP)/final.def \
	  --limit-percent $(ECO_SLICE_LIMIT) --report $(REVC)/eco_count_top.txt

xcheck-revc:
	scripts/xcheck/run.sh top $(BUILD)/signoff/tcal_top_c/layout/final.v $(BUILD)/signoff/tcal_slice_b/layout/final.v

vt-check-revc:
	$(MAKE) --no-print-directory vt-check VT_DEFS="$(REVC_TOP)/final.def"

scan-shift-revc:
	SCAN_NAME=revc_ SLICE_NETLIST=$(BUILD)/signoff/tcal_slice_b/layout/final.v \
	  TOP_NETLIST=$(BUILD)/signoff/tcal_top_c/layout/final.v \
	  SLICE_DEF=$(REVB_SLICE)/final.def TOP_DEF=$(REVC_TOP)/final.def \
	  SLICE_CHAINS=$(REVB_SLICE)/reports/scan_chains.txt TOP_CHAINS=$(REVB_TOP)/reports/scan_chains.txt \
	  scripts/scan_shift/run.sh top

# The placement items on revision A's placed top with every ECO cell since
# revision A applied, the chain items on revision C's routed top
floorplan-revc:
	$(PYTHON) scripts/check_floorplan.py --settings $(TOP_SETTINGS) --def $(TOP_BUILD)/5_stitch.def \
	  --eco $(TOP_BUILD)/final.def $(REVC_TOP)/final.def --chains-def $(REVC_TOP)/final.def \
	  --lef $(CELL_LEFS) $(REVB_SLICE)/tcal_slice.lef

flat-timing-revc:
	rm -rf $(REVC_SIGNOFF)
	mkdir -p $(REVC_SIGNOFF)
	ln -s $(abspath $(BUILD))/signoff/tcal_slice_b $(REVC_SIGNOFF)/tcal_slice
	ln -s $(abspath $(BUILD))/signoff/tcal_slice_b $(REVC_SIGNOFF)/tcal_slice_b
	ln -s $(abspath $(BUILD))/signoff/tcal_top_c $(REVC_SIGNOFF)/tcal_top
	ln -s $(abspath $(BUILD))/signoff/tcal_top_c $(REVC_SIGNOFF)/tcal_top_c
	$(MAKE) --no-print-directory flat-timing FLAT_SIGNOFF=$(REVC_SIGNOFF) FLAT_DIR=$(REVC)/flat_timing \
	  FLAT_CONFIGS="signoff/tcal_slice_b.toml signoff/tcal_top_c.toml"

.PHONY: flat-window-revc
flat-window-revc:
	$(MAKE) --no-print-directory flat-window FLAT_DIR=$(REVC)/flat_timing FLAT_WINDOW_LABEL="revisions B and C"
