# ==============================================================
# scan_flush.mk  Scan shift flush on a placed or routed database
# ==============================================================

SCAN_ODB     ?= build/flow/6_final.odb
SCAN_LIST    ?= build/flow/reports/scan_chains.txt
SCAN_BUILD   := build/scan_flush
SCAN_LIB     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_MODELS  := $(SCAN_BUILD)/cells.v
SCAN_CORES   := 4
SCAN_TIMEOUT := 900
SCAN_SEED    ?= 1

.PHONY: scan-flush scan-flush-bad

# --------------------------------------------------------------
# Cell models
# --------------------------------------------------------------

$(SCAN_MODELS): scripts/scan_models.tcl
	test -r $(SCAN_LIB)
	mkdir -p $(@D)
	SCAN_LIB=$(SCAN_LIB) SCAN_MODELS=$@ yosys -q -c scripts/scan_models.tcl

# --------------------------------------------------------------
# One flush run in folder $(1), with database edit $(2)
# --------------------------------------------------------------

# Each step logs to the run folder, and any failing step, a time-out
# included, fails the run. The model is built without C++ optimization,
# which saves more build time than the longer simulation costs.
define scan_run
set -o pipefail; run=$(SCAN_BUILD)/$(1); rm -rf $$run; mkdir -p $$run; \
{ SCAN_ODB=$(SCAN_ODB) SCAN_LIST=$(SCAN_LIST) SCAN_OUT=$$run SCAN_EDIT=$(2) \
    openroad -exit -no_init -threads $(SCAN_CORES) scripts/scan_flush.tcl > $$run/netlist.log 2>&1 \
    || { tail -20 $$run/netlist.log; false; }; } && \
sed -n -E "/^(listed|left out|applying|break_chain|scan flush)/p" $$run/netlist.log && \
{ verilator --binary --timing -j $(SCAN_CORES) --top-module scan_flush_tb --x-initial unique \
    -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" -Mdir $$run/obj -o scan_flush \
    tb/scan_flush_tb.sv $$run/netlist.v $$run/macros.v $(SCAN_MODELS) > $$run/verilate.log 2>&1 \
    || { grep -m 20 "%Error" $$run/verilate.log; false; }; } && \
timeout $(SCAN_TIMEOUT) $$run/obj/scan_flush +chains=$(SCAN_LIST) \
    +verilator+seed+$(SCAN_SEED) +verilator+rand+reset+2 2>&1 | tee $$run/flush.log
endef

# --------------------------------------------------------------
# Targets
# --------------------------------------------------------------

scan-flush: $(SCAN_MODELS)
	$(call scan_run,good,)

# The bad database has chain 3 cut at its middle flop. The flush must
# fail on chain 3 and pass on every other chain.
SCAN_BAD_LOG = $(SCAN_BUILD)/bad/flush.log

scan-flush-bad: $(SCAN_MODELS)
	if $(call scan_run,bad,tests/cases/scan/break_chain.tcl); then \
	  echo "scan-flush-bad: the broken chain passed"; exit 1; fi
	grep -q "^break_chain: " $(SCAN_BUILD)/bad/netlist.log
	grep -Eq "^3 +[0-9]+ +[0-9a-z]+ +[0-9]+  FAIL$$" $(SCAN_BAD_LOG)
	test "$$(grep -cE '^[0-7] +[0-9]+ +[0-9a-z]+ +[0-9]+  PASS$$' $(SCAN_BAD_LOG))" -eq 7
	grep -q "^PASS cell models" $(SCAN_BAD_LOG)
	grep -q "^SCAN FLUSH FAILED: 1 of 8 chains, 0 other checks" $(SCAN_BAD_LOG)
	@echo "scan-flush-bad: chain 3 failed as expected"
