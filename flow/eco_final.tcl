source [file join [file dirname [info script]] eco_common.tcl]
read_db $::env(RESULTS_DIR)/6_final.odb

# FINAL SLACK
# Worst setup and hold slack of the finishing stage's timing report, over both corners.
set stream [open $::env(REPORTS_DIR)/6_final_timing.rpt]
set text [read $stream]
close $stream
set figures {}
foreach {check name} {max "setup ps" min "hold ps"} {
  if {![regexp -line "^# report_worst_slack -$check\n\[^\n\]*?(-?\[0-9.\]+)\\s*$" $text -> slack]} {
    utl::error FLW 985 "ECO final: no worst $check slack in $::env(REPORTS_DIR)/6_final_timing.rpt"
  }
  lappend figures $name $slack
}
eco_report 5_final $figures
