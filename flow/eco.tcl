# DESIGN
# The routed layout is timed against the project's constraints alone. The flow's own copy carries
# the tree's build target for clock slew, which is no limit of the design.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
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

# SLVT SHARE
# Macros, taps and fill are left out of the count, as in scripts/slvt_share.py. The ECO may take SLVT
# cells only while the share stays below ECO_SLVT_SHARE, the share of the last signed-off layout.
proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  expr {100.0 * $slvt / $cells}
}

proc bound_slvt {report} {
  set share [slvt_share]
  if {$share >= $::env(ECO_SLVT_SHARE)} {
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
    puts $report [format "SLVT at %.2f%% of cells, the repairs take no new SLVT cell" $share]
  }
}

set report [open $::env(REPORTS_DIR)/5_4_eco.rpt w]
puts $report [format "%-8s %10s %10s %6s %6s %6s" round setup_ps hold_ps slew cap slvt_pct]
extract_routed
# The constraints are read after the first extraction, as the final report, the views and the
# sign-off command read them. Their port delays count from a reference register near the mean clock
# arrival, which the procedure that they source picks from the arrivals at the time they are read.
# Read before the parasitics, it picked another register on l4-c22 (u_dft_engine.bank[128] in place
# of u_desc_queue.job_store[778]), and the stage repaired against port delays that the final report
# does not have: it read scan_out[8] at +17.97 ps where the final report read -14.48 ps, and rst_n
# at +0.63 ps where the final report read +9.20 ps.
read_sdc $::env(ULRS_SDC)
set_propagated_clock [all_clocks]
set figures [timing_figures]
puts $report [format "%-8s %10.2f %10.2f %6d %6d %6.2f" start {*}$figures [slvt_share]]

# Legalises what changed, routes it and extracts again.
proc route_changes {} {
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  extract_routed
}

# RESET PIN
# rst_n's port delay counts from the mean clock arrival, which leaves about 30 ps from the pin to the
# synchroniser's first stage, and the port buffer (16.6 ps) and the LVT flop's setup (13.5 ps) took
# all of it on the layouts of release 2.3's netlist. The pin drives the first stage directly, which
# stands beside it, and the first stage takes the SLVT flop of the same drive, whose setup is about
# 6 ps shorter.
set block [ord::get_db_block]
set reset_net [[$block findBTerm rst_n] getNet]
set reset_loads [$reset_net getITerms]
if {[llength $reset_loads] != 1} {
  error "rst_n drives [llength $reset_loads] pins, expected its port buffer alone"
}
set port_buffer [[lindex $reset_loads 0] getInst]
if {![string match BUF* [[$port_buffer getMaster] getName]]} {
  error "rst_n drives [$port_buffer getName], not a port buffer"
}
set first_stage [$block findInst {u_reset_sync.sync_stage1$_DFF_P_}]
if {$first_stage eq "NULL"} {
  error "no first stage of the reset synchroniser"
}
remove_fillers
global_route -start_incremental
remove_buffers [get_cells [$port_buffer getName]]
set first_stage_master [regsub {_ASAP7_75t_[LR]$} [[$first_stage getMaster] getName] {_ASAP7_75t_SL}]
replace_cell [get_cells [$first_stage getName]] $first_stage_master
route_changes
set figures [timing_figures]
puts $report [format "%-8s %10.2f %10.2f %6d %6d %6.2f" reset {*}$figures [slvt_share]]

# USEFUL SKEW
# The paths that the repair rounds cannot close are mostly those of a capture flop whose leaf of
# the tree runs early against the launch flop's, and whose gates are already the fastest. Such a
# flop gets its clock one buffer later, from a buffer beside it on its leaf net, one buffer per
# leaf net. A flop qualifies only where the paths that it launches and the hold checks at its
# inputs keep skew_budget in hand, because the buffer moves both by its delay. The step runs only on
# a routed layout that misses setup; a layout that meets it and only lacks the margin goes to the
# repair rounds.
set skew_aim 5.0                 ;# ps of setup slack
set skew_budget 30.0             ;# ps, above a buffer's delay
set skew_cell BUFx4f_ASAP7_75t_R

proc skew_candidates {aim budget hold_margin} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max $aim -sort_by_slack] {
    set inst_name [get_full_name [get_property [get_property $path endpoint] instance]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL" || [llength [$clock_net getBTerms]]} {
      continue
    }
    set launch_slack 1e9
    set hold_slack 1e9
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      set pin [get_pins "$inst_name/[[$iterm getMTerm] getName]"]
      if {[$iterm isOutputSignal]} {
        set launch_slack [expr {min($launch_slack, [get_property $pin slack_max])}]
      } elseif {[$iterm isInputSignal]} {
        set hold_slack [expr {min($hold_slack, [get_property $pin slack_min])}]
      }
    }
    if {$launch_slack < $aim + $budget || $hold_slack < $hold_margin + $budget} {
      continue
    }
    dict lappend groups [$clock_net getName] $inst
  }
  return $groups
}

proc insert_skew_buffers {groups cell} {
  set block [ord::get_db_block]
  set count 0
  dict for {net_name insts} $groups {
    set x 0
    set y 0
    set pins {}
    foreach inst $insts {
      lassign [$inst getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
      lappend pins "[$inst getName]/CLK"
    }
    set location [list [ord::dbu_to_microns [expr {$x / [llength $insts]}]] \
      [ord::dbu_to_microns [expr {$y / [llength $insts]}]]]
    set name "skew_[string map {. _} $net_name]"
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -location $location \
      -buffer_name $name -net_name ${name}_net]
    [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
    utl::info FLW 950 "[get_full_name $buffer] clocks [llength $insts] flops of $net_name"
    incr count
  }
  return $count
}

set skewed 0
if {[lindex $figures 0] < 0} {
  set groups [skew_candidates $skew_aim $skew_budget $hold_margin]
  if {[dict size $groups]} {
    remove_fillers
    global_route -start_incremental
    insert_skew_buffers $groups $skew_cell
    route_changes
    set skewed 1
    set figures [timing_figures]
    puts $report [format "%-8s %10.2f %10.2f %6d %6d %6.2f" skew {*}$figures [slvt_share]]
  }
}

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
  bound_slvt $report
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
  route_changes
  set previous $figures
  set figures [timing_figures]
  puts $report [format "%-8s %10.2f %10.2f %6d %6d %6.2f" "round $rounds" {*}$figures [slvt_share]]
  if {$figures eq $previous} {
    break
  }
}
# LEAKAGE RECOVERY
# Idle power between symbols is mostly leakage at SS, where an SLVT cell leaks about six times an
# LVT one and an LVT cell about seven times an RVT one. Each cell off the clock network whose worst
# setup slack keeps leakage_slack in hand takes the next slower flavour of the same layout (SLVT to
# LVT, then LVT to RVT), which needs no new wiring. Cells go in batches from the most slack down.
# A batch stands only if no path that runs through it ends below leakage_floor: the setup slack of
# each swapped cell's outputs, and of the outputs that drive its inputs (whose load it changes),
# stays at leakage_floor or, where it was lower before, where it was. The worst hold slack stays
# where it was too. A batch that fails is split and tried again, down to 16 cells. The floor is
# per path: guarding only the worst slack of the layout let the step take a bank read path from
# 147 ps to 4.9 ps on run l4-c19.
proc leakage_candidates {slack_floor from to} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match "*_ASAP7_75t_$from" [$master getName]] || [$inst isDoNotTouch] || [$master isSequential]} {
      continue
    }
    if {[[ord::get_db] findMaster [regsub "_$from\$" [$master getName] _$to]] eq "NULL"} {
      continue
    }
    set worst 1e9
    set clocked 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      if {[$net getSigType] eq "CLOCK"} {
        set clocked 1
      }
      set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
    if {!$clocked && $worst >= $slack_floor && $worst < 1e9} {
      lappend candidates [list $worst $inst]
    }
  }
  lsort -real -decreasing -index 0 $candidates
}

# The output pins whose setup slack a swap of insts can change: their own outputs and the outputs
# that drive their inputs.
proc swap_watch_pins {insts} {
  set pins [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        dict set pins "[$inst getName]/[[$iterm getMTerm] getName]" 1
      } elseif {[$iterm isInputSignal]} {
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal]} {
            dict set pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]" 1
          }
        }
      }
    }
  }
  dict keys $pins
}

proc pin_slacks {names} {
  lmap name $names {
    set slack [get_property [get_pins $name] slack_max]
    expr {$slack eq "" ? 1e9 : $slack}
  }
}

proc swap_flavour {insts from to} {
  foreach inst $insts {
    set name [[$inst getMaster] getName]
    replace_cell [get_cells [$inst getName]] [get_lib_cells [regsub "_$from\$" $name _$to]]
  }
}

proc try_swaps {insts from to path_floor hold_floor} {
  set watched [swap_watch_pins $insts]
  set before [pin_slacks $watched]
  swap_flavour $insts $from $to
  set kept [expr {[worst_slack -min] >= $hold_floor}]
  if {$kept} {
    foreach old $before new [pin_slacks $watched] {
      if {$new < min($old, $path_floor) - 0.01} {
        set kept 0
        break
      }
    }
  }
  if {$kept} {
    return [llength $insts]
  }
  swap_flavour $insts $to $from
  if {[llength $insts] <= 16} {
    return 0
  }
  set half [expr {[llength $insts] / 2}]
  expr {[try_swaps [lrange $insts 0 [expr {$half - 1}]] $from $to $path_floor $hold_floor]
    + [try_swaps [lrange $insts $half end] $from $to $path_floor $hold_floor]}
}

set leakage_slack 20.0           ;# ps of setup slack that a cell keeps to be swapped
set leakage_floor $::env(ECO_LEAKAGE_FLOOR)  ;# ps of setup slack below which no swapped path ends
set leakage_batch 2000
set hold_before [worst_slack -min]
foreach {from to} {SL L L R} {
  set candidates [leakage_candidates $leakage_slack $from $to]
  set swapped 0
  for {set first 0} {$first < [llength $candidates]} {incr first $leakage_batch} {
    set batch [lmap entry [lrange $candidates $first [expr {$first + $leakage_batch - 1}]] {lindex $entry 1}]
    incr swapped [try_swaps $batch $from $to $leakage_floor [expr {$hold_before - 0.01}]]
    utl::info FLW 961 "leakage: $swapped of [expr {min($first + $leakage_batch, [llength $candidates])}] cells of flavour $from took flavour $to"
  }
  puts $report "$swapped of [llength $candidates] cells of flavour $from with $leakage_slack ps of setup slack took flavour $to, no path below $leakage_floor ps"
}
set figures [timing_figures]
puts $report [format "%-8s %10.2f %10.2f %6d %6d %6.2f" leakage {*}$figures [slvt_share]]
close $report

if {![design_is_routed]} {
  error "the ECO left unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
