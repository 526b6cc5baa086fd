source [file join [file dirname [info script]] eco_common.tcl]
read_db $eco_dir/1_patch.odb
set block [ord::get_db_block]
set db [ord::get_db]

proc eco_is_buffer {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc eco_is_scan_input {iterm} {
  expr {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]}
}

# The next scan input, or the scan output port, that a net reaches through buffers and inverters.
proc eco_scan_next {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [eco_is_scan_input $iterm]} {
      return [list pin $iterm]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![eco_is_buffer $inst]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      set found [eco_scan_next $output]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# The pin that the new flop takes over from the scan path after a flop: the next scan input itself,
# since the buffers and inverters ahead of it may also drive functional loads, or at a chain's end
# the input of the buffers that serve the scan output port alone.
proc eco_scan_takeover {net} {
  set found [eco_scan_next $net]
  if {$found eq ""} {
    utl::error FLW 970 "ECO scan: no scan path found from [$net getName]"
  }
  lassign $found kind pin
  if {$kind eq "pin"} {
    return $pin
  }
  set net [$pin getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![eco_is_buffer $driver]} {
      return $pin
    }
    set input [[$driver findITerm A] getNet]
    if {[llength [$input getITerms]] != 2 || [llength [$input getBTerms]]} {
      return $pin
    }
    set pin [$driver findITerm A]
    set net $input
  }
}

# The scan output port at the end of a chain, and the flops from a net to it.
proc eco_chain_end {net} {
  set count 0
  while {1} {
    lassign [eco_scan_next $net] kind pin
    if {$kind eq "port"} {
      return [list [$pin getName] $count]
    }
    if {$kind ne "pin"} {
      utl::error FLW 973 "ECO scan: the chain ends at [$net getName] without a scan output port"
    }
    incr count
    set net [[[$pin getInst] findITerm QN] getNet]
  }
}

# SCAN FLOPS
# Each new flop becomes the scan flop of the same drive and Vt, on the scan enable net of the
# register whose clock it shares. A first synchroniser stage stays a plain flop, as in the flow.
set changed {}
set lines {}
set skipped {}
array set chain_flops {}
foreach entry $eco_registers {
  lassign $entry name master pins like near
  set inst [$block findInst $name]
  set skip 0
  foreach pattern $::env(SCAN_SKIP_REGISTERS) {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    lappend skipped $name
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    utl::error FLW 971 "ECO scan: $name is a [[$inst getMaster] getName], which has no scan twin"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  odb::dbStringProperty_create $inst eco_near $near
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  set like_inst [eco_inst $like]
  set enable [[$like_inst findITerm SE] getNet]
  [$inst findITerm SE] connect $enable
  lappend changed [$enable getName]

  # NEAREST FLOP
  # The flop of the same clock net nearest to the place that the new flop will take, which is the
  # middle of the cells that it connects to.
  set clock [dict get $nets CLK]
  set center [eco_center $near]
  if {$center eq ""} {
    set center [eco_center [list $like]]
  }
  lassign $center target_x target_y
  set nearest ""
  foreach iterm [$clock getITerms] {
    set flop [$iterm getInst]
    if {$flop eq $inst || [[$iterm getMTerm] getName] ne "CLK" || ![string match SDFH* [[$flop getMaster] getName]]} {
      continue
    }
    if {[odb::dbStringProperty_find $flop eco_near] ne "NULL"} {
      continue
    }
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $flop
      set best $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 972 "ECO scan: no scan flop on [$clock getName] for $name"
  }

  # STITCHING
  # The new flop goes into the scan path of the nearest flop, just ahead of the pin that it takes
  # over, and so inherits the buffers and inverters before that pin.
  set load [eco_scan_takeover [[$nearest findITerm QN] getNet]]
  set previous [$load getNet]
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "scan_net_$name"]
    [$inst findITerm QN] connect $output
  }
  $load disconnect
  $load connect $output
  [$inst findITerm SI] connect $previous
  lappend changed [$previous getName] [$output getName]
  lassign [eco_chain_end $output] port after
  incr chain_flops($port)
  lappend lines [format "  %-40s %-24s %-20s %6d %8.1f" $name [$nearest getName] $port $after [ord::dbu_to_microns $best]]
}

global_connect
eco_write_nets $eco_dir/2_scan.nets $changed
# Each SDFH inverts, so a chain that takes an odd number of new flops changes its polarity.
set flipped {}
foreach port [lsort -dictionary [array names chain_flops]] {
  if {$chain_flops($port) % 2} {
    lappend flipped $port
  }
}
set figures [list "nets changed" [llength [lsort -unique $changed]] "scan flops stitched" [llength $lines] \
  "plain flops kept" [llength $skipped] "chains changing polarity" [expr {[llength $flipped] ? [join $flipped] : "none"}]]
lappend figures "  flop, after, chain, flops behind, distance um" ""
foreach line $lines {
  lappend figures $line ""
}
eco_report 2_scan $figures
write_db $eco_dir/2_scan.odb
