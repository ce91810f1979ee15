# After the clock tree

# The tree's buffer is barred again, so that repair keeps to LVT and RVT.
set_dont_use [get_lib_cells */BUFx12f_ASAP7_75t_SL]

# Port budgets now count from the built tree's mean arrival.
set ::clock_tree_built 1
source $::env(PMS_SDC_FILE)

estimate_parasitics -placement

source [file join [file dirname [info script]] clock_balance.tcl]

# The pads move the mean arrivals, so the budgets are set once more.
source $::env(PMS_SDC_FILE)
estimate_parasitics -placement

# Hold repair may use the kit's delay cells. The platform's don't-use
# pattern for its smallest cells (*xp*) also bars them, and one delay cell
# on a scan hop takes the place of two or three buffers.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
repair_timing_helper
detailed_placement
