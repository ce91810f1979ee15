# Floorplan stage settings

# The outline is 5:1 and sized for 52% starting utilisation, counting the
# cells after the scan swap, the taps and the twelve memories over the core.
# From the first synthesis at four channels:
#   cells 10,441 um2, scan swap 8,542 x 0.0729 = 623 um2, ties 23 um2,
#   taps about 150 um2, memories 4 x 1,438.5 = 5,754 um2, total 16,990 um2
#   core 16,990 / 0.52 = 32,673 um2; with 1.08 um margins (5H - 2.16)(H - 2.16)
#   gives H = 82.1 um, rounded to 296 rows of 0.27 um: die 410.40 x 82.08 um,
#   core 408.186 x 79.92 um (7,559 sites), 52.1%.
export DIE_AREA = 0 0 410.40 82.08
export CORE_AREA = 1.08 1.08 409.266 81.00
export MACRO_PLACEMENT_TCL = $(PMS_FLOW)/scripts/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PMS_FLOW)/scripts/scan_swap.tcl
export PDN_TCL = $(PMS_FLOW)/scripts/pdn.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
