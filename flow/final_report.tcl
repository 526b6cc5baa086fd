# PARASITICS BY CORNER
# The constraints are read again, so that the port delays count from this layout's mean clock
# arrival, and then each corner reads the SPEF, which the stock report reads only once. The SPEF
# comes last, because a port load that is set after it is timed wrongly until it is read again.
set ::clock_tree_built 1
read_sdc $::env(ULRS_SDC)
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# ROUTED TIMING
set report [open $::env(REPORTS_DIR)/6_final_timing.rpt w]
set commands {
  {report_worst_slack -max}
  {report_tns -max}
  {report_worst_slack -min}
  {report_tns -min}
}
foreach corner $::env(CORNERS) {
  lappend commands \
    [list report_checks -path_delay max -corner $corner -format end] \
    [list report_checks -path_delay min -corner $corner -format end] \
    [list report_checks -path_delay max -corner $corner -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout}] \
    [list report_checks -path_delay min -corner $corner -group_path_count 10 -sort_by_slack]
}
lappend commands {report_check_types -max_slew -max_capacitance -max_fanout -violators} {report_clock_skew}
foreach command $commands {
  with_output_to_variable text $command
  puts $report "# $command\n$text"
}
close $report
puts "Routed timing written to $::env(REPORTS_DIR)/6_final_timing.rpt"

# HOLD BUFFERS
# Hold repair names its buffers hold<N>. Each is charged to the first cell past its run of hold
# buffers, by module and by the pin kind there: a scan input, a flop's data input, an SRAM or other.
set block [ord::get_db_block]
proc hold_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match hold* [$inst getName]]} {
      lappend sinks {*}[hold_sinks [[$inst findITerm Y] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set hold_count 0
set hold_area 0.0
array set hold_groups {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set kind other
  set module top
  foreach iterm [hold_sinks [[$inst findITerm Y] getNet]] {
    set sink [$iterm getInst]
    set sink_master [[$sink getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $sink_master] && $pin eq "SI"} {
      set sink_kind "scan input"
    } elseif {[[$sink getMaster] isBlock]} {
      set sink_kind SRAM
    } elseif {[regexp {^(SDFH|DFF)} $sink_master]} {
      set sink_kind data
    } else {
      set sink_kind other
    }
    if {$kind eq "other" || $sink_kind eq "scan input"} {
      set kind $sink_kind
      set module [expr {[string first . [$sink getName]] > 0 ? [lindex [split [$sink getName] .] 0] : "top"}]
    }
  }
  lappend hold_groups([list $module $kind]) $area
  incr hold_count
  set hold_area [expr {$hold_area + $area}]
}

set report [open $::env(REPORTS_DIR)/6_hold_buffers.rpt w]
puts $report [format "%-18s %-11s %7s %9s" module pin buffers area_um2]
foreach key [lsort [array names hold_groups]] {
  set areas $hold_groups($key)
  puts $report [format "%-18s %-11s %7d %9.2f" {*}$key [llength $areas] [tcl::mathop::+ {*}$areas]]
}
puts $report [format "%-18s %-11s %7d %9.2f" total "" $hold_count $hold_area]
close $report
