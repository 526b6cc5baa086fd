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
  lassign [eco_new_slacks] setup hold
  lappend figures "repaired setup ps" $setup "repaired hold ps" $hold
}

foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The nets of every new cell count as changed, since their cells moved.
set changed {}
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
lassign [eco_worst_displacement] worst worst_name
eco_report 3_place [list "nets changed" [llength [lsort -unique $changed]] "worst displacement um" "$worst ($worst_name)" \
  "timing repair" [expr {$repaired ? "run" : "not needed"}] {*}$figures]
write_db $eco_dir/3_place.odb
