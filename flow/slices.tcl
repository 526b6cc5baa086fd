# BIT SLICES
# The registers of the lanes, the phase-to-I/Q converters, the cover and amplitude multipliers and
# the DFT datapath belong in bit-ordered slices: bit b of word slot j in the row at the height of
# the bank pin wd_in[32j+b]. This step finds them by name and writes the slice row of each one to
# the reports folder. The cells themselves are still left to global placement.
set block [ord::get_db_block]
set slice_patterns {*u_phase_iq* *u_cover_amp* *u_dft* *u_lane*}

# BANK WRITE PINS
set bank ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set bank $inst
    break
  }
}
if {$bank eq ""} {
  utl::error FLW 920 "no symbol bank macro found"
}
set bank_y [ord::dbu_to_microns [[$bank getBBox] yMin]]
set write_pins {}
for {set bit 0} {$bit < 128} {incr bit} {
  set box [[lindex [[[$bank getMaster] findMTerm "wd_in\[$bit\]"] getMPins] 0] getBBox]
  lappend write_pins [expr {$bank_y + [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
}

# SLICED REGISTERS
# A register's bit is the last index in its name, and its word slot the index of its lane.
set rows {}
set counts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDFH|DFFHQN)} $master]} {
    continue
  }
  set name [$inst getName]
  set group ""
  foreach pattern $slice_patterns {
    if {$group eq "" && [string match $pattern $name]} {
      set group [string trim $pattern *]
    }
  }
  if {$group eq ""} {
    continue
  }
  dict incr counts $group
  set slot 0
  regexp {lane\\?\[?(\d+)} $name -> slot
  if {![regexp {\\?\[(\d+)\\?\][^\[]*$} $name -> bit]} {
    continue
  }
  set index [expr {(32 * $slot + $bit % 32) % 128}]
  lappend rows [format "%-12s %-60s %3d %8.3f" $group $name $index [lindex $write_pins $index]]
}

set report [open $::env(REPORTS_DIR)/slices.rpt w]
dict for {group count} $counts {
  puts $report [format "%-12s %6d registers" $group $count]
}
puts $report [format "\n%-12s %-60s %3s %8s" group register pin slice_y]
puts $report [join $rows "\n"]
close $report
utl::info FLW 921 "slice rows of [llength $rows] registers written to $::env(REPORTS_DIR)/slices.rpt"
