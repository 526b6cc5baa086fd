# DESIGN
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_eco.odb
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# RESET PORT BUFFER
# Sign-off wants a buffer between every port and the logic behind it, and the ECO stage's reset
# step drives the synchroniser's first stage straight from rst_n. A port buffer goes back between
# them, beside the first stage, in the SLVT flavour that the port buffers take.
set block [ord::get_db_block]
set reset_net [[$block findBTerm rst_n] getNet]
set reset_loads [$reset_net getITerms]
if {[llength $reset_loads] != 1} {
  error "rst_n drives [llength $reset_loads] pins, expected the first synchroniser stage alone"
}
set first_stage [[lindex $reset_loads 0] getInst]
if {[$first_stage getName] ne {u_reset_sync.sync_stage1$_DFF_P_}} {
  error "rst_n drives [$first_stage getName], not the first synchroniser stage"
}
lassign [$first_stage getLocation] stage_x stage_y
remove_fillers
global_route -start_incremental
# The port nets and buffers are held by dont_touch from the clock tree stage on, so the hold is
# lifted for this one edit.
unset_dont_touch [get_nets rst_n]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins "[$first_stage getName]/D"] \
  -location [list [ord::dbu_to_microns $stage_x] [ord::dbu_to_microns $stage_y]] \
  -buffer_name port_buffer_rst_n -net_name port_buffer_rst_n_net
set_dont_touch [get_nets {rst_n port_buffer_rst_n_net}]
set_dont_touch [get_cells port_buffer_rst_n]
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_reset_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  error "the reset buffer left unrouted nets"
}

# TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_5_reset.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_5_reset.spef
}
read_sdc $::env(ULRS_SDC)
set_propagated_clock [all_clocks]
set report [open $::env(REPORTS_DIR)/5_5_reset.rpt w]
puts $report [format "setup %.2f hold %.2f" [worst_slack -max] [worst_slack -min]]
close $report
report_checks -from [get_ports rst_n] -corner slow -fields {slew cap} -digits 2

orfs_write_db $::env(RESULTS_DIR)/5_5_reset.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_5_reset.sdc
