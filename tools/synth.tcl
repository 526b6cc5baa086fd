set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)

# LIBRARIES
# The first library sets the units, so the standard cells come first and the SRAMs last.
foreach liberty $::env(SYNTH_LIBS) {
  read_liberty $liberty
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# SLVT cells count as larger by this share, to keep their number under the specification's limit.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# REGISTERS
# Registers keep their names and polarity, and equal or constant ones stay, so that the
# equivalence and sign-off checks pair every RTL register with a flop.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# SOURCES
set sources {}
set include_dirs {}
set list_file [open $::env(SYNTH_FILE_LIST)]
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} {
    continue
  }
  if {[regexp {^\+incdir\+(.+)$} $line -> dir]} {
    lappend include_dirs {*}[split [string trimright $dir +] +]
  } else {
    lappend sources $line
  }
}
close $list_file

# A unit synthesized alone may have no LANES parameter.
set rtl_options [list -top $top]
if {$::env(SYNTH_LANES) ne ""} {
  lappend rtl_options -parameter LANES=$::env(SYNTH_LANES)
}
foreach dir $include_dirs {
  lappend rtl_options -include $dir
}
read_rtl {*}$rtl_options {*}$sources

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The clock gates of the RTL stay as written, also one whose enable turns out constant.
set_dont_touch [get_cells -hierarchical *u_icg]

# CLOCK GATING
# Enables of sets of 16 bits and more become clock gates, so that the always-on queues and
# registers stop between symbols. Their test enables are joined to scan_en after synthesis.
# A gate takes up to 64 registers. Left to itself, synthesis split each enable into gates of 16,
# and the 310 gates of the queues and configuration registers, each clock pin about 2.1 fF, were
# most of the load of the ungated tree, which clocks in every idle cycle.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 16 -max_bits 64

# BUILD
# The inner stages and the hints on the inferred clock gates guide the equivalence checker. They
# must come from the run that wrote the netlist, so they are written on every run.
file delete -force $out_dir/hints
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/hints

# RESULTS
report_results > $out_dir/synth_results.rpt
report_cell_usage -flat > $out_dir/synth_cells.rpt
report_cell_usage > $out_dir/synth_cells_by_module.rpt
report_estimate -path_count 4 > $out_dir/synth_estimate.rpt
report_checks -path_count 20 > $out_dir/synth_paths.rpt
write_register_record -flat $out_dir/synth_registers.tsv
write_netlist -flat $::env(SYNTH_NETLIST)
write_hints $out_dir/hints
