# EQUIVALENCE
# eqcheck proves a netlist against a reference that gatesyn writes from the RTL, guided by the
# stages and hints of the synthesis run (tools/synth.tcl). It refuses a path through a symbolic link
# and inputs in its working folder, so it runs in the physical folder with its inputs in in/.
EQ_EXE ?= eqcheck
EQ_THREADS ?= 4
EQ_BUDGET_S ?= 3600
EQ_VERSION := $(shell $(EQ_EXE) --version 2>/dev/null | head -n 1)
EQ_HINTS = $(SYNTH_DIR)/hints

# Job settings. The hints ask for clock gates taken as enables. The glitch rule is off because the
# design has two clocks. The RTL reads past the end of three arrays and never writes some bits
# that it reads, so an x of the reference may take any value (gatesyn ref lists them in
# in/ref.findings).
EQ_SETTINGS = mode=replace coarse_cells=true clock_gates=as_enables control_rule=off golden_x=dont_care \
  budget_wall_s=$(EQ_BUDGET_S) threads=$(EQ_THREADS)

# Writes the reference of the RTL and the job for netlist $(1) into folder $(2), with the clocks,
# held inputs, resets and scan outputs that the Makefile names. The reference takes the lane count
# by the top's define, as synthesis takes it by the LANES parameter, or it would be the two-lane RTL.
define prepare_equivalence
@test -f $(1) || { echo "no netlist $(1)"; exit 1; }
@rm -rf $(2)/in $(2)/job.yaml $(2)/report.json $(2)/eqcheck.log $(2)/eqcheck.out $(2)/difference.vcd
@mkdir -p $(2)/in
$(SYNTH_EXE) ref --top $(TOP) -D ULRS_LANES=$(LANES) $(addprefix --lib ,$(SLOW_LIBS) $(SRAM_LIBS)) $(addprefix --remove-port ,$(EQ_SCAN_OUTPUTS)) \
  --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(RTL_SOURCES) > $(2)/ref.log 2>&1 || { cat $(2)/ref.log; exit 1; }
$(PYTHON) tools/equivalence_job.py --work $(2) --top $(TOP) --netlist $(1) --hints $(EQ_HINTS) \
  --lib $(SLOW_LIBS) $(SRAM_LIBS) --clock $(EQ_CLOCKS) --constant $(EQ_HELD) --remove-port $(EQ_SCAN_OUTPUTS) \
  --reset $(EQ_RESETS) --reset-cycles $(EQ_RESET_CYCLES) --setting $(EQ_SETTINGS)
endef

# Runs the job in folder $(1), as one shell command that exits with the checker's status: 0 proves
# the netlist equal, 1 shows a difference, 2 is no answer and higher codes are refusals.
define run_equivalence
(cd -P $(1) || exit 5; echo "equivalence: $(EQ_VERSION), log in $(1)/eqcheck.log"; \
  $(EQ_EXE) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
  grep -h "Verdict" eqcheck.out || tail -n 5 eqcheck.out; exit $$status)
endef
EQ_DIFFERENCE := 1
