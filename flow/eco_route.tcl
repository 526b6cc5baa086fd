source [file join [file dirname [info script]] eco_common.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $eco_dir/3_place.odb
set ::clock_tree_built 1
read_sdc $::env(ULRS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set block [ord::get_db_block]
set drc_report $eco_dir/4_route_drc.rpt

# CHANGED NETS
# The wires of every net whose pins the earlier steps changed are destroyed inside the incremental
# session, so that the global router routes them anew and the detailed router starts from their
# guides. The other nets keep their wires.
set changed [eco_read_nets [list $eco_dir/1_patch.nets $eco_dir/2_scan.nets $eco_dir/3_place.nets]]
array set wire_length {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set wire_length([$net getName]) [$wire getLength]
  }
}
global_route -start_incremental
set rerouted {}
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
global_route -end_incremental -congestion_report_file $eco_dir/4_route_congestion.rpt

# DETAILED ROUTE
# The antenna repair and the route after it run again while violations stay, three rounds at most.
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
set antenna_rounds 0
while {[check_antennas -report_file $eco_dir/4_route_antennas.rpt] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  incr antenna_rounds
}
set antenna_nets [check_antennas -report_file $eco_dir/4_route_antennas.rpt]

# ROUTER VIOLATIONS
# The router's report holds one block of lines for each violation, each opening with its type.
set stream [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  utl::error FLW 980 "ECO route: unrouted nets are left"
}

# ROUTED TIMING
# Each corner reads the same extraction, as in the release 1.1 repair stage.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $eco_dir/4_route.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set setup [worst_slack -max]
set hold [worst_slack -min]

# The router may also move the wires of neighbours to make room.
foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  if {[info exists wire_length($name)] && $wire ne "NULL" && [$wire getLength] != $wire_length($name)} {
    lappend rerouted $name
  }
}
set rerouted [lsort -unique $rerouted]

eco_write_nets $eco_dir/4_route.nets $rerouted
eco_report 4_route [list "nets rerouted" [llength $rerouted] "antenna rounds" $antenna_rounds \
  "antenna nets left" $antenna_nets "router violations" $violations \
  "setup ps" [format %.2f $setup] "hold ps" [format %.2f $hold]]
orfs_write_db $eco_dir/4_route.odb
orfs_write_sdc $eco_dir/4_route.sdc
