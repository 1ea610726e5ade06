# Clock nets on the upper layers
# The global route of this stage does not source the platform's
# fastroute.tcl, so the clock nets of top-route-3 ran mostly on M2 and M3
# (24,000 of 44,000 um), where a leaf of 16 flops over 52 um extracted at
# 5.7 kohm. With M5 to M7 the central channel overflowed on M6 (75 edges
# after 30 extra passes), so the clock nets take M4 to M7.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
