# Placement stage settings

# Pins
export PRE_IO_PLACEMENT_TCL = $(PMS_FLOW)/scripts/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
# Each channel's datapath is held in its own region during global placement
# (runs/019). The density caps every region a little above a channel's own
# area in its region (2,440 of 4,356 um2, 0.56), which leaves the placer's
# routability inflation some room. PMS_PLACE_REGIONS=0 lets the placer pack
# the core as in release 1.2.
PMS_PLACE_REGIONS ?= 1
ifeq ($(PMS_PLACE_REGIONS),1)
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PMS_FLOW)/scripts/place_regions.tcl
endif
export PRE_GLOBAL_PLACE_TCL = $(PMS_FLOW)/scripts/place.tcl
export POST_GLOBAL_PLACE_TCL = $(PMS_FLOW)/scripts/scan_place.tcl
# Timing repair before detailed placement leaves each net's pins in an order
# that changes from run to run; they are put in name order first.
export PRE_DETAIL_PLACE_TCL = $(PMS_FLOW)/scripts/net_order.tcl
export POST_DETAIL_PLACE_TCL = $(PMS_FLOW)/scripts/connect_supply.tcl
export PLACE_DENSITY = 0.62

# One site of padding each side at legalisation, so that neighbouring cells'
# pins do not abut: the first detailed route left most of its violations on
# M2 at pin access in the packed middle of the core (runs/005).
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
