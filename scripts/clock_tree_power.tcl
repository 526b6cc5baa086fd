# Splits the power of the window just annotated by the place of each cell in the clk tree.
# Sourced by idle_power.tcl after the activity is read.

proc tree_cell {master} {
  return [regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]
}

proc tree_module {name} {
  if {[regexp {^(gate_[a-z]+)\.u_icg$} $name -> gate]} {
    return $gate
  }
  if {[regexp {^(u_[a-z_0-9]+)\.} $name -> module]} {
    return $module
  }
  return top
}

proc add_power {class inst} {
  global tree_count tree_power
  set power [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_corner]]
  if {![info exists tree_count($class)]} {
    set tree_count($class) 0
    set tree_power($class) {0 0 0 0}
  }
  incr tree_count($class)
  set tree_power($class) [lmap sum $tree_power($class) part $power {expr {$sum + $part}}]
}

# The first cell below a gate that is not a buffer names the gate's owner.
proc first_sink {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![tree_cell [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set sink [first_sink [$output getNet]]
        if {$sink ne ""} {
          return $sink
        }
      }
    }
  }
  return ""
}

# WALK ABOVE THE GATES
# From the clk port through buffers and inverters to the first cell that is neither.
set tree_count(tree\ above\ gates) 0
set tree_power(tree\ above\ gates) {0 0 0 0}
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set frontier [list $clock_net]
set depth 0
set deepest 0
set seen_insts {}
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$inst getName]
      if {[tree_cell [$master getName]]} {
        add_power "tree above gates" $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
        continue
      }
      set deepest [expr {max($deepest, $depth)}]
      if {[$master isBlock]} {
        add_power "SRAM clock pins on it" $inst
      } elseif {[regexp {^gate_[a-z]+\.u_icg$} $name]} {
        add_power "root gates" $inst
      } elseif {[string match ICG* [$master getName]]} {
        set owner [tree_module [first_sink [[$inst findITerm GCLK] getNet]]]
        add_power "gates on it, $owner" $inst
      } else {
        add_power "registers on it, [tree_module $name]" $inst
      }
    }
  }
  set frontier $next
  incr depth
}

# REPORT
puts "TREE REPORT BEGIN"
puts "deepest sink below the port: $deepest cells"
puts [format "%-40s %6s %10s %10s %10s %10s" class cells internal switching leakage total]
foreach class [lsort [array names tree_count]] {
  lassign $tree_power($class) internal switching leakage total
  puts [format "%-40s %6d %10.4f %10.4f %10.4f %10.4f" $class $tree_count($class) \
    [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $total}]]
}
puts "TREE REPORT END"
