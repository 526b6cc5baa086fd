# CONSTRAINTS WITHOUT THE CLOCK DRIVERS
# The model must not count the driving cell of a clock port into its arcs, because at the top the
# macro's clock pins are driven by the top's own tree. The driving cell is kept on the data inputs
# and dropped from the clock ports as the functional constraints are read.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend ports $port
    }
  }
  if {[llength $ports]} {
    uplevel 1 [list views_set_driving_cell {*}[lrange $args 0 end-1] $ports]
  }
}

# DESIGN
foreach liberty $::env(VIEWS_LIBS) {
  read_liberty $liberty
}
read_db $::env(VIEWS_ODB)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

# TIMING MODEL
write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name $::env(VIEWS_TOP) $::env(VIEWS_LIB)

# AREA AND LEAKAGE
set block [ord::get_db_block]
set die [$block getDieArea]
set area [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]
with_output_to_variable power {report_power -digits 6}
if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)\s+\S+} $power -> leakage]} {
  error "no total leakage in the power report"
}
set figures [open $::env(VIEWS_FIGURES) w]
puts $figures "area_um2 [format %.3f $area]"
puts $figures "leakage_w $leakage"
close $figures
