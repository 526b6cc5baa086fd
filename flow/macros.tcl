source $::env(FLOORPLAN_NUMBERS)

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set halo [dict get $::floorplan halo]

# Instances of one SRAM master, in name order, so that bank 0 lies west of bank 1 and so on.
proc macros_of {master count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 901 "expected $count instances of $master, found [llength $found]"
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Places a macro on the pin tracks; one that the snapping pushes over the core's top edge goes a track lower.
proc put_macro {inst x y orientation} {
  set pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M4] getPitch]]
  set core_uy [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMax]]
  while {1} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    if {[ord::dbu_to_microns [[$inst getBBox] yMax]] <= $core_uy} {
      break
    }
    $inst setPlacementStatus PLACED
    set y [expr {$y - $pitch}]
  }
  lassign [$inst getLocation] x_dbu y_dbu
  puts [format "%-40s %-16s %9.3f %9.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x_dbu] [ord::dbu_to_microns $y_dbu] $orientation]
}

# BANK ROW
# Four back-to-back pairs along the south edge, flush with the east end. The R0 macro of a pair has
# its pins west and the MY macro its pins east, so each inner channel serves two macros.
set banks [macros_of fakeram_256x128 8]
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set edge_channel [dict get $::floorplan bank_edge_channel]
set inner_channel [dict get $::floorplan bank_inner_channel]
set east_channel [dict get $::floorplan bank_east_channel]
set row_width [expr {8 * $bank_width + 4 * $halo + $edge_channel + 3 * $inner_channel + $east_channel}]
set bank_row_lx [expr {$core_ux - $row_width}]
if {$bank_row_lx < $core_lx} {
  utl::error FLW 902 "bank row of $row_width um is wider than the core"
}

set x [expr {$bank_row_lx + $edge_channel}]
foreach {west east} $banks {
  put_macro $west $x $core_ly R0
  set x [expr {$x + $bank_width + $halo}]
  put_macro $east $x $core_ly MY
  set x [expr {$x + $bank_width + $inner_channel}]
}

# DFT BUFFERS
# Top left corner, facing each other across the channel that holds their pin registers.
lassign [macros_of fakeram7_64x256 2] dft_west dft_east
lassign [macro_size $dft_west] dft_width dft_height
set dft_y [expr {$core_uy - $dft_height}]
put_macro $dft_west $core_lx $dft_y MY
set dft_east_x [expr {$core_lx + $dft_width + [dict get $::floorplan dft_channel]}]
put_macro $dft_east $dft_east_x $dft_y R0

# MAP AND BASE-SEQUENCE RAMS
# Along the north edge east of the DFT buffers: the two map RAMs back to back, then the
# base-sequence RAM facing the east map RAM's pins.
set small_channel [dict get $::floorplan small_channel]
lassign [macros_of fakeram_256x64 2] map_west map_east
lassign [macro_size $map_west] map_width map_height
set map_y [expr {$core_uy - $map_height}]
set x [expr {$dft_east_x + $dft_width + $small_channel}]
put_macro $map_west $x $map_y R0
set x [expr {$x + $map_width + $halo}]
put_macro $map_east $x $map_y MY

set base_sequence [macros_of fakeram7_128x64 1]
lassign [macro_size $base_sequence] base_width base_height
set x [expr {$x + $map_width + $small_channel}]
put_macro $base_sequence $x [expr {$core_uy - $base_height}] R0

# CLEARANCE
# The north band must clear the bank row by two halos.
if {$core_uy - $dft_height < $core_ly + $bank_height + 2 * $halo} {
  utl::error FLW 903 "the north band overlaps the bank row"
}
