# LAYOUT FOLDER AND PATCH
set eco_dir $::env(ECO_LAYOUT_DIR)
source $::env(ECO_PATCH_TCL)

# NAME LOOKUP
# The patch reader escapes the brackets of hierarchical names, as the database keeps them. A name
# that is not found so is tried once more without the escapes.
proc eco_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {"\\\[" "\[" "\\\]" "\]"} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 960 "ECO: no instance $name in the database"
  }
  return $inst
}

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {"\\\[" "\[" "\\\]" "\]"} $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 961 "ECO: no net $name in the database"
  }
  return $net
}

# Middle of the placed cells among those named. Names that are gone or not placed yet are passed
# by, and an empty result means that none was left.
proc eco_center {names} {
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {"\\\[" "\[" "\\\]" "\]"} $name]]
    }
    if {$inst eq "NULL" || [$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {!$count} {
    return ""
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

proc eco_is_filler {inst} {
  expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
}

# CHANGED NETS
# Each step lists the nets whose pins it connected, disconnected or moved, one name a line. Nets
# that a step destroyed are left out.
proc eco_write_nets {file names} {
  set block [ord::get_db_block]
  set stream [open $file w]
  foreach name [lsort -unique $names] {
    if {[$block findNet $name] ne "NULL"} {
      puts $stream $name
    }
  }
  close $stream
}

proc eco_read_nets {files} {
  set names {}
  foreach file $files {
    set stream [open $file]
    foreach line [split [read $stream] \n] {
      if {$line ne ""} {
        lappend names $line
      }
    }
    close $stream
  }
  lsort -unique $names
}

# START CELLS
# Name, location, orientation, status and master of every cell of the release 1.1 layout but the
# fillers, written by the patch step before its first edit.
proc eco_read_start_cells {} {
  global eco_dir eco_start
  array unset eco_start
  set stream [open $eco_dir/start_cells.tsv]
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    set eco_start([lindex $fields 0]) [lrange $fields 1 end]
  }
  close $stream
}

# STEP REPORT
# Cells added by master, cells removed, and start cells moved or resized are counted against the
# start cells at every step. Further figures of the step follow as name and value pairs.
proc eco_report {step figures} {
  global eco_dir eco_start
  eco_read_start_cells
  set block [ord::get_db_block]
  array set added {}
  set moved {}
  set resized {}
  foreach inst [$block getInsts] {
    if {[eco_is_filler $inst]} {
      continue
    }
    set name [$inst getName]
    if {![info exists eco_start($name)]} {
      incr added([[$inst getMaster] getName])
      continue
    }
    lassign $eco_start($name) x y orient status master
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
      lappend moved $name
    }
    if {[[$inst getMaster] getName] ne $master} {
      lappend resized $name
    }
  }
  set removed {}
  foreach name [array names eco_start] {
    if {[$block findInst $name] eq "NULL"} {
      lappend removed $name
    }
  }

  set total 0
  set by_master {}
  foreach master [lsort [array names added]] {
    incr total $added($master)
    lappend by_master "$master $added($master)"
  }
  set stream [open $eco_dir/$step.rpt w]
  puts $stream [format "%-26s %s" "cells added" $total]
  foreach entry $by_master {
    puts $stream [format "  %-30s %6d" {*}$entry]
  }
  puts $stream [format "%-26s %s" "cells removed" [llength $removed]]
  foreach name [lsort $removed] {
    puts $stream "  $name"
  }
  puts $stream [format "%-26s %s" "start cells moved" [llength $moved]]
  foreach name [lrange [lsort $moved] 0 19] {
    puts $stream "  $name"
  }
  puts $stream [format "%-26s %s" "start cells resized" [llength $resized]]
  foreach name [lrange [lsort $resized] 0 19] {
    puts $stream "  $name"
  }
  foreach {name value} $figures {
    puts $stream [format "%-26s %s" $name $value]
  }
  close $stream
  set stream [open $eco_dir/$step.rpt]
  puts [read $stream]
  close $stream
  if {[llength $moved] || [llength $resized]} {
    utl::error FLW 962 "ECO $step: [llength $moved] start cells moved and [llength $resized] resized, see $eco_dir/$step.rpt"
  }
}
