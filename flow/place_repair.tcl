# SETUP REPAIR
# Runs on the legal placement, then legalises what it changed. Hold is left for the clock tree,
# whose skew decides it. The detailed placement step does not bar any cells, so the flow's list is
# set again before the repair.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -verbose
detailed_placement

# SECOND ROUND
# The first round starts from the unsized netlist, well over a tenth of the period short, and the
# repair then prices speed low and stops at a near miss. A second round from that near miss
# closes it, with PLACE_SETUP_MARGIN in hand for the clock tree to come.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -verbose
detailed_placement
optimize_mirroring
estimate_parasitics -placement

source [file join [file dirname [info script]] place_report.tcl]
