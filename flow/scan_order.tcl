# SCAN ORDER BY CLOCK BRANCH
# The chains were stitched by location before the tree existed, so neighbours often sit under
# different clock gates, whose paths part high in the tree. The derates on the unshared part then
# cost such a shift path up to 30 ps of hold. The scan flops of each domain are joined again in the
# order of a walk of the built tree, branches in location order, in chains of the same lengths.
set block [ord::get_db_block]
set die [$block getDieArea]
set scan_band [ord::microns_to_dbu 5.4]
set scan_row_span [expr {2 * [$die dx]}]

proc scan_is_buffer {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Position along a snake of horizontal bands, as the stitching after placement used.
proc scan_snake {x y band span} {
  set row [expr {int($y / $band)}]
  expr {$row * 2 * $span + ($row % 2 ? $span - $x : $x)}
}

# Scan flops below a clock net in tree order, with the sum of their positions. The gate above
# each flop goes into the array named by gates.
proc scan_branch {net gate band span gates_name} {
  upvar 1 $gates_name gates
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "CLK"} {
      lassign [$inst getLocation] x y
      set gates([$inst getName]) $gate
      lappend items [list [scan_snake $x $y $band $span] [list $inst] $x $y]
      continue
    }
    if {[string match ICG* $master] && $pin eq "CLK"} {
      set output [[$inst findITerm GCLK] getNet]
      set below_gate [$inst getName]
    } elseif {[scan_is_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
      set below_gate $gate
    } else {
      continue
    }
    if {$output eq "NULL"} {
      continue
    }
    lassign [scan_branch $output $below_gate $band $span gates] flops sum_x sum_y
    set count [llength $flops]
    if {$count == 0} {
      continue
    }
    set mean_x [expr {$sum_x / $count}]
    set mean_y [expr {$sum_y / $count}]
    lappend items [list [scan_snake $mean_x $mean_y $band $span] $flops $sum_x $sum_y]
  }
  set flops {}
  set sum_x 0
  set sum_y 0
  foreach item [lsort -integer -index 0 $items] {
    lassign $item key branch_flops x y
    lappend flops {*}$branch_flops
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list $flops $sum_x $sum_y
}

# The scan input that a net reaches through buffers and inverters, or the scan output port.
proc scan_next {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
      return [list flop $inst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [scan_is_buffer $inst]} {
      set found [scan_next [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Manhattan length of a chain, in um, and the hops that change gate.
proc scan_chain_figures {flops gates_name} {
  upvar 1 $gates_name gates
  set length 0
  set crossings 0
  set previous ""
  foreach inst $flops {
    if {$previous ne ""} {
      lassign [$previous getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$gates([$previous getName]) ne $gates([$inst getName])} {
        incr crossings
      }
    }
    set previous $inst
  }
  list [ord::dbu_to_microns $length] $crossings
}

# PRESENT CHAINS
# Each chain keeps its head net, the net at the first scan input, and its tail pin, the buffer
# input or port that leads from the last flop to the scan output.
set chains {}
set index 0
foreach {root count} $::env(SCAN_CHAINS) {
  for {set chain 0} {$chain < $count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    set found [scan_next $net]
    while {[lindex $found 0] eq "flop"} {
      set inst [lindex $found 1]
      if {![llength $flops]} {
        set head_net [[$inst findITerm SI] getNet]
      }
      lappend flops $inst
      set found [scan_next [[$inst findITerm QN] getNet]]
    }
    if {[lindex $found 0] ne "port" || [[lindex $found 1] getName] ne "scan_out\[$index\]" || ![llength $flops]} {
      utl::error FLW 950 "scan chain $index does not run from scan_in\[$index\] to scan_out\[$index\]"
    }
    # The tail is the input at the port's end of the buffers and inverters that serve the scan
    # output alone. Nearer the flop they may also drive functional loads, and moving such an input
    # to another flop changed the function (sign-off equivalence, 344 registers).
    set tail [$block findBTerm "scan_out\[$index\]"]
    set net [$tail getNet]
    while {1} {
      set driver [scan_driver $net]
      if {$driver eq "" || ![scan_is_buffer $driver]} {
        break
      }
      set tail [$driver findITerm A]
      set input [$tail getNet]
      set others [llength [$input getBTerms]]
      foreach iterm [$input getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $driver} {
          incr others
        }
      }
      if {$others} {
        break
      }
      set net $input
    }
    lappend chains [list $index $root $head_net $tail $flops]
    incr index
  }
}

# TREE ORDER
array set gates {}
set ordered {}
foreach {root count} $::env(SCAN_CHAINS) {
  set net [[$block findBTerm $root] getNet]
  dict set ordered $root [lindex [scan_branch $net $root $scan_band $scan_row_span gates] 0]
}
foreach entry $chains {
  lassign $entry index root head_net tail flops
  foreach inst $flops {
    if {![info exists gates([$inst getName])]} {
      utl::error FLW 952 "scan flop [$inst getName] of chain $index is not below the $root tree"
    }
  }
  dict lappend chained $root {*}$flops
}
foreach {root count} $::env(SCAN_CHAINS) {
  if {[llength [dict get $ordered $root]] != [llength [dict get $chained $root]]} {
    utl::error FLW 953 "the $root tree reaches [llength [dict get $ordered $root]] scan flops, the chains hold [llength [dict get $chained $root]]"
  }
}

# RESTITCHING
# Scan inputs are taken off first, then every chain is joined again in tree order, with the same
# length, head net and tail pin as before. Buffers that fed only a scan input are removed.
set old_nets {}
foreach entry $chains {
  foreach inst [lindex $entry 4] {
    set scan_input [$inst findITerm SI]
    lappend old_nets [[$scan_input getNet] getName]
    $scan_input disconnect
  }
  set tail [lindex $entry 3]
  $tail disconnect
}

set report [open $::env(REPORTS_DIR)/4_scan_order.rpt w]
puts $report [format "%-6s %-8s %6s %11s %11s %16s %17s" chain clock flops placed_um ordered_um placed_gate_hops ordered_gate_hops]
set taken {}
foreach entry $chains {
  lassign $entry index root head_net tail old_flops
  set first [expr {[dict exists $taken $root] ? [dict get $taken $root] : 0}]
  set flops [lrange [dict get $ordered $root] $first [expr {$first + [llength $old_flops] - 1}]]
  dict set taken $root [expr {$first + [llength $old_flops]}]
  set previous $head_net
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $tail connect $previous
  lassign [scan_chain_figures $old_flops gates] placed_length placed_crossings
  lassign [scan_chain_figures $flops gates] ordered_length ordered_crossings
  puts $report [format "%-6d %-8s %6d %11.1f %11.1f %16d %17d" $index $root [llength $flops] \
    $placed_length $ordered_length $placed_crossings $ordered_crossings]
}
close $report

set removed 0
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [scan_driver $net]
    if {$loads || $driver eq "" || ![scan_is_buffer $driver]} {
      break
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
}
utl::info FLW 954 "scan chains ordered by clock branch, $removed scan buffers removed, see $::env(REPORTS_DIR)/4_scan_order.rpt"
