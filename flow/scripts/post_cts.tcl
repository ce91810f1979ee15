# After the clock tree

# Port budgets now count from the built tree's mean arrival.
set ::clock_tree_built 1
source $::env(PMS_SDC_FILE)

repair_timing_helper
detailed_placement
