source [file join [file dirname [info script]] eco_common.tcl]
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# START CELLS
remove_fillers
set stream [open $eco_dir/start_cells.tsv w]
foreach inst [$block getInsts] {
  puts $stream [join [list [$inst getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] \
    [[$inst getMaster] getName]] \t]
}
close $stream

# NEW NETS
set changed {}
foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 963 "ECO: the new net $name is already in the database"
  }
  odb::dbNet_create $block $name
  lappend changed $name
}

# Constants are tied by a tie cell of their own, placed later next to the pin's cell.
set tie_count 0
proc eco_pin_net {reference} {
  global block db tie_count changed
  lassign $reference kind target
  switch $kind {
    db {
      set net [eco_net $target]
    }
    new {
      set net [$block findNet $target]
    }
    const {
      set tie_setting [expr {$target ? "TIEHI_CELL_AND_PORT" : "TIELO_CELL_AND_PORT"}]
      lassign $::env($tie_setting) tie_master tie_pin
      set tie [odb::dbInst_create $block [$db findMaster $tie_master] "eco_tie_$tie_count"]
      set net [odb::dbNet_create $block "eco_tie_net_$tie_count"]
      [$tie findITerm $tie_pin] connect $net
      incr tie_count
    }
  }
  lappend changed [$net getName]
  return $net
}

proc eco_create {name master_name pins} {
  global block db
  if {[$block findInst $name] ne "NULL"} {
    utl::error FLW 964 "ECO: the new instance $name is already in the database"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 965 "ECO: no master $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach entry $pins {
    lassign $entry pin reference
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 966 "ECO: $master_name has no pin $pin ($name)"
    }
    $iterm connect [eco_pin_net $reference]
  }
  return $inst
}

# NEW CELLS
foreach entry $eco_cells {
  lassign $entry name master pins near
  set inst [eco_create $name $master $pins]
  odb::dbStringProperty_create $inst eco_near $near
}

# NEW FLOPS
# They take the clock net of the register named in the patch. The scan step swaps them for scan
# flops.
foreach entry $eco_registers {
  lassign $entry name master pins like near
  set inst [eco_create $name $master $pins]
  set clock [[[eco_inst $like] findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock
  lappend changed [$clock getName]
  odb::dbStringProperty_create $inst eco_near $near
  odb::dbStringProperty_create $inst eco_clock_like $like
}

# REWIRES
foreach entry $eco_rewires {
  lassign $entry name pin reference
  set iterm [[eco_inst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend changed [$old getName]
    $iterm disconnect
  }
  $iterm connect [eco_pin_net $reference]
}

# REMOVALS
# A removed cell may drive nothing any more. Cells are taken in rounds, so that a dead gate goes
# once the dead gates behind it are gone, whatever the order of the list. Their output nets go
# with them, and an input net that is left with a driver and no load is reported.
proc eco_drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return 0
    }
  }
  return 1
}

set pending [lmap name $eco_removed {eco_inst $name}]
set dangling {}
while {[llength $pending]} {
  set kept {}
  foreach inst $pending {
    if {![eco_drives_nothing $inst]} {
      lappend kept $inst
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      } else {
        lappend changed [$net getName]
      }
    }
  }
  if {[llength $kept] == [llength $pending]} {
    utl::error FLW 967 "ECO: [join [lmap inst $kept {$inst getName}] {, }] still drive loads"
  }
  set pending $kept
}

foreach name [lsort -unique $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {!$loads} {
    lappend dangling $name
  }
}

# DRIVERS
# Every net that the patch touched has exactly one driver, a cell output or an input port.
foreach name [lsort -unique $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set drivers 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    utl::error FLW 968 "ECO: net $name has $drivers drivers"
  }
}

global_connect
eco_write_nets $eco_dir/1_patch.nets $changed
set figures [list "nets changed" [llength [lsort -unique $changed]] "ties" $tie_count "nets left without load" [llength $dangling]]
foreach name $dangling {
  lappend figures "  net" $name
}
eco_report 1_patch $figures
write_db $eco_dir/1_patch.odb
