# SYNTHESIS
SYNTH_EXE ?= gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= medium
SYNTH_LEAK_PRICE ?= 0.3
SYNTH_VERSION := $(shell $(SYNTH_EXE) --version 2>/dev/null | head -n 1)

# Runs the synthesis script with the settings that the Makefile gives; $(1) is the report folder and $(2) the netlist.
define run_synthesis
@echo "synthesis: $(TOP), LANES=$(LANES), log in $(1)/synth.log"
@SYNTH_TOP='$(TOP)' SYNTH_LANES='$(LANES)' SYNTH_FILE_LIST='$(RTL_FILE_LIST)' \
SYNTH_SDC='$(FUNC_SDC)' SYNTH_LIBS='$(SLOW_LIBS) $(SRAM_LIBS)' \
SYNTH_LEFS='$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
SYNTH_THREADS='$(NUM_CORES)' SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_LEAK_PRICE='$(SYNTH_LEAK_PRICE)' \
SYNTH_OUT_DIR='$(1)' SYNTH_NETLIST='$(2)' \
$(SYNTH_EXE) $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 || { tail -n 20 $(1)/synth.log; exit 1; }
@grep -h "\[FLOW-040\]\|\[PROOF-001\]" $(1)/synth.log
endef

# PLACE AND ROUTE
# The flow's scripts run on this program in place of openroad.
PNR_EXE ?= /usr/local/bin/laypnr
PNR_VERSION := $(shell $(PNR_EXE) -version 2>/dev/null | head -n 1)

TOOL_VERSIONS := $(SYNTH_VERSION) $(PNR_VERSION)
