# SCAN CHAINS
# After the first global placement the scan flops of each clock domain are ordered along a snake of
# horizontal bands and cut into equal chains, so that no chain mixes the domains and the scan wires
# stay short. SDFH has only QN, so every chain inverts at each flop.
set block [ord::get_db_block]
set band_height 5.4

# The clock port that reaches a clock pin through buffers, inverters and clock gates.
proc clock_root {net} {
  global clock_roots
  if {[info exists clock_roots($net)]} {
    return $clock_roots($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[regexp {^ICG} $master]} {
        set root [clock_root [[$driver findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set root [clock_root [[$driver findITerm A] getNet]]
      }
    }
  }
  set clock_roots($net) $root
  return $root
}

# SCAN FLOPS BY DOMAIN
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    utl::error FLW 911 "no clock port found behind [$inst getName]"
  }
  lassign [$inst getLocation] x y
  set band [expr {int($y / [ord::microns_to_dbu $band_height])}]
  set key [expr {$band % 2 ? -$x : $x}]
  dict lappend flops $root [list $band $key [$inst getName] $inst]
}

# Drives a scan output port from the last flop of its chain.
proc join_scan_output {port_name net} {
  set port_net [[[ord::get_db_block] findBTerm $port_name] getNet]
  # The RTL ties the scan outputs low until stitching, usually through a port buffer.
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[regexp {^TIE} [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      [[ord::get_db_block] findBTerm $port_name] connect $net
      odb::dbNet_destroy $port_net
      return
    }
    set input [$driver findITerm A]
    set tie_net [$input getNet]
    $input connect $net
    foreach tie_pin [$tie_net getITerms] {
      set tie [$tie_pin getInst]
      if {[regexp {^TIE} [[$tie getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$tie_net getITerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
    return
  }
  utl::error FLW 912 "no driver found on $port_name"
}

# STITCHING
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-8s %-10s %-12s %8s" chain clock scan_in flops]
set first_chain 0
foreach {root count} $::env(SCAN_CHAINS) {
  if {![dict exists $flops $root]} {
    utl::error FLW 913 "no scan flops on clock $root"
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops $root]]]
  set total [llength $ordered]
  for {set chain 0} {$chain < $count} {incr chain} {
    set index [expr {$first_chain + $chain}]
    set from [expr {$chain * $total / $count}]
    set to [expr {($chain + 1) * $total / $count - 1}]
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach entry [lrange $ordered $from $to] {
      set inst [lindex $entry 3]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_net_[$inst getName]"]
        [$inst findITerm QN] connect $previous
      }
    }
    join_scan_output "scan_out\[$index\]" $previous
    puts $report [format "%-8d %-10s %-12s %8d" $index $root "scan_in\[$index\]" [expr {$to - $from + 1}]]
  }
  incr first_chain $count
}
close $report
utl::info FLW 914 "scan chains stitched, see $::env(REPORTS_DIR)/scan_chains.rpt"
