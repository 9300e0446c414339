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
$(REVC_SRC)/.patched: $(REVB_SRC)/.patched $(REVC_PATCH) $(wildcard $(REVC_BENCH_PATCH))
	rm -rf $(REVC_SRC)
	mkdir -p $(REVC_SRC)
	cp -r $(REVB_SRC)/rtl $(REVB_SRC)/tb $(REVB_SRC)/tests $(REVC_SRC)/
	for patch in $(REVC_PATCH) $(wildcard $(REVC_BENCH_PATCH)); do \
	  patch -s -p1 -d $(REVC_SRC) < $$patch || exit 1; \
	done
	touch $@

.PHONY: revc-src
revc-src: $(REVC_SRC)/.patched
