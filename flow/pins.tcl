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
# Scheduler and encoder, below the DFT buffers.
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  lsort -dictionary $names
}
set west_ly [expr {$core_ly + 2}]
set west_uy [expr {$north_ly - 2}]
set scheduler [concat desc_valid desc_ready [ports_matching "desc_data*"]]
set encoder [concat uci_valid uci_ready [ports_matching "uci_data*"] sym_strobe]
set_io_pin_constraint -pin_names [concat $scheduler $encoder] -region left:$west_ly-$west_uy
set_io_pin_constraint -pin_names $scheduler -group -order
set_io_pin_constraint -pin_names $encoder -group -order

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
