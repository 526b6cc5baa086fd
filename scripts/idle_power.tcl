# DESIGN
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)

# PARASITICS
# A routed layout brings its SPEF. Before routing the wires are estimated from the placement.
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  source $::env(CHECK_RC)
  estimate_parasitics -placement
}

# ACTIVITY AND POWER
read_vcd -scope $::env(CHECK_SCOPE) $::env(CHECK_VCD)
report_activity_annotation
puts "POWER REPORT BEGIN"
report_power -digits 6
puts "POWER REPORT END"

# CLOCK TREE SPLIT
if {[info exists ::env(CHECK_TREE)] && $::env(CHECK_TREE) eq "1"} {
  source [file join [file dirname [info script]] clock_tree_power.tcl]
}
