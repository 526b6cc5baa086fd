# DESIGN
foreach liberty $::env(CLOCK_PATHS_LIBS) {
  read_liberty $liberty
}
read_db $::env(CLOCK_PATHS_ODB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_PATHS_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_PATHS_SPEF)] && $::env(CLOCK_PATHS_SPEF) ne ""} {
  read_spef $::env(CLOCK_PATHS_SPEF)
} elseif {[info exists ::env(CLOCK_PATHS_RCX_RULES)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(CLOCK_PATHS_RCX_RULES)
  write_spef $::env(CLOCK_PATHS_REPORT).spef
  read_spef $::env(CLOCK_PATHS_REPORT).spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# Clock tree cells from the clock port down to a clock pin, as output pin names.
proc tree_chain {inst_name} {
  set block [ord::get_db_block]
  set chain {}
  set net [[[$block findInst $inst_name] findITerm CLK] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set chain [linsert $chain 0 "[$inst getName]/[[$driver getMTerm] getName]"]
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set input $iterm
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $chain
}

proc arrival {pin kind} {
  get_property [get_pins $pin] $kind
}

# The edge at a tree pin that carries the clock's rising edge: the tree builder also uses inverter
# pairs, and behind an odd number of them the rising clock edge is a falling one. The rise arrival
# at such a pin belongs to the clock's falling edge, half a period later, which gave the shared
# point of three paths of l4-c19 an arrival after the launch.
proc clock_edge {chain count} {
  set inverted 0
  foreach pin [lrange $chain 0 [expr {$count - 1}]] {
    set inst [[ord::get_db_block] findInst [file dirname $pin]]
    if {[regexp {^(CK)?INV} [[$inst getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
  }
  expr {$inverted ? "fall" : "rise"}
}

# WORST PATHS
# For each path, the clock pins from the port down to launch and capture, the last pin that they
# share, and the late launch and early capture arrivals, with derates; the nominal arrivals come
# from a second pass with the derates taken off.
set pattern $::env(CLOCK_PATHS_ENDPOINTS)
set count $::env(CLOCK_PATHS_COUNT)
set paths [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack]
set records {}
foreach path $paths {
  set end_pin [get_full_name [get_property $path endpoint]]
  if {![string match $pattern $end_pin]} {
    continue
  }
  set start_pin [get_full_name [get_property $path startpoint]]
  set launch_inst [file dirname $start_pin]
  set capture_inst [file dirname $end_pin]
  if {[$block findInst $launch_inst] eq "NULL" || [[$block findInst $launch_inst] findITerm CLK] eq "NULL"} {
    continue
  }
  set launch_chain [tree_chain $launch_inst]
  set capture_chain [tree_chain $capture_inst]
  set shared 0
  while {$shared < [llength $launch_chain] && $shared < [llength $capture_chain]
         && [lindex $launch_chain $shared] eq [lindex $capture_chain $shared]} {
    incr shared
  }
  set common_pin [lindex $launch_chain [expr {$shared - 1}]]
  set edge [clock_edge $launch_chain $shared]
  lappend records [dict create end $end_pin start $start_pin slack [get_property $path slack] \
    launch $launch_inst/CLK capture $capture_inst/CLK common $common_pin edge $edge \
    launch_chain $launch_chain capture_chain $capture_chain shared $shared \
    common_late [arrival $common_pin arrival_max_$edge] common_early [arrival $common_pin arrival_min_$edge] \
    launch_late [arrival $launch_inst/CLK arrival_max_rise] capture_early [arrival $capture_inst/CLK arrival_min_rise]]
  if {[llength $records] >= $count} {
    break
  }
}

# INSERTION RANGE
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  set inst [[ord::get_db_block] findInst [file dirname [get_full_name $pin]]]
  if {$inst eq "NULL" || ![string match *DFF* [[$inst getMaster] getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk"} {
    continue
  }
  lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
set insertion [format "clk insertion at register clock pins, late, with derates: %.1f to %.1f ps over %d pins" \
  [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals]]

# RESET PINS
# Each reset pin against its own bound, which ignores clock latency while its input delay counts
# from the mean arrival of the registers.
set resets {}
foreach port {rst_n cfg_rst_n} {
  set path [lindex [find_timing_paths -from [get_ports $port] -path_delay max] 0]
  lappend resets [format "%s to %s: slack %.2f ps" $port [get_full_name [get_property $path endpoint]] \
    [get_property $path slack]]
}

set_timing_derate -early 1.0
set_timing_derate -late 1.0
set report [open $::env(CLOCK_PATHS_REPORT) w]
puts $report "Nominal clock arrivals in ps; unshared is from the last shared pin, and derate is what the"
puts $report "early and late derates add on the unshared parts."
puts $report [format "%-62s %7s %7s %7s %7s %7s %7s %7s" endpoint slack common launch capture skew derate levels]
foreach record $records {
  dict with record {
    set common_nominal [arrival $common arrival_max_$edge]
    set launch_nominal [expr {[arrival $launch arrival_max_rise] - $common_nominal}]
    set capture_nominal [expr {[arrival $capture arrival_min_rise] - [arrival $common arrival_min_$edge]}]
    set derate [expr {($launch_late - $common_late - $launch_nominal) + ($capture_nominal - ($capture_early - $common_early))}]
    puts $report [format "%-62s %7.2f %7.1f %7.1f %7.1f %7.1f %7.1f %3d/%-3d" $end $slack $common_nominal \
      $launch_nominal $capture_nominal [expr {$capture_nominal - $launch_nominal}] $derate $shared \
      [expr {max([llength $launch_chain], [llength $capture_chain])}]]
    puts $report "  launch  $launch: [join [lrange $launch_chain $shared end] { }]"
    puts $report "  capture $capture: [join [lrange $capture_chain $shared end] { }]"
  }
}
puts $report $insertion
puts $report [join $resets "\n"]
close $report
