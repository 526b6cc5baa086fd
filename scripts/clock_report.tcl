# LIMITS FROM THE CONSTRAINTS
# Every set_max_transition -clock_path of the mode is recorded on its way into the timer, with the
# clocks that it names, so that the limit judged here is the one that the SDC sets.
set clock_path_limits {}
rename set_max_transition clock_report_set_max_transition
proc set_max_transition {args} {
  global clock_path_limits
  set words [lsearch -all -inline -not -regexp $args {^-}]
  if {"-clock_path" in $args && [llength $words] == 2} {
    lassign $words value objects
    foreach clock $objects {
      lappend clock_path_limits [list [get_name $clock] $value]
    }
  }
  uplevel 1 [list clock_report_set_max_transition {*}$args]
}

# DESIGN
foreach lef $::env(CLOCK_REPORT_LEFS) {
  read_lef $lef
}
foreach liberty $::env(CLOCK_REPORT_LIBS) {
  read_liberty $liberty
}
read_def $::env(CLOCK_REPORT_DEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_REPORT_SDC)
read_spef $::env(CLOCK_REPORT_SPEF)
set_propagated_clock [all_clocks]

# CLOCK NETWORK
# The pins of each clock are collected from its source port through buffers, inverters and clock
# gates down to the register and SRAM clock pins, by the netlist alone, so that a gate that the
# mode holds open or shut is still followed.
proc network_pins {port} {
  global branch_of
  set block [ord::get_db_block]
  set tree {}
  set sinks {}
  set nets [list [list [[$block findBTerm $port] getNet] always-on]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net branch
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        error "no timing pin for $name"
      }
      if {[[$inst getMaster] isBlock]} {
        lappend sinks $pin
        set branch_of([get_full_name $pin]) "SRAM"
        continue
      }
      if {[get_property $pin is_register_clock]} {
        lappend sinks $pin
        set branch_of([get_full_name $pin]) $branch
        continue
      }
      set is_gate [string match ICG* [[$inst getMaster] getName]]
      if {$is_gate && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      # Sinks are grouped by the root gate above them.
      set below $branch
      if {$is_gate && [regexp {^(gate_[a-z]+)\.u_icg$} [$inst getName] -> root_gate]} {
        set below $root_gate
      }
      lappend tree $pin
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend tree [get_pins "[$inst getName]/[[$output getMTerm] getName]"]
          lappend nets [list [$output getNet] $below]
        }
      }
    }
  }
  list $tree $sinks
}

# MEASUREMENT
set mode $::env(CLOCK_REPORT_MODE)
set corner $::env(CLOCK_REPORT_CORNER)
set report [open $::env(CLOCK_REPORT_OUT) w]
set failures 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set limit ""
  foreach entry $clock_path_limits {
    if {[lindex $entry 0] eq $clock_name} {
      set limit [lindex $entry 1]
    }
  }
  foreach source [get_property $clock sources] {
    lassign [network_pins [get_name $source]] tree sinks
    if {![llength $sinks]} {
      puts "RESULT $mode $corner $clock_name error no_sinks"
      incr failures
      continue
    }

    set latencies {}
    foreach pin $sinks {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} {
        puts "RESULT $mode $corner $clock_name error no_arrival [get_full_name $pin]"
        incr failures
        continue
      }
      lappend latencies [list $arrival [get_full_name $pin]]
    }
    set latencies [lsort -real -index 0 $latencies]
    lassign [lindex $latencies 0] earliest earliest_pin
    lassign [lindex $latencies end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    puts $report [format "%s %s %s: %d sinks, insertion delay %.1f to %.1f ps, skew %.1f ps" \
      $mode $corner $clock_name [llength $sinks] $earliest $latest $skew]
    puts $report "  earliest $earliest_pin\n  latest   $latest_pin"
    set registers [lsearch -all -inline -not -glob -index 1 $latencies "*/clk"]
    puts $report [format "  registers alone: %d, %.1f to %.1f ps" [llength $registers] \
      [lindex $registers 0 0] [lindex $registers end 0]]
    foreach entry $latencies {
      lassign $entry arrival name
      if {[string match "*/clk" $name]} {
        puts $report [format "  SRAM %-40s %7.1f ps" $name $arrival]
      }
    }

    # Insertion delay of each branch, the registers under one root gate or under none.
    array unset branch_arrivals
    foreach entry $latencies {
      lassign $entry arrival name
      lappend branch_arrivals($branch_of($name)) $arrival
    }
    foreach branch [lsort [array names branch_arrivals]] {
      set arrivals $branch_arrivals($branch)
      puts $report [format "  branch %-10s %6d sinks, %.1f to %.1f ps, median %.1f ps" $branch [llength $arrivals] \
        [lindex $arrivals 0] [lindex $arrivals end] [lindex $arrivals [expr {[llength $arrivals] / 2}]]]
    }

    set worst_slew 0
    set worst_pin ""
    set over 0
    foreach pin [concat $tree $sinks [list $source]] {
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        puts "RESULT $mode $corner $clock_name error no_slew [get_full_name $pin]"
        incr failures
        continue
      }
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
      }
      if {$limit ne "" && $slew > $limit} {
        incr over
        puts $report [format "  OVER %-48s %7.1f ps" [get_full_name $pin] $slew]
      }
    }
    set pins [expr {[llength $tree] + [llength $sinks] + 1}]
    puts $report [format "  slew: %d pins, worst %.1f ps at %s, limit %s" $pins $worst_slew $worst_pin \
      [expr {$limit eq "" ? "none" : "$limit ps"}]]
    set verdict [expr {$limit eq "" ? "unlimited" : ($over ? "over" : "met")}]
    if {$over} {
      incr failures
    }
    puts [format "RESULT %s %s %s %s sinks=%d latency=%.1f:%.1f skew=%.1f pins=%d slew=%.1f limit=%s over=%d" \
      $mode $corner $clock_name $verdict [llength $sinks] $earliest $latest $skew $pins $worst_slew \
      [expr {$limit eq "" ? "none" : $limit}] $over]
  }
}
close $report
exit [expr {$failures ? 1 : 0}]
