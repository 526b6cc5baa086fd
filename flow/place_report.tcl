set report $::env(REPORTS_DIR)/3_place_timing.rpt
set channel [open $report w]

# CELLS BY VT
# Taps, fill and macros are left out; the specification limits the SLVT share.
set vt_counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr vt_counts $vt
  }
}
set cells [tcl::mathop::+ {*}[dict values $vt_counts]]
puts $channel "# cells by Vt"
dict for {vt count} $vt_counts {
  puts $channel [format "%-3s %7d %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}

# PLACED TIMING
# Worst setup and hold paths after detailed placement, with estimated wires and ideal clocks.
set commands {
  {report_worst_slack -max}
  {report_tns -max}
  {report_worst_slack -min}
  {report_tns -min}
}
foreach corner $::env(CORNERS) {
  lappend commands \
    [list report_checks -path_delay max -corner $corner -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout}] \
    [list report_checks -path_delay min -corner $corner -group_path_count 5 -sort_by_slack]
}
lappend commands {report_check_types -max_slew -max_capacitance -max_fanout -violators} {report_design_area}
foreach command $commands {
  with_output_to_variable text $command
  puts $channel "\n# $command\n$text"
}
close $channel
puts "Placed-stage timing written to $report"

# PLACED LAYOUT
# The layout also leaves as DEF, which other programs and the floorplan check read.
write_def $::env(RESULTS_DIR)/3_place.def

# SLICE OFFSETS
# Each register that slices.tcl placed, against its plan. One outside its slice stops the flow.
set slice_report [file join [file dirname [file normalize [info script]]] .. scripts slice_report.py]
puts [exec $::env(ULRS_PYTHON) $slice_report --plan $::env(RESULTS_DIR)/slices.tsv --def $::env(RESULTS_DIR)/3_place.def \
  --lef $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) --report $::env(REPORTS_DIR)/slice_offsets.rpt]
