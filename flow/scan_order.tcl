# SCAN ORDER BY CLOCK BRANCH
# The chains were stitched by location before the tree existed, so neighbours often sit under
# different clock gates, whose paths part high in the tree. The derates on the unshared part then
# cost such a shift path up to 30 ps of hold. The scan flops of each domain are joined again branch
# by branch of the built tree, in chains of the same lengths. Within a branch they follow a short
# path by location, because branches taken in the order of a snake over the whole die made the
# chains far longer than those stitched by location.
set block [ord::get_db_block]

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

# Clock tree below a net. The tree array gets the leaf nets of each gate, the scan flops of each
# leaf net with their positions, and the gates below each gate. The gate above each flop goes into
# the gates array.
proc scan_tree {net gate tree_name gates_name} {
  upvar 1 $tree_name tree $gates_name gates
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "CLK"} {
      set leaf [$net getName]
      if {![info exists tree(flops,$leaf)]} {
        lappend tree(leaves,$gate) $leaf
      }
      lappend tree(flops,$leaf) [list $inst {*}[$inst getLocation]]
      set gates([$inst getName]) $gate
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
    if {$below_gate ne $gate} {
      lappend tree(below,$gate) $below_gate
    }
    scan_tree $output $below_gate tree gates
  }
}

# Leaf nets of a gate, with the centres of their flops, and those of the gates below it if asked.
proc scan_leaves {gate whole_branch tree_name} {
  upvar 1 $tree_name tree
  set leaves {}
  if {[info exists tree(leaves,$gate)]} {
    foreach leaf $tree(leaves,$gate) {
      lappend leaves [list $leaf {*}$tree(centre,$leaf)]
    }
  }
  if {$whole_branch && [info exists tree(below,$gate)]} {
    foreach below $tree(below,$gate) {
      lappend leaves {*}[scan_leaves $below 1 tree]
    }
  }
  return $leaves
}

# Index of the item nearest a point, and its distance, in a list of name, x and y.
proc scan_nearest {items x y} {
  set best 0
  set best_distance -1
  set index 0
  foreach item $items {
    lassign $item name item_x item_y
    set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  list $best $best_distance
}

# Items of name, x and y in a short path from a point, and towards another if one is given. The
# nearest item goes first, then any stretch of the path is reversed where that shortens it (2-opt).
proc scan_path {items x y {end ""}} {
  set path [list [list "" $x $y]]
  while {[llength $items]} {
    set index [lindex [scan_nearest $items $x $y] 0]
    set item [lindex $items $index]
    lappend path $item
    lassign $item name x y
    set items [lreplace $items $index $index]
  }
  if {$end ne ""} {
    lappend path [list "" {*}$end]
  }
  set last [expr {[llength $path] - 1}]
  set free_end [expr {$end eq ""}]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 1} {$i < $last} {incr i} {
      lassign [lindex $path [expr {$i - 1}]] name ax ay
      lassign [lindex $path $i] name bx by
      set ab [expr {abs($bx - $ax) + abs($by - $ay)}]
      for {set j [expr {$i + 1}]} {$j < $last + $free_end} {incr j} {
        lassign [lindex $path $j] name cx cy
        set gain [expr {$ab - abs($cx - $ax) - abs($cy - $ay)}]
        if {$j < $last} {
          lassign [lindex $path [expr {$j + 1}]] name dx dy
          set gain [expr {$gain + abs($dx - $cx) + abs($dy - $cy) - abs($dx - $bx) - abs($dy - $by)}]
        }
        if {$gain > 0} {
          set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
          lassign [lindex $path $i] name bx by
          set ab [expr {abs($bx - $ax) + abs($by - $ay)}]
          set improved 1
        }
      }
    }
  }
  lrange $path 1 [expr {$last - 1 + $free_end}]
}

# Scan flops below a gate in a short path from a point, with the position of the last. The leaves
# right below the gate are one run, and the branch of each gate below it is another. The run with
# the leaf centre nearest the last flop goes next. The leaves of a run follow a short path over
# their centres, and the flops of each leaf one from the last flop towards the next leaf.
proc scan_order {gate x y tree_name} {
  upvar 1 $tree_name tree
  set runs {}
  if {[info exists tree(leaves,$gate)]} {
    lappend runs [list $gate [scan_leaves $gate 0 tree]]
  }
  if {[info exists tree(below,$gate)]} {
    foreach below $tree(below,$gate) {
      set leaves [scan_leaves $below 1 tree]
      if {[llength $leaves]} {
        lappend runs [list $below $leaves]
      }
    }
  }
  set flops {}
  while {[llength $runs]} {
    set best 0
    set best_distance -1
    set index 0
    foreach run $runs {
      set distance [lindex [scan_nearest [lindex $run 1] $x $y] 1]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $runs $best] run_gate leaves
    set runs [lreplace $runs $best $best]
    if {$run_gate ne $gate} {
      lassign [scan_order $run_gate $x $y tree] run_flops x y
      lappend flops {*}$run_flops
      continue
    }
    set leaves [scan_path $leaves $x $y]
    set count [llength $leaves]
    for {set index 0} {$index < $count} {incr index} {
      set end [lrange [lindex $leaves [expr {$index + 1}]] 1 2]
      foreach flop [scan_path $tree(flops,[lindex $leaves $index 0]) $x $y $end] {
        lassign $flop inst x y
        lappend flops $inst
      }
    }
  }
  list $flops $x $y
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

# BRANCH ORDER
# Each domain's path starts at the cell that drives the head net of its first chain.
array set gates {}
array set tree {}
set ordered {}
foreach {root count} $::env(SCAN_CHAINS) {
  scan_tree [[$block findBTerm $root] getNet] $root tree gates
}
foreach name [array names tree flops,*] {
  set sum_x 0
  set sum_y 0
  foreach flop $tree($name) {
    incr sum_x [lindex $flop 1]
    incr sum_y [lindex $flop 2]
  }
  set count [llength $tree($name)]
  set tree(centre,[string range $name 6 end]) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
foreach entry $chains {
  lassign $entry index root head_net
  if {[dict exists $ordered $root]} {
    continue
  }
  set driver [scan_driver $head_net]
  if {$driver ne ""} {
    lassign [$driver getLocation] x y
  } else {
    set box [[lindex [$head_net getBTerms] 0] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  dict set ordered $root [lindex [scan_order $root $x $y tree] 0]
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
# Scan inputs are taken off first, then every chain is joined again in branch order, with the same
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
set totals {0 0 0 0 0}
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
  set figures [list [llength $flops] $placed_length $ordered_length $placed_crossings $ordered_crossings]
  puts $report [format "%-6d %-8s %6d %11.1f %11.1f %16d %17d" $index $root {*}$figures]
  set totals [lmap total $totals figure $figures {expr {$total + $figure}}]
}
puts $report [format "%-6s %-8s %6d %11.1f %11.1f %16d %17d" total "" {*}$totals]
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
utl::info FLW 954 [format "scan chains ordered by clock branch, %.1f um long (%.1f um before), %d scan buffers removed, see %s" \
  [lindex $totals 2] [lindex $totals 1] $removed $::env(REPORTS_DIR)/4_scan_order.rpt]
