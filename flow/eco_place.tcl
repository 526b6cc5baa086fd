source [file join [file dirname [info script]] eco_common.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $eco_dir/2_scan.odb
set ::clock_tree_built 1
read_sdc $::env(ULRS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# START CELLS LOCKED
eco_read_start_cells
set locked {}
set new_cells {}
foreach inst [$block getInsts] {
  if {![info exists eco_start([$inst getName])]} {
    lappend new_cells $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

proc eco_is_placed {inst} {
  expr {[$inst getPlacementStatus] ni {NONE UNPLACED}}
}

# Middle of the placed cells that share a signal net with a cell.
proc eco_neighbours_center {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [eco_is_placed $neighbour]} {
        lassign [$neighbour getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {!$count} {
    return ""
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# TARGETS
# A new cell goes to the middle of the cells that the patch names for it, or else of the placed
# cells it connects to. Cells without either, such as tie cells, wait until their neighbours
# are placed.
array set target {}
set waiting {}
foreach inst $new_cells {
  set property [odb::dbStringProperty_find $inst eco_near]
  set center [expr {$property eq "NULL" ? "" : [eco_center [$property getValue]]}]
  if {$center ne ""} {
    set target($inst) $center
  } else {
    lappend waiting $inst
  }
  if {[info exists target($inst)]} {
    $inst setLocation {*}$target($inst)
    $inst setPlacementStatus PLACED
  }
}
while {[llength $waiting]} {
  set still {}
  foreach inst $waiting {
    set center [eco_neighbours_center $inst]
    if {$center eq ""} {
      lappend still $inst
      continue
    }
    set target($inst) $center
    $inst setLocation {*}$center
    $inst setPlacementStatus PLACED
  }
  if {[llength $still] == [llength $waiting]} {
    utl::error FLW 975 "ECO place: no placed neighbour for [join [lmap inst $still {$inst getName}] {, }]"
  }
  set waiting $still
}

detailed_placement
check_placement -verbose

# CLOCK LEAVES
# The patch hangs every new flop on the clock net of one register of its clock. With the 70 flops
# of the first patch on one leaf, that leaf's slew rose to 204 ps and its registers were clocked
# 130 ps late. Each new flop takes instead the nearest leaf of the same branch, the tree of
# buffers below the clock port or a clock gate, at most two new flops a leaf, and no leaf with more
# sinks than nine tenths of its branch's leaves. Two leaves that also clock a clock gate still
# reach 65 ps of slew against the limit of 60. One new flop a leaf, or one on a leaf that feeds a
# clock gate, moved the flops far from their unit's registers and missed setup or the slew limit
# by more (runs e4 to e6 of the ECO record).
set clock_leaf_share 2
set enable_share 2

proc eco_is_clock_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc eco_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc eco_branch_root {net} {
  while {1} {
    set driver [eco_net_driver $net]
    if {$driver eq "" || ![eco_is_clock_buffer $driver]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc eco_branch_leaves {root} {
  set leaves {}
  set todo [list $root]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[eco_is_clock_buffer $inst]} {
        lappend todo [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
    set driver [eco_net_driver $net]
    if {$sinks && $driver ne "" && [eco_is_clock_buffer $driver]} {
      lappend leaves [list $net $sinks]
    }
  }
  return $leaves
}

proc eco_light_leaves {leaves} {
  set counts [lsort -integer [lmap leaf $leaves {lindex $leaf 1}]]
  set limit [lindex $counts [expr {(9 * [llength $counts]) / 10}]]
  lmap leaf $leaves {expr {[lindex $leaf 1] <= $limit ? [lindex $leaf 0] : [continue]}}
}

array set leaf_taken {}
set clock_moves 0
set clock_nets_changed {}
foreach inst $new_cells {
  if {![string match SDFH* [[$inst getMaster] getName]] && ![string match DFF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set old_leaf [$clock_pin getNet]
  lassign [$inst getLocation] x y
  set best ""
  set free {}
  foreach leaf [eco_light_leaves [eco_branch_leaves [eco_branch_root $old_leaf]]] {
    set name [$leaf getName]
    if {![info exists leaf_taken($name)] || $leaf_taken($name) < $clock_leaf_share} {
      lappend free $leaf
    }
  }
  foreach leaf $free {
    lassign [[eco_net_driver $leaf] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 976 "ECO place: no clock leaf left for [$inst getName] below [[eco_branch_root $old_leaf] getName]"
  }
  incr leaf_taken([$best getName])
  if {$best ne $old_leaf} {
    $clock_pin disconnect
    $clock_pin connect $best
    lappend clock_nets_changed [$old_leaf getName]
    incr clock_moves
  }
}

# SCAN ENABLE LEAVES
# The scan step gives every new flop the scan enable net of one register, and the first sign-off
# found the 84 new flops on one net of the scan enable tree with a slew of 423 ps against 320.
# Each new flop takes instead the scan enable net of the nearest release 1.1 scan flop, at most
# two new flops a net.
array set enable_taken {}
set enable_moves 0
set enable_nets_changed {}
set scan_enables {}
foreach inst [$block getInsts] {
  if {[info exists eco_start([$inst getName])] && [string match SDFH* [[$inst getMaster] getName]]} {
    set enable [[$inst findITerm SE] getNet]
    if {$enable ne "NULL"} {
      lappend scan_enables [list {*}[$inst getLocation] $enable]
    }
  }
}
foreach inst $new_cells {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set enable_pin [$inst findITerm SE]
  set old_enable [$enable_pin getNet]
  lassign [$inst getLocation] x y
  set best ""
  foreach entry $scan_enables {
    lassign $entry flop_x flop_y enable
    set name [$enable getName]
    if {[info exists enable_taken($name)] && $enable_taken($name) >= $enable_share} {
      continue
    }
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $enable
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 977 "ECO place: no scan enable net left for [$inst getName]"
  }
  incr enable_taken([$best getName])
  if {$best ne $old_enable} {
    $enable_pin disconnect
    $enable_pin connect $best
    lappend enable_nets_changed [$old_enable getName]
    incr enable_moves
  }
}

# DISPLACEMENT
proc eco_worst_displacement {} {
  global target
  set worst 0
  set worst_name ""
  foreach inst [array names target] {
    lassign $target($inst) x y
    lassign [$inst getLocation] now_x now_y
    set distance [expr {abs($now_x - $x) + abs($now_y - $y)}]
    if {$distance >= $worst} {
      set worst $distance
      set worst_name [$inst getName]
    }
  }
  list [ord::dbu_to_microns $worst] $worst_name
}
lassign [eco_worst_displacement] worst worst_name

# TIMING OF THE NEW LOGIC
# Setup at the slow corner and hold at the fast one, on the pins of the new cells, with every net
# estimated from the placement. Extraction is no choice here, because the changed nets still carry
# their old wires or none, which the extractor refuses as opens.
proc eco_new_slacks {} {
  global new_cells
  estimate_parasitics -placement
  set setup ""
  set hold ""
  foreach inst $new_cells {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && ($setup eq "" || $slack < $setup)} {
        set setup $slack
      }
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack] && ($hold eq "" || $slack < $hold)} {
        set hold $slack
      }
    }
  }
  list $setup $hold
}
lassign [eco_new_slacks] setup hold
set figures [list "new logic setup ps" $setup "new logic hold ps" $hold]

# REPAIR
# Only the new cells and the nets of their data pins may change. The release 1.1 cells and nets
# are held by dont_touch, which is taken off again before the database is written.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set repaired 0
if {($setup ne "" && $setup < $setup_margin) || ($hold ne "" && $hold < $hold_margin)} {
  set free_nets {}
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [[$iterm getMTerm] getName] ni {CLK SE}} {
        lappend free_nets [$net getName]
      }
    }
  }
  set_dont_touch [get_cells *]
  set_dont_touch [get_nets *]
  unset_dont_touch [get_cells [lmap inst $new_cells {$inst getName}]]
  unset_dont_touch [get_nets [lsort -unique $free_nets]]
  if {$setup ne "" && $setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
  }
  if {$hold ne "" && $hold < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
  }
  unset_dont_touch [get_cells *]
  unset_dont_touch [get_nets *]
  detailed_placement
  check_placement -verbose
  set repaired 1

  # The repair may remove new buffers and add cells of its own.
  set new_cells {}
  foreach inst [$block getInsts] {
    if {![info exists eco_start([$inst getName])]} {
      lappend new_cells $inst
    }
  }
  lassign [eco_new_slacks] setup hold
  lappend figures "repaired setup ps" $setup "repaired hold ps" $hold
}

foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The nets of every new cell count as changed, since their cells moved, and so do the clock
# leaves and scan enable nets that new flops left.
set changed [concat $clock_nets_changed $enable_nets_changed]
foreach inst [$block getInsts] {
  if {[info exists eco_start([$inst getName])]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend changed [$net getName]
    }
  }
}
global_connect
eco_write_nets $eco_dir/3_place.nets $changed
eco_report 3_place [list "nets changed" [llength [lsort -unique $changed]] "worst displacement um" "$worst ($worst_name)" \
  "flops moved to a nearer clock leaf" $clock_moves "flops moved to a nearer scan enable net" $enable_moves \
  "timing repair" [expr {$repaired ? "run" : "not needed"}] {*}$figures]
write_db $eco_dir/3_place.odb
