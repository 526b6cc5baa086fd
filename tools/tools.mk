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

# Hooks of the flow that hold the layout tool's own commands; the Makefile passes PNR_HOOKS to the
# flow and hashes PNR_HOOK_FILES with the clock tree stage.
PNR_HOOK_FILES := tools/lane_tree.tcl tools/long_nets.tcl
PNR_HOOKS = LANE_TREE_TCL=$(abspath tools/lane_tree.tcl) LONG_NETS_TCL=$(abspath tools/long_nets.tcl)

# PROJECT CHECKS
# The check scripts take the simulator and the timer as command templates, and fill in {top},
# {files} and {script} themselves.
# poppy sim used about three processors at 100,000 cells whatever its --threads, so a run that must
# keep to a share of the machine is confined with taskset.
CHECK_THREADS ?= 2
SIM_EXE ?= poppy
SIM_FOUR_STATE = $(SIM_EXE) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --seed 1 --top {top} -f {files}
SIM_GATES = $(SIM_EXE) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -nospecify --seed 1 --top {top} -f {files}
# The idle-power run starts the design in two states from one random draw, because registers without
# reset stay unknown through the idle segment in four states, and the timer reads less leakage over
# unknown nets than over nets that hold data (12.9% against 17.1% idle share on run s15's layout).
SIM_POWER = $(SIM_GATES) --two-state=random:1 --two-state-module $(TOP)
PNR_SCRIPT = $(PNR_EXE) -threads $(CHECK_THREADS) -exit
CHECK_TIMER = $(PNR_SCRIPT) {script}

# Writes delay-free simulation models of the kit's cells from their Liberty; $(1) is the model file
# and $(2) the Liberty files. Clock gates and macros get none and come from sim/models.
define write_cell_models
@mkdir -p $(dir $(1))
$(SYNTH_EXE) models $(addprefix --lib ,$(2)) -o $(1) > $(1).log 2>&1 || { cat $(1).log; exit 1; }
endef
include tools/equivalence.mk
