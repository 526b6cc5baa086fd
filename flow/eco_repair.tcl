source [file join [file dirname [info script]] eco_common.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $eco_dir/4_route.odb
set ::clock_tree_built 1
read_sdc $::env(ULRS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set block [ord::get_db_block]
set drc_report $eco_dir/5_repair_drc.rpt
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
eco_read_start_cells

# EXTRACTION
# Each corner reads the same extraction, as in the release 1.1 repair stage.
define_process_corner -ext_model_index 0 X
proc eco_extract {} {
  global eco_dir
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $eco_dir/5_repair.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

array set wire_length {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set wire_length([$net getName]) [$wire getLength]
  }
}

# REPAIR ROUNDS
# The routed patch is timed on its extracted wires. A round repairs setup and hold with the
# release 1.1 cells and nets held by dont_touch, so that only the new cells are resized and new
# buffers go only on their nets, legalises the new cells with every start cell locked, routes what
# changed and extracts again. It stops once the margins hold, when a round changes nothing, and
# after two rounds.
eco_extract
set setup [worst_slack -max]
set hold [worst_slack -min]
set figures [list "routed setup ps" [format %.2f $setup] "routed hold ps" [format %.2f $hold]]
set rounds 0
set violations 0
while {$rounds < 2 && ($setup < $setup_margin || $hold < $hold_margin)} {
  incr rounds
  set new_cells {}
  set free_nets {}
  foreach inst [$block getInsts] {
    if {[info exists eco_start([$inst getName])]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
      continue
    }
    if {[eco_is_filler $inst]} {
      continue
    }
    lappend new_cells [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [[$iterm getMTerm] getName] ni {CLK SE}} {
        lappend free_nets [$net getName]
      }
    }
  }
  remove_fillers
  global_route -start_incremental
  set_dont_touch [get_cells *]
  set_dont_touch [get_nets *]
  unset_dont_touch [get_cells $new_cells]
  unset_dont_touch [get_nets [lsort -unique $free_nets]]
  if {$setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {$hold < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
  }
  unset_dont_touch [get_cells *]
  unset_dont_touch [get_nets *]
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [info exists eco_start([$inst getName])]} {
      $inst setPlacementStatus PLACED
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  eco_extract
  set previous [list $setup $hold]
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  lappend figures "round $rounds setup ps" [format %.2f $setup] "round $rounds hold ps" [format %.2f $hold]
  set stream [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  if {[list $setup $hold] eq $previous} {
    break
  }
}
if {![design_is_routed]} {
  utl::error FLW 981 "ECO repair: unrouted nets are left"
}

# The nets whose wires the rounds changed count as rerouted, beside those of the route step.
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  if {![info exists wire_length($name)] || [$wire getLength] != $wire_length($name)} {
    lappend rerouted $name
  }
}
eco_write_nets $eco_dir/5_repair.nets $rerouted
eco_report 5_repair [list "repair rounds" $rounds "nets rerouted" [llength [lsort -unique $rerouted]] \
  "router violations" $violations {*}$figures]
orfs_write_db $eco_dir/5_repair.odb
orfs_write_sdc $eco_dir/5_repair.sdc
