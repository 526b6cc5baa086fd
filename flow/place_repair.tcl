# SETUP REPAIR
# Runs on the legal placement, then legalises what it changed. Hold is left for the clock tree,
# whose skew decides it. The detailed placement step does not bar any cells, so the flow's list is
# set again before the repair.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -verbose
detailed_placement
optimize_mirroring
estimate_parasitics -placement

source [file join [file dirname [info script]] place_report.tcl]
