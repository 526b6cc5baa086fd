set block [ord::get_db_block]
set die [$block getDieArea]
set die_ux [ord::dbu_to_microns [$die xMax]]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]

# MACRO EXTENTS
set bank_lx $core_ux
set bank_y {}
set north_ux $core_lx
set north_ly $core_uy
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set lx [ord::dbu_to_microns [$box xMin]]
  set ly [ord::dbu_to_microns [$box yMin]]
  set ux [ord::dbu_to_microns [$box xMax]]
  set uy [ord::dbu_to_microns [$box yMax]]
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set bank_lx [expr {min($bank_lx, $lx)}]
    set bank_y $ly
    set bank_master [$inst getMaster]
  } else {
    set north_ux [expr {max($north_ux, $ux)}]
    set north_ly [expr {min($north_ly, $ly)}]
  }
}

# Centre height of a bank pin above the bank's lower edge; mirroring about the y axis keeps it.
proc pin_height {master name} {
  set mterm [$master findMTerm $name]
  set box [[lindex [$mterm getMPins] 0] getBBox]
  expr {[ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]}
}

# IFFT DATA
# Each data bit leaves at the height of the bank rd_out pin that carries it, so the read path
# runs straight east through the channels.
for {set bit 0} {$bit < 128} {incr bit} {
  set y [expr {$bank_y + [pin_height $bank_master "rd_out\[$bit\]"]}]
  place_pin -pin_name "ifft_data\[$bit\]" -layer $::env(IO_PLACER_H) -location [list $die_ux $y] -force_to_die_boundary
}

# The handshake and tags sit between the read and write pins of the banks.
set gap_ly [expr {$bank_y + [pin_height $bank_master "rd_out\[127\]"] + 0.5}]
set gap_uy [expr {$bank_y + [pin_height $bank_master "wd_in\[0\]"] - 0.5}]
set ifft_control [concat ifft_valid ifft_ready ifft_last [lmap bit {0 1} {format "ifft_port\[%d\]" $bit}] \
  [lmap bit {0 1 2 3} {format "ifft_symbol\[%d\]" $bit}]]
set_io_pin_constraint -pin_names $ifft_control -region right:$gap_ly-$gap_uy

# WEST EDGE
# Scheduler and encoder, spread evenly over the west edge below the DFT lane strip and clear of the
# lanes' bit slices, whose wiring runs east. Left to the pin placer they packed into the strip's
# 18 um, and their 197 wires crossed the strip's crowded rows on the way east.
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  lsort -dictionary $names
}

# Heights of the sliced registers that placement fixed before the pins.
proc fixed_span {pattern} {
  set ly ""
  set uy ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isFixed] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      set ly [expr {$ly eq "" ? [$box yMin] : min($ly, [$box yMin])}]
      set uy [expr {$uy eq "" ? [$box yMax] : max($uy, [$box yMax])}]
    }
  }
  if {$ly eq ""} {
    utl::error FLW 926 "no fixed register matches $pattern"
  }
  list [ord::dbu_to_microns $ly] [ord::dbu_to_microns $uy]
}
set strip_ly [lindex [fixed_span "u_dft_engine.g_lane*"] 0]
lassign [fixed_span "u_re_mapper.g_lane*"] lane_ly lane_uy
set west_ranges [list [list [expr {$core_ly + 2}] [expr {$lane_ly - 2}]] [list [expr {$lane_uy + 2}] [expr {$strip_ly - 2}]]]

set scheduler [concat desc_valid desc_ready [ports_matching "desc_data*"]]
set encoder [concat uci_valid uci_ready [ports_matching "uci_data*"] sym_strobe]
set west_pins [concat $encoder $scheduler]
set west_length 0
foreach range $west_ranges {
  set west_length [expr {$west_length + [lindex $range 1] - [lindex $range 0]}]
}
set west_pitch [expr {$west_length / [llength $west_pins]}]
set pins_left $west_pins
foreach range $west_ranges {
  lassign $range ly uy
  for {set y $ly} {$y <= $uy + 0.001 && [llength $pins_left] > 0} {set y [expr {$y + $west_pitch}]} {
    place_pin -pin_name [lindex $pins_left 0] -layer $::env(IO_PLACER_H) -location [list [ord::dbu_to_microns [$die xMin]] $y] \
      -force_to_die_boundary
    set pins_left [lrange $pins_left 1 end]
  }
}
if {[llength $pins_left] > 0} {
  utl::error FLW 927 "[llength $pins_left] west pins left without a place"
}

# NORTH EDGE
# Configuration port, clocks and resets, east of the north-band macros.
set north_lx [expr {$north_ux + 2}]
set north_ux [expr {$core_ux - 2}]
set configuration [concat [ports_matching "cfg_*"] clk rst_n]
set_io_pin_constraint -pin_names $configuration -region top:$north_lx-$north_ux

# SOUTH EDGE
# Scan ports, west of the bank row.
set scan [concat scan_en [ports_matching "scan_in*"] [ports_matching "scan_out*"]]
set_io_pin_constraint -pin_names $scan -region bottom:[expr {$core_lx + 2}]-[expr {$bank_lx - 2}]

# RELEASED PINS
# A released block keeps the signal pins of its abstract, so that the wiring at the top stands. Each
# pin is placed at its rectangle there, over the places chosen above.
if {[info exists ::env(ULRS_HELD_PINS)] && $::env(ULRS_HELD_PINS) ne ""} {
  set abstract [open $::env(ULRS_HELD_PINS)]
  set pin ""
  set held 0
  while {[gets $abstract line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN {
        set pin [lindex $words 1]
        set layer ""
        set signal 0
      }
      USE {
        set signal [expr {[lindex $words 1] eq "SIGNAL"}]
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        if {$pin ne "" && $signal} {
          lassign [lrange $words 1 4] lx ly ux uy
          place_pin -pin_name $pin -layer $layer -location [list [expr {($lx + $ux) / 2.0}] [expr {($ly + $uy) / 2.0}]] \
            -pin_size [list [expr {$ux - $lx}] [expr {$uy - $ly}]]
          incr held
          set pin ""
        }
      }
    }
  }
  close $abstract
  set signals [llength [lsearch -all -inline -not -regexp [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
  if {$held != $signals} {
    utl::error FLW 928 "$held pins held from $::env(ULRS_HELD_PINS), the block has $signals signal pins"
  }
  utl::info FLW 929 "$held signal pins held at their places in $::env(ULRS_HELD_PINS)"
}
