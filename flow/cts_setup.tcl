set block [ord::get_db_block]

# CLOCK WIRES
# Clock nets are estimated on M5, where the tree's trunks are routed, instead of the platform's
# average clock layer.
set_wire_rc -clock -layer M5

# TREE SLEW
# The tree is built for a clock-path slew below the 60 ps limit of a clock pin, with room for the
# routed wires, at the slow corner (CTS_CLOCK_SLEW).
set_max_transition -clock_path $::env(CTS_CLOCK_SLEW) [all_clocks]

# ROOT GATES
# The six root gates go under the clock port, each with its enable register and the gate that
# drives its enable beside it, and stay fixed from here on. A root gate sees the clock before the
# tree's insertion delay, so the register-to-gate path must stay a few microns long.
proc site_row {block y} {
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set height [[$row getSite] getHeight]
    if {$y >= $row_y && $y < $row_y + $height} {
      return $row
    }
  }
  utl::error FLW 930 "no cell row at y = [ord::dbu_to_microns $y]"
}

# Fixed cells (taps, macros) and placement blockages of a row, as x spans.
proc fixed_spans {block row} {
  lassign [$row getOrigin] row_x row_y
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" || [$inst isFixed]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  set spans {}
  foreach box $boxes {
    if {[$box yMin] <= $row_y && [$box yMax] > $row_y} {
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  return $spans
}

# The site-aligned x nearest to x where width fits between the fixed cells of row.
proc free_x {block row x width} {
  lassign [$row getOrigin] row_x row_y
  set site_width [[$row getSite] getWidth]
  set spans [fixed_spans $block $row]
  set start [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
  for {set step 0} {$step < 2000} {incr step} {
    foreach candidate [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
      set clear 1
      foreach span $spans {
        lassign $span low high
        if {$candidate < $high && $candidate + $width > $low} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  utl::error FLW 936 "no room for [ord::dbu_to_microns $width] um in the row at y = [ord::dbu_to_microns $row_y]"
}

proc put_in_row {inst row x} {
  lassign [$row getOrigin] row_x row_y
  $inst setOrient [$row getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  return [expr {$x + [[$inst getMaster] getWidth]}]
}

set clock_port [$block findBTerm clk]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set core [$block getCoreArea]

# RESET SYNCHRONISERS
# The bound on rst_n is one period with clock latency ignored, while its input delay counts from
# the mean clock arrival of the registers, about 410 ps at four lanes, so some 30 ps remain for
# the port buffer, the wire and the setup of the first stage. Each reset pin therefore gets a fast
# buffer and its first synchroniser stage side by side in the top row under the pin, kept from the
# repairs.
set reset_ports {rst_n cfg_rst_n}
set reset_buffer_cell BUFx2_ASAP7_75t_SL
foreach port $reset_ports {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      utl::error FLW 937 "$port reaches [llength $loads] pins, expected its synchroniser alone"
    }
    set first [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$first getMaster] getName]]} {
      break
    }
    set output [[$first findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    odb::dbInst_destroy $first
    odb::dbNet_destroy $output
  }
  if {![regexp {^DFF} [[$first getMaster] getName]]} {
    utl::error FLW 938 "$port drives [$first getName], not a synchroniser flop"
  }
  set name [regsub -all {[][]} "port_buffer_$port" _]
  set buffer [insert_buffer -buffer_cell $reset_buffer_cell -net [get_nets [$net getName]] -buffer_name $name \
    -net_name ${name}_net]
  set buffer_inst [$block findInst [get_full_name $buffer]]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set width [expr {[[$buffer_inst getMaster] getWidth] + [[$first getMaster] getWidth]}]
  set row [site_row $block [expr {[$core yMax] - 1}]]
  set x [free_x $block $row [expr {$pin_x - $width / 2}] $width]
  set x [put_in_row $buffer_inst $row $x]
  put_in_row $first $row $x
  set_dont_touch $buffer
  set_dont_touch [get_nets [list [$net getName] [[[$buffer_inst findITerm Y] getNet] getName]]]
}

# Synthesis adds gates of its own, so the root gates are found by their wrapper's instance name.
set root_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [regexp {^gate_[a-z]+\.u_icg$} [$inst getName]]
      && [[[$inst findITerm CLK] getNet] getName] eq "clk"} {
    lappend root_gates $inst
  }
}
if {[llength $root_gates] != 6} {
  utl::error FLW 931 "expected 6 root clock gates on clk, found [llength $root_gates]"
}
set root_gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $root_gates]

# One gate a row, from the top row of the core down, centred on the clock port.
set row_y [expr {[$core yMax] - 1}]
set report [open $::env(REPORTS_DIR)/4_root_gates.rpt w]
foreach gate $root_gates {
  set gate_name [string map {.u_icg ""} [$gate getName]]
  set register [$block findInst "${gate_name}_enable\$_DFF_P_"]
  if {$register eq "NULL"} {
    utl::error FLW 932 "no enable register ${gate_name}_enable for [$gate getName]"
  }
  set enable_driver ""
  foreach iterm [[[$gate findITerm ENA] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set enable_driver [$iterm getInst]
    }
  }
  set group [list $register]
  if {$enable_driver ne "" && $enable_driver ne $register} {
    lappend group $enable_driver
  }
  lappend group $gate

  set width 0
  foreach inst $group {
    incr width [[$inst getMaster] getWidth]
  }
  set row [site_row $block $row_y]
  set x [free_x $block $row [expr {$port_x - $width / 2}] $width]
  foreach inst $group {
    set x [put_in_row $inst $row $x]
  }
  lassign [$gate getLocation] gate_x gate_y
  puts $report [format "%-16s %9.3f %9.3f  %s" $gate_name [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $gate_y] \
    [join [lmap inst $group {$inst getName}] " "]]
  set row_y [expr {$gate_y - 1}]
}
close $report
detailed_placement

# PORT BUFFERS
# Placement repair can leave a port on an inverter or a gate. Each such signal port gets a buffer
# at its pin again, kept by dont_touch, so that every port that switches meets a buffer first.
# The reset pins keep the buffers placed above.
# An input whose first cell stands farther than 4 um from its pin gets one too: a timing model
# sees the wire to that cell as a load at the pin, and up to 18 fF there made its hold 7.8 ps
# better than the layout's.
set clock_ports {clk cfg_clk}
set port_buffer_cell BUFx4f_ASAP7_75t_R
set port_wire_limit [ord::microns_to_dbu 4.0]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set net [$bterm getNet]
  if {$port in $clock_ports || $port in $reset_ports || $net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads [$iterm getInst]
    }
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set cells $loads
  } else {
    set cells [expr {$driver eq "" ? {} : [list $driver]}]
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set unbuffered 0
  foreach inst $cells {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set unbuffered 1
    }
    lassign [$inst getLocation] cell_x cell_y
    set distance [expr {abs($cell_x - ([$box xMin] + [$box xMax]) / 2) + abs($cell_y - ([$box yMin] + [$box yMax]) / 2)}]
    if {[$bterm getIoType] eq "INPUT" && $distance > $port_wire_limit} {
      set unbuffered 1
    }
  }
  if {!$unbuffered} {
    continue
  }
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  set name [regsub -all {[][]} "port_buffer_$port" _]
  set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] -location $location \
    -buffer_name $name -net_name ${name}_net]
  set_dont_touch $buffer
  incr port_buffers
}
utl::info FLW 935 "$port_buffers ports got a buffer"
detailed_placement

# DFT LANE TRUNKS
# The builder splits the tree behind gate_dft by area, and the split runs through the lanes, so the
# launch and capture flops of one butterfly parted five levels below the gate, with 13 ps of skew
# from unequal branches and 18 ps of derate on 355 ps of unshared tree. Each lane's flops and clock
# gates therefore hang on a buffer of their own at their centre, kept from the builder, which then
# builds a subtree under each, so that paths inside a lane share their clock down to it. The RE
# lanes were tried the same way: each lane spans 115 um of the west column, and their paths to the
# sources and the banks lost 46 ps (run l4-c7 of the four-lane closure record).
proc lane_trunks {block gate_name prefix trunk_name cell report} {
  set gate [$block findInst $gate_name]
  set lane_loads [dict create]
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set names [list [$inst getName]]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set names {}
      foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend names [[$load getInst] getName]
        }
      }
    }
    set lanes [lsort -unique [lmap name [lmap name $names {string map {\\ {}} $name}] {
      expr {[string first "$prefix\[" $name] == 0 && [regexp {^[^\[]*\[([0-9]+)\]\.} $name -> lane] ? $lane : "none"}
    }]]
    if {[llength $lanes] == 1 && $lanes ne "none"} {
      dict lappend lane_loads $lanes $iterm
    }
  }
  set lanes [lsort -integer [dict keys $lane_loads]]
  if {[llength $lanes] < 2 || [lindex $lanes end] != [llength $lanes] - 1} {
    utl::error FLW 939 "found lanes {$lanes} of $prefix behind $gate_name, expected 0 to LANES - 1"
  }
  foreach lane $lanes {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach iterm [dict get $lane_loads $lane] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      set box [$inst getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $pins]
    set location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -location $location \
      -buffer_name ${trunk_name}_${lane}_ -net_name ${trunk_name}_${lane}_net_]
    set_dont_touch $buffer
    puts $report [format "%-10s lane %d  %-28s %4d clock pins  at %8.3f %8.3f" $gate_name $lane \
      [get_full_name $buffer] $count {*}$location]
  }
}

set report [open $::env(REPORTS_DIR)/4_lane_trunks.rpt w]
lane_trunks $block gate_dft.u_icg u_dft_engine.g_lane dft_lane_clock BUFx16f_ASAP7_75t_R $report
close $report
detailed_placement

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the
# registers around them. Their clock pins are taken off here and joined to the register tree
# after it is built (flow/cts_repair.tcl).
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 933 "SRAM [$inst getName] has no clock net"
  }
  lappend ::sram_clocks [list [$inst getName] [$net getName]]
  $clock_pin disconnect
}
utl::info FLW 934 "[llength $::sram_clocks] SRAM clock pins taken off the tree"
