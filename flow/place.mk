# Placement stage settings

# Pins
export PRE_IO_PLACEMENT_TCL = $(PMS_FLOW)/scripts/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export PRE_GLOBAL_PLACE_TCL = $(PMS_FLOW)/scripts/place.tcl
export POST_GLOBAL_PLACE_TCL = $(PMS_FLOW)/scripts/scan_place.tcl
export POST_DETAIL_PLACE_TCL = $(PMS_FLOW)/scripts/connect_supply.tcl
export PLACE_DENSITY = 0.62
