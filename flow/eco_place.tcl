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
# The patch hangs every new flop on the clock net of one register of its clock. Shared out over the
# existing leaves instead, two new flops 34 um from a leaf that drove one clock gate doubled its
# load and its slew reached 65 ps against 60, and flops on leaves high in the tree were clocked at
# 199 ps against 345 to 420 for the release 1.1 registers (runs e4 to e7 of the ECO record). The
# new flops get leaf buffers of their own instead. Each branch's new flops are split by place into
# groups of at most ten, the size of the release 1.1 flop leaves, and each group gets a copy of the
# nearest release 1.1 flop leaf buffer of the same branch, on that buffer's parent net and placed at
# the group's middle. With the same parent, master and load its flops are clocked as the sibling's
# are. A group spans 20 um at most, twice a release 1.1 leaf, so that a far flop gets a leaf of its
# own. A parent net takes one new leaf at most, so that its own slew changes little. A group of one
# or two flops joins instead the nearest release 1.1 register leaf, one flop a leaf, because a leaf
# buffer placed at a lone far flop on a parent driven by a BUFx2 took that parent to 68 ps.
set leaf_size 10
set leaf_span 20
set leaf_least 3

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

# Buffers below a branch root whose nets clock registers and nothing else.
proc eco_flop_leaves {root} {
  set leaves {}
  set todo [list $root]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    set flops 0
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[eco_is_clock_buffer $inst]} {
        lappend todo [[$inst findITerm Y] getNet]
        incr others
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
        incr flops
      } else {
        incr others
      }
    }
    set driver [eco_net_driver $net]
    if {$flops && !$others && $driver ne "" && [eco_is_clock_buffer $driver]} {
      lappend leaves $driver
    }
  }
  return $leaves
}

# Splits cells into groups of at most size cells and span microns on a side, halving along the
# longer side each time.
proc eco_split {insts size span} {
  set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
  set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set limit [ord::microns_to_dbu $span]
  if {[llength $insts] <= $size && $span_x <= $limit && $span_y <= $limit} {
    return [list $insts]
  }
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set sorted [lsort -command [list eco_compare_axis $axis] $insts]
  set groups [expr {max(2, ([llength $insts] + $size - 1) / $size)}]
  set half [expr {(($groups + 1) / 2) * $size}]
  if {$half >= [llength $insts]} {
    set half [expr {[llength $insts] / 2}]
  }
  concat [eco_split [lrange $sorted 0 [expr {$half - 1}]] $size $span] [eco_split [lrange $sorted $half end] $size $span]
}

proc eco_compare_axis {axis a b} {
  expr {[lindex [$a getLocation] $axis] - [lindex [$b getLocation] $axis]}
}

array set branch_flops {}
foreach inst $new_cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || [string match DFF* $master]} {
    set root [eco_branch_root [[$inst findITerm CLK] getNet]]
    lappend branch_flops([$root getName]) $inst
  }
}

set clock_nets_changed {}
set clock_leaves {}
set joined_flops {}
array set parent_taken {}
array set leaf_joined {}
set leaf_index 0
foreach root_name [lsort [array names branch_flops]] {
  set leaves [eco_flop_leaves [$block findNet $root_name]]
  if {![llength $leaves]} {
    utl::error FLW 976 "ECO place: no register leaf below $root_name"
  }
  foreach group [eco_split $branch_flops($root_name) $leaf_size $leaf_span] {
    if {[llength $group] < $leaf_least} {
      foreach inst $group {
        lassign [$inst getLocation] x y
        set best ""
        foreach leaf $leaves {
          if {[info exists leaf_joined([$leaf getName])]} {
            continue
          }
          lassign [$leaf getLocation] leaf_x leaf_y
          set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
          }
        }
        if {$best eq ""} {
          utl::error FLW 979 "ECO place: every register leaf below $root_name has taken a new flop"
        }
        set leaf_joined([$best getName]) 1
        set clock_pin [$inst findITerm CLK]
        set net [[$best findITerm Y] getNet]
        lappend clock_nets_changed [[$clock_pin getNet] getName] [$net getName]
        $clock_pin disconnect
        $clock_pin connect $net
        lappend joined_flops "[$inst getName] on [$best getName] at [format %.1f [ord::dbu_to_microns $best_distance]] um"
      }
      continue
    }
    lassign [eco_center [lmap inst $group {$inst getName}]] x y
    set best ""
    foreach leaf $leaves {
      set parent [[$leaf findITerm A] getNet]
      if {[info exists parent_taken([$parent getName])]} {
        continue
      }
      lassign [[eco_net_driver $parent] getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 977 "ECO place: every parent net below $root_name has a new leaf"
    }
    set parent [[$best findITerm A] getNet]
    set parent_taken([$parent getName]) 1
    set name eco_clkbuf_leaf_$leaf_index
    set net [odb::dbNet_create $block eco_clknet_leaf_$leaf_index]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [$best getMaster] $name]
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[[eco_net_driver $parent] getLocation]
    $buffer setPlacementStatus PLACED
    foreach inst $group {
      set clock_pin [$inst findITerm CLK]
      lappend clock_nets_changed [[$clock_pin getNet] getName]
      $clock_pin disconnect
      $clock_pin connect $net
    }
    lappend clock_nets_changed [$parent getName] [$net getName]
    lappend clock_leaves [list $name [[$best getMaster] getName] [$parent getName] [$best getName] [llength $group]]
    lappend new_cells $buffer
    incr leaf_index
  }
}
detailed_placement
check_placement -verbose

# SCAN ENABLE LEAVES
# The scan step gives every new flop the scan enable net of one register, and the first sign-off
# found the 84 new flops on one net of the scan enable tree with a slew of 423 ps against 320.
# Each new flop takes instead the scan enable net of the nearest release 1.1 scan flop, at most
# two new flops a net.
set enable_share 2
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

# CLOCK ARRIVALS
# Each new leaf against the sibling that it copies, at the slow corner with placement estimates.
proc eco_sink_arrivals {net} {
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/CLK"]
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival]} {
        lappend arrivals $arrival
      }
    }
  }
  if {![llength $arrivals]} {
    utl::error FLW 978 "ECO place: no clock arrival on [$net getName]"
  }
  list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}
estimate_parasitics -placement
set stream [open $eco_dir/clock_leaves.tsv w]
puts $stream "leaf\tmaster\tparent\tsibling\tflops\tarrival_min_ps\tarrival_max_ps\tsibling_min_ps\tsibling_max_ps"
set new_arrivals {}
foreach entry $clock_leaves {
  lassign $entry name master parent sibling flops
  set buffer [$block findInst $name]
  lassign [eco_sink_arrivals [[$buffer findITerm Y] getNet]] low high
  lassign [eco_sink_arrivals [[[$block findInst $sibling] findITerm Y] getNet]] sibling_low sibling_high
  lappend new_arrivals $low $high
  puts $stream [join [list $name [[$buffer getMaster] getName] $parent $sibling $flops \
    [format %.1f $low] [format %.1f $high] [format %.1f $sibling_low] [format %.1f $sibling_high]] \t]
}
close $stream
lappend figures "new flops clocked at ps" [format "%.1f to %.1f" [tcl::mathfunc::min {*}$new_arrivals] [tcl::mathfunc::max {*}$new_arrivals]]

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
  "new clock leaves" [llength $clock_leaves] "flops on release 1.1 leaves" [join $joined_flops {; }] \
  "flops moved to a nearer scan enable net" $enable_moves \
  "timing repair" [expr {$repaired ? "run" : "not needed"}] {*}$figures]
write_db $eco_dir/3_place.odb
