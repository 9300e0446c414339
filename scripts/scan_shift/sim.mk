# ------------------------------------------------------------------------------
# sim.mk                 Simulator run of one scan shift bench
# ------------------------------------------------------------------------------

# BENCH, SOURCES (a file that lists the netlists and models), PLUSARGS and LOG
# come from the command line.
TOOL_THREADS := 4
SEED         ?= 1

include tools/tools.mk
include tools/gate_sim.mk

.PHONY: run

run:
	$(call simulate,$(BENCH),$(GATE_SIM_FLAGS) $(shell cat $(SOURCES)) scripts/scan_shift/$(BENCH).sv,$(PLUSARGS),$(SEED),$(LOG))
