# CONFIGURATION
# ulrs_l4 is the four-lane block of release 2.1, and ulrs the two-lane configuration of release 1.2,
# kept as a tested RTL configuration (make CONFIG=ulrs ...). Both build with the same scripts.
CONFIG ?= ulrs_l4
CONFIG_LANES_ulrs := 2
CONFIG_LANES_ulrs_l4 := 4
CONFIG_BUILD_ulrs := build/flow
CONFIG_BUILD_ulrs_l4 := build/l4
# The four-lane block holds the core of release 2.2 and the signal pins of its committed abstract, so
# that its die, pins and keep-clear bands at the top stand. The abstract is make views' copy, which
# comes out the same while the pins are held.
CONFIG_CORE_ulrs_l4 := 301.806 188.73
CONFIG_HELD_PINS_ulrs_l4 := views/release-2.3/ulrs_top.lef
ifeq ($(CONFIG_LANES_$(CONFIG)),)
$(error unknown configuration $(CONFIG), expected ulrs or ulrs_l4)
endif

TOP ?= ulrs_top
LANES ?= $(CONFIG_LANES_$(CONFIG))
RTL_FILE_LIST ?= rtl/files.f
# Trial synthesis at another lane count builds apart, e.g. build/l4-lanes3.
BUILD_DIR ?= $(CONFIG_BUILD_$(CONFIG))$(if $(filter-out $(CONFIG_LANES_$(CONFIG)),$(LANES)),-lanes$(LANES))
SIGNOFF_CONFIG := signoff/$(CONFIG).toml
NUM_CORES ?= 8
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
# Synthesis may infer clock gates of one kind only, the RVT ICGx1.
GATE_DONT_USE := ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL
SYNTH_DONT_USE := $(KIT_DONT_USE) $(FLOP_DONT_USE) SDF* $(GATE_DONT_USE) $(foreach tag,$(wordlist 2,3,$(VT_TAGS)),DFFHQN*_ASAP7_75t_$(tag))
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
  ULRS_NETLIST=$(abspath $(NETLIST)) ULRS_SDC=$(abspath $(FUNC_SDC)) ULRS_PYTHON=$(PYTHON) \
  ULRS_FLOORPLAN_MK=$(abspath $(FLOORPLAN_DIR)/floorplan.mk) \
  ULRS_FLOORPLAN_TCL=$(abspath $(FLOORPLAN_DIR)/floorplan.tcl) \
  ULRS_HELD_PINS=$(if $(HELD_PINS_LEF),$(abspath $(HELD_PINS_LEF))) $(PNR_HOOKS)

# STAGE INPUTS
# A stage runs again when the hash of its inputs' contents and settings changes, not their dates,
# because the checkout is laid anew in every session while the build folder stays.
RTL_SOURCES = $(shell grep -v '^\s*\(#\|//\|$$\)' $(RTL_FILE_LIST) 2>/dev/null)
SYNTH_INPUTS = $(RTL_FILE_LIST) $(RTL_SOURCES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk
SYNTH_SETTINGS = $(TOP) $(LANES) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE) $(SLOW_LIBS) $(SRAM_LIBS) $(TOOL_VERSIONS)
FLOORPLAN_INPUTS = $(NETLIST) $(FUNC_SDC) flow/config.mk flow/floorplan.py flow/macros.tcl flow/pdn_channel.tcl \
  flow/tapcell.tcl flow/pdn.tcl flow/scan_swap.tcl
FLOORPLAN_CORE ?= $(CONFIG_CORE_$(CONFIG))
HELD_PINS_LEF ?= $(CONFIG_HELD_PINS_$(CONFIG))
FLOORPLAN_SETTINGS = $(PNR_DONT_USE) $(NUM_CORES) $(FLOORPLAN_CORE)
PLACE_INPUTS = $(STAMPS)/floorplan.hash flow/slices.tcl flow/scan_stitch.tcl flow/pins.tcl flow/place_report.tcl \
  flow/place_repair.tcl scripts/slice_report.py $(HELD_PINS_LEF)

# Writes the hash of the files $(1) and the words $(2) into $(3), only when it differs. CI runs two
# makes side by side that both update the early hashes, so each writes a file of its own and renames
# it into place.
define update_hash
@mkdir -p $(dir $(3))
@cat $(1) > /dev/null
@{ cat $(1); echo '$(strip $(2))'; } | sha256sum > $(3).new.$$$$; \
  if cmp -s $(3).new.$$$$ $(3); then rm $(3).new.$$$$; \
  else mv $(3).new.$$$$ $(3); echo "$(notdir $(basename $(3))): inputs changed"; fi
endef

.PHONY: all flow synth floorplan place cts route eco final routed-picture floorplan-picture congestion-picture clock-paths clock-report signoff check clean FORCE
all: flow
flow: place

# PYTHON ENVIRONMENT
# The scripts run in a virtual environment built from requirements.txt, which is rebuilt when the
# list or the base interpreter changes. It is an included makefile, so make brings it up to date
# before it runs any target. PYTHON=... on the command line uses that interpreter as it is instead.
PYTHON_BASE ?= python3
PYTHON_ENV := build/python
PYTHON := $(abspath $(PYTHON_ENV))/bin/python3
PYTHON_BASE_VERSION = $(shell $(PYTHON_BASE) -c 'import sys; print(sys.version.split()[0], sys.base_prefix)')

$(PYTHON_ENV).hash: FORCE
	$(call update_hash,requirements.txt,$(PYTHON_BASE_VERSION),$@)

$(PYTHON_ENV).mk: $(PYTHON_ENV).hash
	rm -rf $(PYTHON_ENV)
	$(PYTHON_BASE) -m venv $(PYTHON_ENV)
	$(PYTHON_ENV)/bin/python3 -m pip install --quiet --disable-pip-version-check -r requirements.txt
	$(PYTHON_ENV)/bin/python3 -m pip freeze --all | sed 's/^/# /' > $@

ifeq ($(origin PYTHON),file)
include $(PYTHON_ENV).mk
endif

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
	  $(if $(FLOORPLAN_CORE),--core $(FLOORPLAN_CORE)) --make $(FLOORPLAN_DIR)/floorplan.mk --tcl $(FLOORPLAN_DIR)/floorplan.tcl > $(FLOORPLAN_DIR)/floorplan.txt
	@cat $(FLOORPLAN_DIR)/floorplan.txt
	rm -rf $(ORFS_DIR)
# The later stamps go with the databases. A floorplan rebuilt with the same inputs as before would
# otherwise leave their hashes unchanged, and those stages would count as done on deleted results.
	rm -f $(addprefix $(STAMPS)/,place.done cts.done route.done eco.done reset.done final.done views.done)
	$(ORFS) do-yosys do-1_synth do-floorplan
	@touch $@

# PLACEMENT
place: $(STAMPS)/place.done
$(STAMPS)/place.done: $(STAMPS)/place.hash
	$(ORFS) do-place
	@grep -h -A1 "report_worst_slack\|report_tns" $(REPORTS)/3_place_timing.rpt
	@touch $@

# CLOCK TREE
CTS_INPUTS = $(STAMPS)/place.hash flow/config.mk flow/cts_setup.tcl flow/cts_repair.tcl flow/scan_order.tcl \
  $(PNR_HOOK_FILES)

$(STAMPS)/cts.hash: $(STAMPS)/place.done FORCE
	$(call update_hash,$(CTS_INPUTS),,$@)

cts: $(STAMPS)/cts.done
$(STAMPS)/cts.done: $(STAMPS)/cts.hash
	$(ORFS) do-cts
	@touch $@

# ROUTING
# Global route with its repair, detailed route with antenna repair, then filler cells.
ROUTE_INPUTS = $(STAMPS)/cts.hash flow/config.mk flow/route_setup.tcl

$(STAMPS)/route.hash: $(STAMPS)/cts.done FORCE
	$(call update_hash,$(ROUTE_INPUTS),,$@)

# The router writes a congestion report only where edges are left over capacity, so the reports of
# an earlier route go first.
route: $(STAMPS)/route.done
$(STAMPS)/route.done: $(STAMPS)/route.hash
	rm -f $(REPORTS)/congestion*.rpt
	$(ORFS) do-route
	@touch $@

# ECO
# The reset pin's path, then repair rounds on the extracted routed layout, which stop once it meets
# its margins, and the leakage step. The router's results stay in 5_3_fillcell.odb and the ECO's
# become 5_route.odb.
ECO_INPUTS = $(STAMPS)/route.hash flow/config.mk flow/eco.tcl

$(STAMPS)/eco.hash: $(STAMPS)/route.done FORCE
	$(call update_hash,$(ECO_INPUTS),,$@)

eco: $(STAMPS)/eco.done
$(STAMPS)/eco.done: $(STAMPS)/eco.hash
	rm -f $(RESULTS)/5_4_eco.odb $(REPORTS)/5_4_eco_drc.rpt
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco
	@test -f $(RESULTS)/5_4_eco.odb || { echo "the ECO wrote no database"; exit 1; }
	@cat $(REPORTS)/5_4_eco.rpt
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb
	cp $(RESULTS)/5_4_eco.sdc $(RESULTS)/5_route.sdc
	@touch $@

# RESET PORT BUFFER
# The ECO stage's reset step leaves rst_n driving the synchroniser directly, and sign-off wants a
# buffer at every port, so this stage puts the port buffer back on the ECO's layout.
RESET_INPUTS = $(STAMPS)/eco.hash flow/reset_buffer.tcl

$(STAMPS)/reset.hash: $(STAMPS)/eco.done FORCE
	$(call update_hash,$(RESET_INPUTS),,$@)

$(STAMPS)/reset.done: $(STAMPS)/reset.hash
	rm -f $(RESULTS)/5_5_reset.odb $(REPORTS)/5_5_reset_drc.rpt
	$(ORFS) run RUN_SCRIPT=$(abspath flow/reset_buffer.tcl) RUN_LOG_NAME_STEM=5_5_reset
	@test -f $(RESULTS)/5_5_reset.odb || { echo "the reset buffer stage wrote no database"; exit 1; }
	@cat $(REPORTS)/5_5_reset.rpt
	cp $(RESULTS)/5_5_reset.odb $(RESULTS)/5_route.odb
	cp $(RESULTS)/5_5_reset.sdc $(RESULTS)/5_route.sdc
	@touch $@

# FINISHING
# The final report extracts the routed layout, then the GDS is merged and the sign-off views are
# copied to one folder.
FINAL_DIR := $(BUILD_DIR)/final
FINAL_INPUTS = $(STAMPS)/reset.hash flow/config.mk flow/final_setup.tcl flow/final_report.tcl

$(STAMPS)/final.hash: $(STAMPS)/reset.done FORCE
	$(call update_hash,$(FINAL_INPUTS),,$@)

final: $(STAMPS)/final.done
$(STAMPS)/final.done: $(STAMPS)/final.hash
	$(ORFS) do-finish
	$(ORFS) do-gds
	@mkdir -p $(FINAL_DIR)
	cp $(RESULTS)/6_final.def $(FINAL_DIR)/$(TOP).def
	cp $(RESULTS)/6_final.gds $(FINAL_DIR)/$(TOP).gds
	cp $(RESULTS)/6_final.v $(FINAL_DIR)/$(TOP).v
	cp $(RESULTS)/6_final.spef $(FINAL_DIR)/$(TOP).spef
	@touch $@

# HAND-OFF VIEWS
# From the final database: the GDS, the abstract, a timing model at each corner, the netlist with and
# without its physical-only cells, the parasitics, and each mode's constraints at each corner, in
# the build folder. make views also copies the abstract and the timing models into the configuration's
# folder under views/, where they are committed and the sign-off command compares them with the ones
# just built.
VIEWS_DIR := $(BUILD_DIR)/views
COMMITTED_VIEWS_DIR := views/$(if $(filter ulrs_l4,$(CONFIG)),release-2.3,$(CONFIG))
VIEW_CORNERS := ss ff
VIEW_CORNER_LIBS = --corner ss $(call CORNER_LIBS,SS) --corner ff $(call CORNER_LIBS,FF)
VIEW_MODES = --mode func $(FUNC_SDC) --mode shift $(SHIFT_SDC)
# Signals route up to M7, and M8 and M9 carry only the supply.
VIEW_OBSTRUCT := M1 M2 M3 M4 M5 M6 M7
VIEW_THREADS ?= 4
VIEW_TOOL = $(PNR_EXE) -threads $(VIEW_THREADS) -exit {script}
VIEW_SCRIPTS := scripts/views.py scripts/views_abstract.tcl scripts/views_model.tcl scripts/views_sdc.tcl
COMMITTED_VIEWS := $(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib)

.PHONY: views
$(STAMPS)/views.hash: $(STAMPS)/final.done FORCE
	$(call update_hash,$(STAMPS)/final.hash $(VIEW_SCRIPTS) $(FUNC_SDC) $(SHIFT_SDC),$(VIEW_CORNERS) $(VIEW_OBSTRUCT) $(TOOL_VERSIONS),$@)

$(STAMPS)/views.done: $(STAMPS)/views.hash
	$(PYTHON) scripts/views.py --tool '$(VIEW_TOOL)' --top $(TOP) --odb $(RESULTS)/6_final.odb \
	  --spef $(FINAL_DIR)/$(TOP).spef --gds $(FINAL_DIR)/$(TOP).gds $(VIEW_MODES) $(VIEW_CORNER_LIBS) \
	  --obstruct $(VIEW_OBSTRUCT) --out $(VIEWS_DIR)
	@touch $@

views: $(STAMPS)/views.done
	@mkdir -p $(COMMITTED_VIEWS_DIR)
	cp $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS)) $(COMMITTED_VIEWS_DIR)/

# The layout picture of the README, drawn by the open viewer from the final DEF.
VIEWER_EXE ?= openroad

routed-picture: $(STAMPS)/final.done
	QT_QPA_PLATFORM=offscreen PICTURE_PLATFORM=$(PLATFORM_DIR) PICTURE_DEF=$(FINAL_DIR)/$(TOP).def \
	  PICTURE_PNG=$(FINAL_DIR)/routed.png PICTURE_HEIGHT=360 $(VIEWER_EXE) -no_init -exit flow/final_picture.tcl

# The floorplan picture, drawn with KLayout from the final DEF and the slice plan: macros, register
# slices, cell density and pins, without wiring. PICTURE_STAGE=place draws the placed DEF instead,
# into the build folder's placed.png.
PICTURE_STAGE ?= final
PICTURE_DEF_final = $(FINAL_DIR)/$(TOP).def
PICTURE_DEF_place = $(RESULTS)/3_place.def
PICTURE_PNG_final = $(FINAL_DIR)/floorplan.png
PICTURE_PNG_place = $(BUILD_DIR)/placed.png

floorplan-picture: $(STAMPS)/$(PICTURE_STAGE).done
	$(PYTHON) flow/floorplan_picture.py --def $(PICTURE_DEF_$(PICTURE_STAGE)) --lef $(CELL_LEFS) $(SRAM_LEFS) \
	  --plan $(RESULTS)/slices.tsv --png $(PICTURE_PNG_$(PICTURE_STAGE))

# CLOCK REPORT
# Insertion delay and skew over the registers and SRAMs, and the slew at every clock tree pin,
# in each mode and corner, judged against the clock-path limit of each mode's constraints.
CORNER_LIBS = $(foreach vt,$(VT_LIST),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) $(SRAM_LIBS)

clock-report: $(STAMPS)/final.done
	$(PYTHON) scripts/clock_report.py --tool $(PNR_EXE) --def $(FINAL_DIR)/$(TOP).def --spef $(FINAL_DIR)/$(TOP).spef \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) --mode func $(FUNC_SDC) --mode shift $(SHIFT_SDC) \
	  --corner slow $(call CORNER_LIBS,SS) --corner typical $(call CORNER_LIBS,TT) --corner fast $(call CORNER_LIBS,FF) \
	  --out $(BUILD_DIR)/clock_report

# The congestion map of the last global route: the gcell edges left over capacity, drawn on the
# placed DEF with the macros.
CONGESTION_TITLE ?= global route overflow
congestion-picture: $(STAMPS)/route.done
	$(PYTHON) flow/congestion_picture.py --def $(RESULTS)/3_place.def --lef $(CELL_LEFS) $(SRAM_LEFS) \
	  --report $(REPORTS)/congestion_final.rpt --log $(ORFS_DIR)/logs/asap7/ulrs/base/5_1_grt.log \
	  --title '$(CONGESTION_TITLE)' --png $(BUILD_DIR)/congestion.png

# CLOCK PATHS
# The clock tree's share of the worst setup paths into the DFT engine on the final layout at SS:
# the insertion that launch and capture share, their unshared parts, the skew and what the derates
# add, and the insertion range of the clk registers.
CLOCK_PATHS_ENDPOINTS ?= u_dft_engine*
clock-paths: $(STAMPS)/final.done
	CLOCK_PATHS_LIBS='$(call CORNER_LIBS,SS)' CLOCK_PATHS_ODB=$(RESULTS)/6_final.odb CLOCK_PATHS_SDC=$(FUNC_SDC) \
	  CLOCK_PATHS_SPEF=$(FINAL_DIR)/$(TOP).spef CLOCK_PATHS_ENDPOINTS='$(CLOCK_PATHS_ENDPOINTS)' CLOCK_PATHS_COUNT=10 \
	  CLOCK_PATHS_REPORT=$(BUILD_DIR)/clock_paths.rpt $(PNR_SCRIPT) scripts/clock_paths.tcl > $(BUILD_DIR)/clock_paths.log
	@cat $(BUILD_DIR)/clock_paths.rpt

# SIGN-OFF
# Every stage to GDS, then the sign-off command and the project's own checks on the final views.
# All of them run, and the target fails if any failed. The sign-off figures go to runs/signoff.csv.
# Outside CI.
SIGNOFF_DIR := build/signoff/$(CONFIG)
# At about 110,000 cells a sign-off run on more cores than four outgrows the machine's memory.
SIGNOFF_JOBS ?= 4
# SIGNOFF_RELEASE=1 runs the sign-off command with the release bars, under which nothing may be open.
# A release run compares its figures with runs/signoff.csv and may not write it, so the record comes
# from an earlier run.
SIGNOFF_RELEASE ?=

# Each part writes its start, its end, its exit status and the free memory to the step log, so that
# a run that stops shows where it stopped.
SIGNOFF_STEPS := build/signoff-steps.log
log_step = echo "$$(date -u '+%F %T') $(1), $$(awk '/^MemAvailable/ {printf "%d", $$2 / 1048576}' /proc/meminfo) GB free" >> $(SIGNOFF_STEPS)

# Two sign-off runs at once took the machine's 47 GB and one of them was stopped for want of memory,
# so the target refuses to start beside another. The pattern matches the sign-off program's own
# process, not the shells of make signoff, whose command lines also hold its command.
SIGNOFF_PROCESS := signoff[.]cli
.PHONY: signoff-alone
signoff-alone:
	@if pgrep -f "$(SIGNOFF_PROCESS)" > /dev/null; then \
	  echo "another sign-off run is on this machine:"; pgrep -a -f "$(SIGNOFF_PROCESS)" | cut -c 1-200; exit 1; fi
	@mkdir -p build
	@$(call log_step,make $(MAKECMDGOALS) CONFIG=$(CONFIG) started in $(CURDIR) at $$(git rev-parse --short HEAD 2>/dev/null))

signoff: signoff-alone $(STAMPS)/final.done $(STAMPS)/views.done
	@failed=""; \
	$(call log_step,$(CONFIG) sign-off started); \
	status=0; $(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(if $(SIGNOFF_RELEASE),--release,--record) \
	  --out $(SIGNOFF_DIR) || status=$$?; \
	$(call log_step,$(CONFIG) sign-off ended with status $$status); [ $$status -eq 0 ] || failed="$$failed sign-off"; \
	status=0; $(MAKE) --no-print-directory clock-report || status=$$?; \
	$(call log_step,$(CONFIG) clock report ended with status $$status); [ $$status -eq 0 ] || failed="$$failed clock-report"; \
	status=0; $(MAKE) --no-print-directory checks CHECK_DEF=$(abspath $(FINAL_DIR)/$(TOP).def) \
	  CHECK_SPEF=$(abspath $(FINAL_DIR)/$(TOP).spef) || status=$$?; \
	$(call log_step,$(CONFIG) checks ended with status $$status); [ $$status -eq 0 ] || failed="$$failed checks"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; $(call log_step,make signoff failed:$$failed); exit 1; fi; \
	$(call log_step,make signoff passed)

# CHECKS
check: $(STAMPS)/place.done
	$(PYTHON) scripts/check_floorplan.py --def $(RESULTS)/3_place.def --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) \
	  --config flow/config.mk --floorplan $(FLOORPLAN_DIR)/floorplan.mk --numbers $(FLOORPLAN_DIR)/floorplan.tcl

clean:
	rm -rf $(BUILD_DIR)

FORCE:

# UNIT COUNTS
# A unit synthesized alone, with the clock of the block on its own clock port, for the trial counts
# of each unit (make unit-synth UNIT=dft_engine).
UNIT ?= dft_engine
BLOCK_LANES := $(LANES)
UNIT_LANES ?= $(if $(filter dft_engine dft_sequencer dft_operand re_mapper cfg_regs,$(UNIT)),$(BLOCK_LANES))
UNIT_DIR := build/unit-synth/$(UNIT)$(if $(UNIT_LANES),-lanes$(UNIT_LANES))

.PHONY: unit-synth
unit-synth: TOP = $(UNIT)
unit-synth: LANES = $(UNIT_LANES)
unit-synth: FUNC_SDC = constraints/unit.sdc
unit-synth:
	@mkdir -p $(UNIT_DIR)
	$(call run_synthesis,$(UNIT_DIR),$(UNIT_DIR)/$(UNIT).v)
	@grep -m 3 "^cells\|^registers\|^area" $(UNIT_DIR)/synth_results.rpt

# CONTINUOUS INTEGRATION
# The model's self-check, the product-sharing check, the unit benches, the sign-off command's bench
# of both configurations with coverage and mutants of the four-lane one, and for the four-lane block
# the flow at full size through detailed routing and the ECO stage, the layout gate, the equivalence
# proof of the final netlist, the early sign-off run on the placed DEF, and the floorplan, supply,
# utilisation and scan checks. The two-lane layout is release 1.2's, rebuilt from its release
# commit, so CI runs its RTL checks alone.
CI_DIR := build/ci
SIGNOFF ?= signoff

.PHONY: ci ci-bench ci-flow supply-check layout-gate
# The two halves run side by side, the bench half on CI_BENCH_CORES, and both run to their end even
# when one fails, so that a landing shows every failure. The bench half's output follows the flow's.
CI_BENCH_CORES ?= 4

ci:
	@mkdir -p $(CI_DIR)
	@status=0; \
	$(MAKE) --no-print-directory ci-bench PYTHON=$(PYTHON) > $(CI_DIR)/ci-bench.log 2>&1 & bench=$$!; \
	$(MAKE) --no-print-directory ci-flow PYTHON=$(PYTHON) || status=1; \
	wait $$bench || status=1; \
	cat $(CI_DIR)/ci-bench.log; \
	if [ $$status -ne 0 ]; then echo "make ci failed"; exit 1; fi; echo "make ci passed"

ci-bench:
	$(PYTHON) -m unittest tests.test_model tests.test_dft_sharing
	UNIT_BUILD_DIR=$(CI_DIR)/unit UNIT_JOBS=$(CI_BENCH_CORES) UNIT_PYTHON=$(PYTHON) tests/unit/run.sh
	$(SIGNOFF) run signoff/ulrs.toml -j $(CI_BENCH_CORES) --only lock,design,bench --out $(CI_DIR)/bench-ulrs
	$(SIGNOFF) run signoff/ulrs_l4.toml -j $(CI_BENCH_CORES) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/bench-ulrs_l4

# The checks of the placed layout run beside the clock tree, routing and ECO stages, and their output
# follows the layout gate's and the equivalence proof's.
ci-flow: $(STAMPS)/place.done
	@mkdir -p $(CI_DIR)
	@status=0; \
	$(MAKE) --no-print-directory ci-placed PYTHON=$(PYTHON) > $(CI_DIR)/ci-placed.log 2>&1 & placed=$$!; \
	$(MAKE) -k --no-print-directory layout-gate ci-equivalence PYTHON=$(PYTHON) || status=1; \
	wait $$placed || status=1; \
	cat $(CI_DIR)/ci-placed.log; \
	exit $$status

.PHONY: ci-placed
ci-placed: check supply-check utilisation scan-shift test-checks
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def --out $(CI_DIR)/early

supply-check: $(STAMPS)/place.done
	CHECK_ODB=$(RESULTS)/3_place.odb $(PNR_EXE) -exit scripts/check_supply.tcl

# The routed layout may carry no router violation and no negative slack that the pending list
# does not name.
layout-gate: $(STAMPS)/final.done
	$(PYTHON) scripts/layout_gate.py --timing $(REPORTS)/6_final_timing.rpt \
	  --drc $(REPORTS)/5_route_drc.rpt $(REPORTS)/5_4_eco_drc.rpt $(REPORTS)/5_5_reset_drc.rpt \
	  --pending tb/pending

# PROJECT CHECKS
# The targets that the sign-off command does not measure. Until the back end writes its final views
# they read the placed layout of the flow: point CHECK_DEF at the final DEF, and CHECK_SPEF at its
# parasitics, once they exist. Utilisation is taken at freeze, from the placed DEF.
CHECK_DIR ?= $(BUILD_DIR)/checks
CHECK_DEF ?= $(RESULTS)/3_place.def
CHECK_SPEF ?=
PLACED_DEF ?= $(RESULTS)/3_place.def
CHECK_SYNTH_NETLIST ?= $(NETLIST)
FOUR_STATE_FILE_LIST ?= $(RTL_FILE_LIST)
VIEWS_STAMP ?= $(STAMPS)/views.done
VIEW_CHECK_FINAL ?= $(FINAL_DIR)
VIEW_CHECK_VIEWS ?= $(VIEWS_DIR)
CHECK_NETLIST := $(CHECK_DIR)/$(TOP)_layout.v
CELL_MODELS := $(CHECK_DIR)/cell_models.v
SIM_MODELS = $(CELL_MODELS) $(sort $(wildcard sim/models/*.sv))
WORKLOAD ?= +test=workload +seed=1 +period_ns=0.74
CHECK_LEFS = $(CELL_LEFS) $(SRAM_LEFS)
CHECK_TOOLS = CHECK_SIM_GATES='$(SIM_GATES)' CHECK_SIM_FOUR_STATE='$(SIM_FOUR_STATE)' \
  CHECK_TIMER='$(CHECK_TIMER)' CHECK_PNR_SCRIPT='$(PNR_SCRIPT)' CHECK_CELL_MODELS=$(abspath $(CELL_MODELS)) \
  CHECK_PLATFORM=$(PLATFORM_DIR) CHECK_LIBS='$(SLOW_LIBS)'

.PHONY: icg-models checks scan-shift four-state four-state-rtl four-state-synth four-state-layout slvt-share \
  view-checks view-timing view-signoff view-abstract \
  utilisation slice-offsets idle-power test-checks

checks:
	@failed=""; \
	for check in scan-shift four-state slvt-share utilisation slice-offsets idle-power view-checks; do \
	  $(MAKE) --no-print-directory -k $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks passed"

$(CELL_MODELS): $(SLOW_LIBS)
	$(call write_cell_models,$@,$(SLOW_LIBS))

$(CHECK_NETLIST): $(CHECK_DEF) scripts/write_netlist.tcl
	@mkdir -p $(CHECK_DIR)
	CHECK_LEFS='$(TECH_LEF) $(CHECK_LEFS)' CHECK_DEF=$(CHECK_DEF) CHECK_NETLIST=$@ \
	  $(PNR_SCRIPT) scripts/write_netlist.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }

scan-shift: $(CELL_MODELS) $(CHECK_NETLIST)
	$(PYTHON) scripts/scan_shift.py --netlist $(CHECK_NETLIST) --models $(SIM_MODELS) --simulator '$(SIM_GATES)' \
	  --hold rst_n=1 cfg_rst_n=1 --out $(CHECK_DIR)/scan_shift

four-state: four-state-rtl four-state-synth four-state-layout

four-state-rtl:
	$(PYTHON) scripts/four_state.py --name RTL --sources $(FOUR_STATE_FILE_LIST) $(wildcard sim/models/*.sv) \
	  --simulator '$(SIM_FOUR_STATE)' --out $(CHECK_DIR)/four_state/rtl

four-state-synth: $(CELL_MODELS)
	$(PYTHON) scripts/four_state.py --name "synthesized netlist" --sources $(SIM_MODELS) $(CHECK_SYNTH_NETLIST) \
	  --simulator '$(SIM_GATES)' --out $(CHECK_DIR)/four_state/synth

four-state-layout: $(CELL_MODELS) $(CHECK_NETLIST)
	$(PYTHON) scripts/four_state.py --name "layout netlist" --sources $(SIM_MODELS) $(CHECK_NETLIST) \
	  --chain-netlist $(CHECK_NETLIST) --chain-models $(SIM_MODELS) \
	  --simulator '$(SIM_GATES)' --out $(CHECK_DIR)/four_state/layout

slvt-share:
	$(PYTHON) scripts/slvt_share.py --def $(CHECK_DEF) --lef $(CHECK_LEFS)

utilisation: $(STAMPS)/place.done
	$(PYTHON) scripts/utilisation.py --def $(PLACED_DEF) --lef $(CHECK_LEFS)

# Every register that the placement put in a bit slice is still inside it on the layout read.
slice-offsets:
	@mkdir -p $(CHECK_DIR)
	$(PYTHON) scripts/slice_report.py --plan $(RESULTS)/slices.tsv --def $(CHECK_DEF) --lef $(CHECK_LEFS) \
	  --report $(CHECK_DIR)/slice_offsets.rpt

idle-power: $(CELL_MODELS) $(CHECK_NETLIST)
	$(PYTHON) scripts/idle_power.py --sources $(SIM_MODELS) $(CHECK_NETLIST) tb/ulrs_tb.sv \
	  --simulator '$(SIM_POWER)' --workload '$(WORKLOAD)' --timer '$(CHECK_TIMER)' \
	  --lef $(TECH_LEF) $(CHECK_LEFS) --lib $(SLOW_LIBS) $(SRAM_LIBS) --def $(CHECK_DEF) --sdc $(FUNC_SDC) \
	  $(if $(CHECK_SPEF),--spef $(CHECK_SPEF),--rc $(PLATFORM_DIR)/setRC.tcl) --out $(CHECK_DIR)/idle_power

# VIEW CHECKS
# The timing models in a wrapper of one macro under each mode's delivered constraints, against the
# flat layout at the same corner, and the abstract against the DEF and the GDS. The tolerance is
# derived in the run record of the hand-off views.
VIEW_TOLERANCE := 2
VIEW_GRID := 0.001
# The reset pins are bounded by a maximum delay that ignores clock latency, which no arc of a timing
# model can state, so their setup is reported and not compared. The integration notes give the budget.
VIEW_LATENCY_FREE := rst_n cfg_rst_n

view-checks:
	@failed=""; \
	for check in view-timing view-abstract; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "view checks failed:$$failed"; exit 1; fi

view-timing: $(VIEWS_STAMP)
	$(PYTHON) scripts/check_view_timing.py --timer '$(CHECK_TIMER)' --top $(TOP) --def $(VIEW_CHECK_FINAL)/$(TOP).def \
	  --lef $(TECH_LEF) $(CHECK_LEFS) --spef $(VIEW_CHECK_FINAL)/$(TOP).spef $(VIEW_MODES) $(VIEW_CORNER_LIBS) \
	  --views $(VIEW_CHECK_VIEWS) --tolerance $(VIEW_TOLERANCE) --latency-free $(VIEW_LATENCY_FREE) \
	  --out $(CHECK_DIR)/view_timing

# The same sessions with the sign-off command's slack at each port listed beside the models', from
# the sign-off output of the same layout. Run after make signoff; the list is not judged.
VIEW_SIGNOFF_DIR ?= $(SIGNOFF_DIR)

view-signoff: $(VIEWS_STAMP)
	$(PYTHON) scripts/check_view_timing.py --timer '$(CHECK_TIMER)' --top $(TOP) --def $(VIEW_CHECK_FINAL)/$(TOP).def \
	  --lef $(TECH_LEF) $(CHECK_LEFS) --spef $(VIEW_CHECK_FINAL)/$(TOP).spef $(VIEW_MODES) $(VIEW_CORNER_LIBS) \
	  --views $(VIEW_CHECK_VIEWS) --tolerance $(VIEW_TOLERANCE) --latency-free $(VIEW_LATENCY_FREE) \
	  --signoff $(VIEW_SIGNOFF_DIR) --out $(CHECK_DIR)/view_signoff

view-abstract: $(VIEWS_STAMP)
	$(PYTHON) scripts/check_abstract.py --lef $(VIEW_CHECK_VIEWS)/$(TOP).lef --def $(VIEW_CHECK_FINAL)/$(TOP).def \
	  --gds $(VIEW_CHECK_VIEWS)/$(TOP).gds --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt --obstruct $(VIEW_OBSTRUCT) \
	  --supply VDD VSS --supply-layers M8 M9 --grid $(VIEW_GRID)

# The clock tree sizes the clock gates to any drive and flavour of the kit, so every one has a model.
# Run by hand when the kit changes; the models are committed.
icg-models:
	$(PYTHON) scripts/icg_models.py --lib $(filter %SEQ_LVT_SS_nldm_220123.lib %SEQ_RVT_SS_nldm_220123.lib \
	  %SEQ_SLVT_SS_nldm_220123.lib,$(SLOW_LIBS)) --models sim/models --out sim/models/icg_cells.sv

test-checks: $(CELL_MODELS)
	@$(CHECK_TOOLS) $(PYTHON) -m unittest discover -s tests/checks -t . -v

# EQUIVALENCE
# The last netlist of the flow against the RTL, in functional mode. scan_en is held low, and the scan
# outputs, which only the netlist drives, are left out of both designs. Both start from the two
# resets held for the specification's minimum of 32 cycles. A missing netlist fails.
EQ_NETLIST ?= $(FINAL_DIR)/$(TOP).v
EQ_DIR ?= $(BUILD_DIR)/equivalence
EQ_CLOCKS ?= clk cfg_clk
EQ_RESETS ?= rst_n=0 cfg_rst_n=0
EQ_RESET_CYCLES := 32
EQ_HELD ?= scan_en=0
EQ_SCAN_OUTPUTS ?= scan_out

.PHONY: equivalence equivalence-fault equivalence-difference ci-equivalence

equivalence:
	$(call prepare_equivalence,$(EQ_NETLIST),$(EQ_DIR))
	@$(call run_equivalence,$(EQ_DIR))

# The check must find a difference in a copy of the netlist with one AND gate turned into an OR
# gate. A pass or no answer fails this target.
EQ_FAULT_DIR ?= $(EQ_DIR)-fault
EQ_FAULT_NETLIST = $(EQ_FAULT_DIR)/netlist/$(TOP).v

equivalence-fault:
	@test -f $(EQ_NETLIST) || { echo "no netlist $(EQ_NETLIST)"; exit 1; }
	$(PYTHON) tests/checks/change_gate.py --netlist $(EQ_NETLIST) --out $(EQ_FAULT_NETLIST)
	$(call prepare_equivalence,$(EQ_FAULT_NETLIST),$(EQ_FAULT_DIR))
	@status=0; $(call run_equivalence,$(EQ_FAULT_DIR)) || status=$$?; \
	if [ $$status -ne $(EQ_DIFFERENCE) ]; then echo "equivalence fault: status $$status on the changed netlist, not a difference"; exit 1; fi; \
	echo "equivalence fault: the changed gate was found"

# A proof of EQ_NETLIST that must find a difference, for the fault runs of other targets.
equivalence-difference:
	$(call prepare_equivalence,$(EQ_NETLIST),$(EQ_DIR))
	@status=0; $(call run_equivalence,$(EQ_DIR)) || status=$$?; \
	if [ $$status -ne $(EQ_DIFFERENCE) ]; then echo "equivalence: status $$status on $(EQ_NETLIST), not a difference"; exit 1; fi; \
	echo "equivalence: the difference was found"

# TWO LANES AGAINST RELEASE 1.2
# The two-lane synthesized netlist of the main line against the RTL of release 1.2 (its release
# commit with the ECO's RTL patch applied), from the resets with scan_en held low. A proof shows that
# the two-lane configuration keeps release 1.2's function and cycle schedule. Needs the repository's
# history; run as make CONFIG=ulrs release-schedule.
RELEASE_COMMIT := df90913
RELEASE_RTL_DIR := build/release-1.2

.PHONY: release-rtl release-schedule
release-rtl:
	rm -rf $(RELEASE_RTL_DIR)
	@mkdir -p $(RELEASE_RTL_DIR)
	git archive $(RELEASE_COMMIT) rtl eco/rtl.patch | tar -x -C $(RELEASE_RTL_DIR)
	patch -p1 --quiet -d $(RELEASE_RTL_DIR) < $(RELEASE_RTL_DIR)/eco/rtl.patch
	sed 's#^rtl/#$(RELEASE_RTL_DIR)/rtl/#' $(RELEASE_RTL_DIR)/rtl/files.f > $(RELEASE_RTL_DIR)/files.f

release-schedule: $(STAMPS)/synth.done release-rtl
	@test "$(LANES)" = 2 || { echo "release 1.2 has two lanes: run with CONFIG=ulrs"; exit 1; }
	$(MAKE) --no-print-directory equivalence CONFIG=ulrs EQ_NETLIST=$(abspath $(NETLIST)) \
	  RTL_FILE_LIST=$(RELEASE_RTL_DIR)/files.f EQ_DIR=$(BUILD_DIR)/release-schedule

# The whole-design proof gave no answer within its budget once the DFT sequencer took the lane
# count, so each changed unit is also proved alone at two lanes against its release 1.2 RTL:
# make CONFIG=ulrs release-unit-schedule UNIT=dft_engine. The unit's synchronous reset is held
# for the same 32 cycles at the start.
.PHONY: release-unit-schedule
release-unit-schedule: release-rtl
	@test "$(LANES)" = 2 || { echo "release 1.2 has two lanes: run with CONFIG=ulrs"; exit 1; }
	$(MAKE) --no-print-directory unit-synth CONFIG=ulrs UNIT=$(UNIT)
	$(MAKE) --no-print-directory equivalence CONFIG=ulrs TOP=$(UNIT) SYNTH_DIR=$(UNIT_DIR) \
	  EQ_NETLIST=$(abspath $(UNIT_DIR)/$(UNIT).v) RTL_FILE_LIST=$(RELEASE_RTL_DIR)/files.f \
	  EQ_DIR=$(BUILD_DIR)/release-schedule-$(UNIT) EQ_CLOCKS=clk EQ_RESETS=rst=1 EQ_HELD= EQ_SCAN_OUTPUTS=

# Proves the final netlist of the flow, after the ECO stage.
ci-equivalence: $(STAMPS)/final.done
	$(MAKE) --no-print-directory equivalence
