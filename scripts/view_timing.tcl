# DESIGN
foreach liberty $::env(VIEW_TIMING_LIBS) {
  read_liberty $liberty
}
if {$::env(VIEW_TIMING_WRAPPER) ne ""} {
  read_verilog $::env(VIEW_TIMING_WRAPPER)
  link_design $::env(VIEW_TIMING_WRAPPER_TOP)
} else {
  foreach lef $::env(VIEW_TIMING_LEFS) {
    read_lef $lef
  }
  read_def $::env(VIEW_TIMING_DEF)
}

# CONSTRAINTS AND PARASITICS
# The wrapper takes the delivered constraints as they stand. The model's delay arcs are nominal, so
# the derates apply to the macro as to any cell, and its setup and hold arcs already carry them.
# The flat layout reads its parasitics before the constraints too, as at sign-off, so that they
# choose the same reference register as the delivered constraints.
if {$::env(VIEW_TIMING_SPEF) ne ""} {
  read_spef $::env(VIEW_TIMING_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_TIMING_SDC)
set_propagated_clock [all_clocks]
if {$::env(VIEW_TIMING_SPEF) ne ""} {
  read_spef $::env(VIEW_TIMING_SPEF)
}

# SLACK AT THE PORTS
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set out [open $::env(VIEW_TIMING_OUT) w]
foreach {direction ports} [list input [all_inputs] output [all_outputs]] {
  foreach port $ports {
    set name [get_full_name $port]
    set kind [expr {$name in $clock_ports ? "clock" : $direction}]
    puts $out [format "%s %s %s %s" $name $kind [get_property $port slack_max] [get_property $port slack_min]]
  }
}
close $out
