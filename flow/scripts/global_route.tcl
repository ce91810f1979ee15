# Before global routing

# The tree stage's repairs, like those ahead of detailed placement, leave the
# pins of their nets in an order of their own; name order first.
source [file join [file dirname [info script]] net_order.tcl]

# M2 carries the pin access of every cell. The platform takes a quarter of
# each layer's tracks; M2 and M3 give up more here, so that the global route
# leaves room for the detailed router's pin access jogs (runs/005: most
# detailed-route violations were M2 end-of-line and spacing at pins, while
# the global route used under a third of any layer).
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.25

# Clock balance on global-route parasitics
# The pads set after the tree rest on placement estimates, and after routing
# the channel 2 trees came out 45 ps later than channels 0 and 1 (runs/008).
# The clock nets are routed once here and the branches balanced again on
# those wires, ahead of the flow's own routing and hold repair.
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
pin_access
global_route -congestion_iterations 30
estimate_parasitics -global_routing
set ::clock_balance_parasitics global_route
source [file join [file dirname [info script]] clock_balance.tcl]

# Port budgets count from the new mean arrivals.
set ::clock_tree_built 1
source $::env(PMS_SDC_FILE)

# The pads taken out leave their nets in the estimator's list of stale
# parasitics, which only a placement estimate clears; repair_design stops on
# them otherwise (EST-0104). The flow estimates from its own routes next.
estimate_parasitics -placement
