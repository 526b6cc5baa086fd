# DESIGN
# The routed layout is timed against the project's constraints alone. The flow's own copy carries
# the tree's build target for clock slew, which is no limit of the design.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set ::clock_tree_built 1
read_sdc $::env(ULRS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

# EXTRACTION
# Each corner reads the same extraction, because the kit has one set of rules.
define_process_corner -ext_model_index 0 X
proc extract_routed {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_4_eco.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Slew and load limits are counted with scan_en free, because the functional constraints hold it
# at 0 and would hide its buffer tree, which sign-off holds to the limits too.
proc timing_figures {} {
  set slacks [list [worst_slack -max] [worst_slack -min]]
  unset_case_analysis [get_ports scan_en]
  lappend slacks [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
  set_case_analysis 0 [get_ports scan_en]
  return $slacks
}

set report [open $::env(REPORTS_DIR)/5_4_eco.rpt w]
puts $report [format "%-8s %10s %10s %6s %6s" round setup_ps hold_ps slew cap]
extract_routed
set figures [timing_figures]
puts $report [format "%-8s %10.2f %10.2f %6d %6d" start {*}$figures]

# REPAIR ROUNDS
# A round repairs what misses on the extracted wires, legalises the new cells, routes what changed
# and extracts again. It stops once the margins hold, when a round changes nothing, and after three
# rounds at most.
set rounds 0
while {$rounds < 3} {
  lassign $figures setup hold slew_violations cap_violations
  if {$setup >= $setup_margin && $hold >= $hold_margin && !$slew_violations && !$cap_violations} {
    break
  }
  incr rounds
  remove_fillers
  global_route -start_incremental
  if {$slew_violations || $cap_violations} {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 [get_ports scan_en]
  }
  if {$setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {$hold < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  extract_routed
  set previous $figures
  set figures [timing_figures]
  puts $report [format "%-8s %10.2f %10.2f %6d %6d" "round $rounds" {*}$figures]
  if {$figures eq $previous} {
    break
  }
}
close $report

# A layout that needed no round is the router's, so the router's report stands for the ECO's.
if {$rounds == 0} {
  file copy -force $::env(REPORTS_DIR)/5_route_drc.rpt $::env(REPORTS_DIR)/5_4_eco_drc.rpt
}

if {![design_is_routed]} {
  error "the ECO left unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
