source [file join [file dirname [info script]] eco_common.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $eco_dir/4_route.odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_dir/4_route.spef
}
set block [ord::get_db_block]

# SHIFT HOLD AT THE NEW SCAN HOPS
# The functional constraints hold scan_en low, so the route step never times the scan inputs that
# the scan step joined. In shift mode each new flop's scan input and the scan inputs that its
# output feeds are timed for hold at the fast corner.
set stream [open $eco_dir/4_route_shift.rpt w]
puts $stream [format "%-60s %10s" "scan input" hold_ps]
set worst ""
foreach entry $eco_registers {
  set inst [$block findInst [lindex $entry 0]]
  set pins [list [$inst findITerm SI]]
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend pins $iterm
    }
  }
  foreach iterm $pins {
    set name "[[$iterm getInst] getName]/SI"
    set slack [get_property [get_pins $name] slack_min]
    if {![string is double -strict $slack]} {
      utl::error FLW 986 "ECO shift hold: $name is not timed in shift mode"
    }
    puts $stream [format "%-60s %10.2f" $name $slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
}
puts $stream [format "%-60s %10s" "worst" [expr {$worst eq "" ? "none" : [format %.2f $worst]}]]
close $stream
set stream [open $eco_dir/4_route_shift.rpt]
puts [read $stream]
close $stream
