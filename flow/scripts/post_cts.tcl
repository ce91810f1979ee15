# After the clock tree

# Port budgets now count from the built tree's mean arrival.
set ::clock_tree_built 1
source $::env(PMS_SDC_FILE)

estimate_parasitics -placement

source [file join [file dirname [info script]] clock_balance.tcl]

# The pads move the mean arrivals, so the budgets are set once more.
source $::env(PMS_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
