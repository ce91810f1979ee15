# Routing stage settings

# Signal layers are M2 to M7 (config.mk); clocks start on M4, as the platform
# sets them.
export MIN_CLK_ROUTING_LAYER = M4

export PRE_GLOBAL_ROUTE_TCL = $(PMS_FLOW)/scripts/global_route.tcl

# Global routing repairs setup and hold once more on its own parasitics.
export SKIP_INCREMENTAL_REPAIR = 0

# A run that has not converged by then is stopped and judged by its markers.
export DETAILED_ROUTE_END_ITERATION = 40
