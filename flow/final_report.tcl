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
