# ------------------------------------------------------------------------------
# tools.mk               Command lines of the synthesis, layout and check tools
# ------------------------------------------------------------------------------

GATESYN := gatesyn
LAYPNR  := laypnr
POPPY   := poppy
EQCHECK := eqcheck

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# $(call synthesize,TOP,OUT,SDC,SOURCES,UNITS,BLACKBOXES)
define synthesize
	rm -rf $(2)
	mkdir -p $(2)
	start=$$(date +%s); \
	SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_SDC='$(3)' SYNTH_SOURCES='$(4)' \
	SYNTH_UNITS='$(5)' SYNTH_BLACKBOXES='$(6)' \
	SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_MACRO_LIBS='$(SYNTH_MACRO_LIBS)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_THREADS='$(SYNTH_THREADS)' \
	$(GATESYN) --run-record $(2)/run.json tools/synth.tcl > $(2)/synth.log 2>&1 \
	  || { tail -n 40 $(2)/synth.log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(2)/seconds
	grep -h "FLOW-040\|PROOF-001" $(2)/synth.log || true
endef

# $(call count_cells,NETLIST,TOP,OUT)
define count_cells
	$(GATESYN) counts $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	  $(foreach lib,$(SYNTH_MACRO_LIBS) $(BLOCK_LIBS),--macro-lib $(lib)) \
	  --top $(2) -o $(3) $(1)
endef

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The checker refuses inputs in its working folder and paths through links,
# so it runs in the real folder with its inputs one folder below. The job is
# the one that "gatesyn help ref" gives, with scan held off.
# $(call check_equivalence,TOP,WORK,NETLIST,STAGES,SOURCES,CLOCKS,REMOVED_PORTS,MORE_KEYS)
define check_equivalence
	rm -rf $(2)
	mkdir -p $(2)/in
	$(GATESYN) ref --top $(1) $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
	  $(foreach port,$(7),--remove-port $(port)) \
	  --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(5) > $(2)/ref.log 2>&1 \
	  || { tail -n 20 $(2)/ref.log; exit 1; }
	cp $(3) $(2)/in/net.v
	cp -r $(4) $(2)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQ_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(strip $(6)))]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "budget_wall_s: $(EQ_BUDGET)"; \
	  $(foreach key,$(8),echo "$(subst =,: ,$(key))";) } > $(2)/job.yaml
	cd $$(realpath $(2)) && start=$$(date +%s); \
	$(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	echo $$(( $$(date +%s) - start )) > seconds; \
	grep "Verdict" eqcheck.log || tail -n 5 eqcheck.log; exit $$status
endef

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# $(call simulate,BENCH_TOP,FILES,PLUSARGS,SEED,LOG)
define simulate
	mkdir -p $(dir $(5))
	$(POPPY) sim --threads $(TOOL_THREADS) $(2) --top $(1) --seed $(4) $(3) > $(5) 2>&1 \
	  || { tail -n 30 $(5); exit 1; }
	tail -n 3 $(5)
endef

# A bench given by a file list, with a time unit for sources that set none.
# The compiled model is kept in CACHE, and the log and exit code are left to
# the caller.
# $(call simulate_list,BENCH_TOP,FILE_LIST,MORE_FILES,TIMESCALE,SEED,LOG,CACHE)
define simulate_list
	mkdir -p $(dir $(6))
	$(POPPY) sim -f $(2) $(3) --timescale $(4) --top $(1) --seed $(5) \
	  --threads $(TOOL_THREADS) --cache $(7) > $(6) 2>&1
endef

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The layout flow runs each stage as $(PNR_RUN) SCRIPT, and draws its pictures
# with the open OpenROAD, because laypnr draws none.
PNR_RUN     := $(LAYPNR) -no_splash -exit -threads $(TOOL_THREADS)
PICTURE_RUN := QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit

# The trim stage's parasitics come from the open OpenROAD's extraction, which
# the sign-off also runs: laypnr's own put 6% more capacitance on the top's
# nets (67.8 against 64.1 pF on release 1.3's top) and moved the slices' clock
# windows by up to 2.5 ps.
EXTRACT_RUN := openroad -no_splash -exit -threads $(TOOL_THREADS)

# ------------------------------------------------------------------------------
# Tool check
# ------------------------------------------------------------------------------

# The command of each role. The Makefile adds the roles of its open tools, and
# TOOL_ROLES on the command line narrows the check.
TOOL_synthesis   := $(GATESYN)
TOOL_layout      := $(LAYPNR)
TOOL_simulation  := $(POPPY)
TOOL_equivalence := $(EQCHECK)
TOOL_pictures    := openroad

TOOL_ROLES ?= synthesis layout simulation equivalence pictures

.PHONY: tools-check

tools-check:
	@status=0; \
	$(foreach role,$(TOOL_ROLES), \
	  if path=$$(command -v '$(TOOL_$(role))'); then \
	    printf '%-12s %s\n' $(role) "$$path"; \
	  else \
	    echo "tools-check: $(TOOL_$(role)), the $(role) tool, is not on PATH"; status=1; \
	  fi;) \
	exit $$status
