# Before global routing

# M2 carries the pin access of every cell. The platform takes a quarter of
# each layer's tracks; M2 and M3 give up more here, so that the global route
# leaves room for the detailed router's pin access jogs (runs/005: most
# detailed-route violations were M2 end-of-line and spacing at pins, while
# the global route used under a third of any layer).
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.25
