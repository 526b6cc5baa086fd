set block [ord::get_db_block]

# LANE SUBTREES
# The builder balances the whole tree to about 30 ps, and inside a DFT lane that left the launch
# and capture leaves of one butterfly up to 18 ps apart. The subtree under each lane's trunk
# buffer (flow/cts_setup.tcl) is built again to a skew bound of LANE_TREE_SKEW, by the layout
# tool's own commands in LANE_TREE_TCL.
set lane_clock_nets {}
foreach inst [$block getInsts] {
  if {[string match dft_lane_clock_* [$inst getName]]} {
    lappend lane_clock_nets [[[$inst findITerm Y] getNet] getName]
  }
}
source $::env(LANE_TREE_TCL)

# SRAM CLOCKS ON THE REGISTER TREE
# Each SRAM clock pin is driven by a short chain of buffers from a net of its own gated tree. The
# nets above the nearest leaf are tried in turn, and the one that brings the SRAM's arrival
# nearest the median arrival at the clock pins that the tree's leaves drive is kept, with the
# buffer size and chain length that do so best, among those that keep the slew at the SRAM under
# 45 ps. The chain gets a buffer every 30 um at least, because one buffer over 75 um left 75 ps of
# slew at the pin of a far bank. Up to two more buffers may lengthen it: with the shortest chain
# alone, a tap one level higher or lower moved the arrival by 30 to 40 ps, and the SRAMs spread
# from 313 to 412 ps on a tree whose registers spread by 43 ps.
set sram_chain_pitch [ord::microns_to_dbu 30.0]
set sram_slew_aim 45.0
set sram_clock_cells {BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set sram_tap_levels 6
set sram_extra_buffers 2
set sram_leaves 6
set sram_fallback_error 40.0

proc is_tree_cell {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Tree buffers below net that drive clock pins, and those clock pins.
proc tree_leaves {net leaves_name sinks_name} {
  upvar 1 $leaves_name leaves $sinks_name sinks
  set feeds_register 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[is_tree_cell $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          tree_leaves [$output getNet] leaves sinks
        }
      }
    } else {
      set feeds_register 1
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  set driver [driver_of $net]
  if {$feeds_register && $driver ne "" && [is_tree_cell $driver]} {
    lappend leaves $driver
  }
}

proc tap_location {net} {
  set driver [driver_of $net]
  if {$driver ne ""} {
    return [centre [$driver getBBox]]
  }
  centre [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
}

# Builds a chain from tap to the SRAM clock pin and returns its buffers. A chain of several buffers
# starts beside the tap's driver, so that the tap net and the tree below it keep their wires.
proc build_chain {tap clock_pin base master pitch extra} {
  set block [ord::get_db_block]
  lassign [tap_location $tap] tap_x tap_y
  lassign [centre [$clock_pin getBBox]] pin_x pin_y
  set count [expr {1 + $extra + int((abs($pin_x - $tap_x) + abs($pin_y - $tap_y)) / $pitch)}]
  set net $tap
  set buffers {}
  for {set index 1} {$index <= $count} {incr index} {
    # The cell and its output net take different names, since a netlist reader refuses a cell
    # and a wire of one name.
    set buffer [odb::dbInst_create $block $master "${base}_buffer_$index"]
    set output [odb::dbNet_create $block "${base}_net_$index"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set share [expr {$count == 1 ? 1.0 : double($index - 1) / ($count - 1)}]
    $buffer setLocation [expr {round($tap_x + ($pin_x - $tap_x) * $share)}] \
      [expr {round($tap_y + ($pin_y - $tap_y) * $share)}]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    set net $output
  }
  $clock_pin connect $net
  return $buffers
}

# Worst slew over the pins of a net.
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

proc remove_chain {buffers clock_pin} {
  $clock_pin disconnect
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

set report [open $::env(REPORTS_DIR)/4_sram_clocks.rpt w]
puts $report [format "%-30s %-28s %-20s %8s %8s %8s %7s %8s" sram tap_net cell target arrival slew buffers tap_slew]
foreach entry $::sram_clocks {
  lassign $entry sram_name net_name
  set sram [$block findInst $sram_name]
  set clock_pin [$sram findITerm clk]
  set pin_name "$sram_name/clk"
  lassign [centre [$clock_pin getBBox]] pin_x pin_y
  set tree_net [$block findNet $net_name]
  set leaves {}
  set sinks {}
  tree_leaves $tree_net leaves sinks
  if {![llength $leaves] || ![llength $sinks]} {
    utl::error FLW 940 "no leaf of the $net_name tree found for $sram_name"
  }

  estimate_parasitics -placement
  set arrivals [lsort -real [lmap sink $sinks {get_property [get_pins $sink] arrival_max_rise}]]
  set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]

  # Leaves by distance from the SRAM clock pin.
  set by_distance {}
  foreach leaf $leaves {
    lassign [centre [$leaf getBBox]] x y
    lappend by_distance [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $leaf]
  }
  set by_distance [lsort -real -index 0 $by_distance]

  # Candidate taps from a leaf's input up towards the gate. The clock port's own net is never a
  # tap, since the chains of three SRAMs on it once left 78 ps of slew at the root. Where every tap
  # above the nearest leaf loads its net past the slew aim or misses the target by more than
  # sram_fallback_error, the taps above the next nearest leaves are tried too.
  set best ""
  set base "sram_clock_[string map {. _} $sram_name]"
  set tried {}
  foreach entry [lrange $by_distance 0 [expr {$sram_leaves - 1}]] {
    set taps {}
    set net [input_net [lindex $entry 1]]
    while {[llength $taps] < $sram_tap_levels && $net ne ""} {
      if {[$net getName] ne "clk" && [lsearch -exact $tried $net] < 0} {
        lappend taps $net
        lappend tried $net
      }
      if {$net eq $tree_net} {
        break
      }
      set driver [driver_of $net]
      set net [expr {$driver ne "" && [is_tree_cell $driver] ? [input_net $driver] : ""}]
    }

    foreach tap $taps {
      foreach cell $sram_clock_cells {
        set master [[ord::get_db] findMaster $cell]
        for {set extra 0} {$extra <= $sram_extra_buffers} {incr extra} {
          set buffers [build_chain $tap $clock_pin $base $master $sram_chain_pitch $extra]
          estimate_parasitics -placement
          set arrival [get_property [get_pins $pin_name] arrival_max_rise]
          set slew [get_property [get_pins $pin_name] slew_max]
          set tap_slew [net_slew $tap]
          remove_chain $buffers $clock_pin
          # The chain also loads the tap net, whose other clock pins must keep their slew. Three SRAM
          # chains on one tap net once left 70 ps on its pins after routing.
          set error [expr {abs($arrival - $target) + ($slew > $sram_slew_aim ? 1000.0 : 0.0) \
            + ($tap_slew > $sram_slew_aim ? 1000.0 + 10.0 * ($tap_slew - $sram_slew_aim) : 0.0)}]
          if {$best eq "" || $error < [lindex $best 0]} {
            set best [list $error $tap $master $extra $arrival $slew [llength $buffers] $tap_slew]
          }
          # A longer chain only comes later.
          if {$arrival > $target} {
            break
          }
        }
      }
    }
    if {$best ne "" && [lindex $best 0] < $sram_fallback_error} {
      break
    }
  }
  if {$best eq ""} {
    utl::error FLW 941 "no clock tap found for $sram_name"
  }
  lassign $best error tap master extra arrival slew count tap_slew
  build_chain $tap $clock_pin $base $master $sram_chain_pitch $extra
  puts $report [format "%-30s %-28s %-20s %8.1f %8.1f %8.1f %7d %8.1f" $sram_name [$tap getName] [$master getName] \
    $target $arrival $slew $count $tap_slew]
}
close $report
global_connect
detailed_placement

source [file join [file dirname [info script]] scan_order.tcl]

# SCAN ENABLE TREE
# The functional constraints hold scan_en at 0, which hides its buffer tree from the repairs, while
# sign-off holds every pin of that tree to the library's slew limit (the first routed layout had
# 47 pins of it over). The tree is repaired here with the constant lifted, keeping a fifth of each
# limit in hand for the routed wires. Reading the constraints below sets the constant again.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# TIMING AFTER THE TREE
# Port delays count from the mean arrival of the registers once the tree stands, so the
# constraints are read again before the repair.
set ::clock_tree_built 1
read_sdc $::env(ULRS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement

# SECOND ROUND
# Once the tree stands, a few paths start far short (the enables of clock gates, a scan output
# behind its reordered chain), and the repair then prices speed low for every path and stops at a
# miss of 4% to 7% of the period. A second round from there closes it.
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/4_cts_timing.rpt w]
foreach command {
  {report_clock_skew}
  {report_worst_slack -max}
  {report_tns -max}
  {report_worst_slack -min}
  {report_tns -min}
  {report_checks -path_delay max -group_path_count 5 -sort_by_slack}
  {report_checks -path_delay min -group_path_count 5 -sort_by_slack}
} {
  with_output_to_variable text $command
  puts $report "# $command\n$text"
}
close $report
