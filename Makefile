TOP ?= ulrs_top
LANES ?= 2
RTL_FILE_LIST ?= rtl/files.f
# Trial synthesis at another lane count builds apart, e.g. build/flow-lanes2.
BUILD_DIR ?= build/flow$(if $(filter-out 2,$(LANES)),-lanes$(LANES))
NUM_CORES ?= 8
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow

FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

include tools/tools.mk

# KIT VIEWS
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_LIST := LVT RVT SLVT
VT_TAGS := L R SL
SRAMS := fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x256
SLOW_LIBS := $(foreach vt,$(VT_LIST),$(filter-out %FAKE.lib,$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))))
SRAM_LIBS := $(foreach sram,$(SRAMS),$(LIB_DIR)/$(sram).lib)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
SRAM_LEFS := $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)

# CELLS KEPT OUT
# DFFHQx4 has no scan twin, and the scan flops, clock gates, latches and flops with asynchronous
# set or reset come only from the RTL or the scan swap. Flops are taken from the first Vt alone.
KIT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7*
FLOP_DONT_USE := DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*
SYNTH_DONT_USE := $(KIT_DONT_USE) $(FLOP_DONT_USE) SDF* ICG* $(foreach tag,$(wordlist 2,3,$(VT_TAGS)),DFFHQN*_ASAP7_75t_$(tag))
PNR_DONT_USE := $(KIT_DONT_USE) $(FLOP_DONT_USE)

# BUILD FOLDERS
SYNTH_DIR := $(BUILD_DIR)/synth
FLOORPLAN_DIR := $(BUILD_DIR)/floorplan
ORFS_DIR := $(abspath $(BUILD_DIR)/orfs)
STAMPS := $(BUILD_DIR)/stamps
RESULTS := $(ORFS_DIR)/results/asap7/ulrs/base
REPORTS := $(ORFS_DIR)/reports/asap7/ulrs/base
NETLIST := $(SYNTH_DIR)/$(TOP).v

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_DIR) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(PNR_DONT_USE)' \
  ULRS_NETLIST=$(abspath $(NETLIST)) ULRS_SDC=$(abspath $(FUNC_SDC)) \
  ULRS_FLOORPLAN_MK=$(abspath $(FLOORPLAN_DIR)/floorplan.mk) \
  ULRS_FLOORPLAN_TCL=$(abspath $(FLOORPLAN_DIR)/floorplan.tcl)

# STAGE INPUTS
# A stage runs again when the hash of its inputs' contents and settings changes, not their dates,
# because the checkout is laid anew in every session while the build folder stays.
RTL_SOURCES = $(shell grep -v '^\s*\(#\|//\|$$\)' $(RTL_FILE_LIST) 2>/dev/null)
SYNTH_INPUTS = $(RTL_FILE_LIST) $(RTL_SOURCES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk
SYNTH_SETTINGS = $(TOP) $(LANES) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE) $(SLOW_LIBS) $(SRAM_LIBS) $(TOOL_VERSIONS)
FLOORPLAN_INPUTS = $(NETLIST) $(FUNC_SDC) flow/config.mk flow/floorplan.py flow/macros.tcl \
  flow/tapcell.tcl flow/pdn.tcl flow/scan_swap.tcl
FLOORPLAN_SETTINGS = $(PNR_DONT_USE) $(NUM_CORES)
PLACE_INPUTS = $(STAMPS)/floorplan.hash flow/slices.tcl flow/scan_stitch.tcl flow/pins.tcl flow/place_report.tcl

# Writes the hash of the files $(1) and the words $(2) into $(3), only when it differs.
define update_hash
@mkdir -p $(dir $(3))
@cat $(1) > /dev/null
@{ cat $(1); echo '$(strip $(2))'; } | sha256sum > $(3).new
@if cmp -s $(3).new $(3); then rm $(3).new; else mv $(3).new $(3); echo "$(notdir $(basename $(3))): inputs changed"; fi
endef

.PHONY: all flow synth floorplan place check clean FORCE
all: flow
flow: place

$(STAMPS)/synth.hash: FORCE
	@test -f $(RTL_FILE_LIST) || { echo "no file list $(RTL_FILE_LIST)"; exit 1; }
	$(call update_hash,$(SYNTH_INPUTS),$(SYNTH_SETTINGS),$@)

$(STAMPS)/floorplan.hash: $(STAMPS)/synth.done FORCE
	$(call update_hash,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS),$@)

$(STAMPS)/place.hash: $(STAMPS)/floorplan.done FORCE
	$(call update_hash,$(PLACE_INPUTS),,$@)

# SYNTHESIS
synth: $(STAMPS)/synth.done
$(STAMPS)/synth.done: $(STAMPS)/synth.hash
	@mkdir -p $(SYNTH_DIR)
	$(call run_synthesis,$(SYNTH_DIR),$(NETLIST))
	@touch $@

# FLOORPLAN
# The floorplan numbers come from the netlist, then the flow reads the netlist and builds the
# floorplan, macro placement, taps and power grid.
floorplan: $(STAMPS)/floorplan.done
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash
	@mkdir -p $(FLOORPLAN_DIR)
	$(PYTHON) flow/floorplan.py --netlist $(NETLIST) --lef $(CELL_LEFS) $(SRAM_LEFS) \
	  --make $(FLOORPLAN_DIR)/floorplan.mk --tcl $(FLOORPLAN_DIR)/floorplan.tcl > $(FLOORPLAN_DIR)/floorplan.txt
	@cat $(FLOORPLAN_DIR)/floorplan.txt
	rm -rf $(ORFS_DIR)
	$(ORFS) do-yosys do-1_synth do-floorplan
	@touch $@

# PLACEMENT
place: $(STAMPS)/place.done
$(STAMPS)/place.done: $(STAMPS)/place.hash
	$(ORFS) do-place
	@grep -h -A1 "report_worst_slack\|report_tns" $(REPORTS)/3_place_timing.rpt
	@touch $@

# CHECKS
check: $(STAMPS)/place.done
	$(PYTHON) scripts/check_floorplan.py --def $(RESULTS)/3_place.def --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) \
	  --config flow/config.mk --floorplan $(FLOORPLAN_DIR)/floorplan.mk --numbers $(FLOORPLAN_DIR)/floorplan.tcl

clean:
	rm -rf $(BUILD_DIR)

FORCE:

# CONTINUOUS INTEGRATION
# The model's self-check, the sign-off command's bench and mutants, the flow at full size as far
# as it goes, the early sign-off run on the placed DEF, and the floorplan and supply checks.
CI_DIR := build/ci
SIGNOFF ?= signoff

.PHONY: ci ci-bench ci-flow supply-check
ci: ci-bench ci-flow

ci-bench:
	$(PYTHON) -m unittest tests.test_model
	$(SIGNOFF) run signoff/ulrs.toml --only lock,design,bench,mutants --out $(CI_DIR)/bench

ci-flow: check supply-check
	$(SIGNOFF) run signoff/ulrs.toml --early $(RESULTS)/3_place.def --out $(CI_DIR)/early

supply-check: $(STAMPS)/place.done
	CHECK_ODB=$(RESULTS)/3_place.odb $(PNR_EXE) -exit scripts/check_supply.tcl
