# Pins without an access point (DRT-1231) in the functional ECO's detailed
# route on release 1.3's layout, one per line, as the router names them.
# Each stopped an earlier build's route in its second iteration; the nets on
# their cells are now routed again from the first attempt.
channel_slot\[1\].u_channel/u_stark/u_square/product\[9\]$_DFF_P_/SE
