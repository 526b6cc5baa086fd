# CHANNEL STRAP VIAS
# Both DFT buffers put their 256 read pins on every M4 track over the same 12 um, and every operand
# register loads from both buffers through a buffer select, so the read wires of both cross the
# operand rows below the write rows on M2, M4 and M6, and overlap in the channel's middle. Each M5
# strap pair drops a via stack onto every rail, and each stack takes an M4 track and M2 and M3 pads.
# Beside the strap pair in the channel's middle, global routing left one gcell column over capacity
# in every layout of the four-lane block. The CHANNEL_STRAP_PAIRS pairs nearest the middle therefore
# drop no vias in the rows from the buffers' lower edge to the wd_in pins; there the rails join the
# grid at the pairs 5.4 um either side.
set block [ord::get_db_block]
set dft_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend dft_buffers [list [[$inst getBBox] xMin] $inst]
  }
}
if {[llength $dft_buffers] != 2} {
  utl::error FLW 970 "expected two DFT buffers, found [llength $dft_buffers]"
}
lassign [lmap entry [lsort -integer -index 0 $dft_buffers] {lindex $entry 1}] dft_west dft_east
set channel_lx [[$dft_west getBBox] xMax]
set channel_ux [[$dft_east getBBox] xMin]
set channel_mid [expr {($channel_lx + $channel_ux) / 2}]
set rows_ly [[$dft_west getBBox] yMin]
set rows_uy -1
foreach iterm [$dft_west getITerms] {
  if {[[$iterm getMTerm] getName] eq "wd_in\[0\]"} {
    set rows_uy [[$iterm getBBox] yMin]
  }
}
if {$rows_uy < 0} {
  utl::error FLW 971 "no wd_in\[0\] pin on [$dft_west getName]"
}
# The M5 strap pairs inside the channel, nearest its middle first.
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box xMin] > $channel_lx && [$box xMax] < $channel_ux} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set pairs {}
set straps [lsort -integer -index 0 [lsort -unique $straps]]
for {set i 0} {$i + 1 < [llength $straps]} {incr i 2} {
  lassign [lindex $straps $i] lx
  lassign [lindex $straps [expr {$i + 1}]] - ux
  lappend pairs [list [expr {abs(($lx + $ux) / 2 - $channel_mid)}] $lx $ux]
}
set columns [lmap pair [lrange [lsort -integer -index 0 $pairs] 0 [expr {$::env(CHANNEL_STRAP_PAIRS) - 1}]] {lrange $pair 1 2}]
if {[llength $columns] != $::env(CHANNEL_STRAP_PAIRS)} {
  utl::error FLW 972 "[llength $pairs] M5 strap pairs in the DFT channel, fewer than $::env(CHANNEL_STRAP_PAIRS)"
}

set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set layer [expr {[$box isVia] ? "" : [[$box getTechLayer] getName]}]
      if {!([$box isVia] || $layer eq "M3")} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$y < $rows_ly || $y > $rows_uy} {
        continue
      }
      # Only the stack's own shapes, not the rails' M1 to M2 via rows that span the channel.
      if {[$box xMax] - [$box xMin] > [ord::microns_to_dbu 0.5]} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      foreach column $columns {
        lassign $column lx ux
        if {$x >= $lx - 20 && $x <= $ux + 20} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
utl::info FLW 973 "removed $removed strap vias and pads of [llength $columns] M5 strap pairs ([join [lmap c $columns {format %.2f [ord::dbu_to_microns [lindex $c 0]]}] {, }] um) in the DFT channel rows [format %.2f [ord::dbu_to_microns $rows_ly]] to [format %.2f [ord::dbu_to_microns $rows_uy]] um"
