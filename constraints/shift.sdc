source /opt/signoff/sdc.tcl

# CLOCKS
# The tester drives both clock ports at the shift rate.
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The tree is held to the sign-off limit on register clock pins, 60 ps, at every pin and corner.
set_max_transition -clock_path 60 [all_clocks]

# MODE
# Every scan flop takes its scan input, and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# BOUNDARY LOADS AND DRIVERS
set_load 5 [all_outputs]
set_load 10 [get_ports ifft_* -filter "direction == output"]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# COMPUTE CLOCK PORTS
# Chains 0 to 15 shift on clk and chain 16 on cfg_clk, so every port keeps the clock of its function.
set clk_outside [at_mean_arrival clk]
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set clk_inputs [get_ports [concat rst_n scan_en desc_valid desc_data[*] uci_valid uci_data[*] sym_strobe ifft_ready $clk_scan_in]]
set clk_outputs [get_ports [concat desc_ready uci_ready $clk_scan_out]]
set ifft_outputs [get_ports ifft_* -filter "direction == output"]
set_input_delay {*}$clk_outside -max 3000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 3000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs
set_output_delay {*}$clk_outside -max 3000 $ifft_outputs
set_output_delay {*}$clk_outside -min 0 $ifft_outputs

# CONFIGURATION CLOCK PORTS
set cfg_outside [at_mean_arrival cfg_clk]
set cfg_inputs [get_ports {cfg_rst_n cfg_req cfg_write cfg_addr[*] cfg_wdata[*] scan_in[16]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[16]}]
set_input_delay {*}$cfg_outside -max 3000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 3000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# CLOCK DOMAIN CROSSINGS
# The tester's two clocks are not aligned, and no chain mixes the domains, so the functional
# crossings stay asynchronous and keep a bound of one shift period.
# Request, address and data into the compute domain, bounded for skew.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# Hold does not apply across the synchronised handshake.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# Acknowledge and read data into the configuration domain, bounded for skew.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# Hold does not apply across the synchronised handshake.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# ASYNCHRONOUS RESETS
# Each reset enters its own two-stage synchroniser, which settles any metastability, so only the
# wire to the first stage is bounded.
# The compute reset pin, bounded to the first synchroniser stage.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rst_n]
# The compute reset pin is asynchronous, so hold does not apply.
set_false_path -hold -from [get_ports rst_n]
# The configuration reset pin, bounded to the first synchroniser stage.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports cfg_rst_n]
# The configuration reset pin is asynchronous, so hold does not apply.
set_false_path -hold -from [get_ports cfg_rst_n]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical-only, so their cells carry 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]
