# Clock layers of the global route
# The floorplan's fastroute.tcl gives the clock nets M4 to M7 in the
# database, which this stage does not source again, so the range is set here
# where the router reads it. M5 to M7 overflowed the central channel on M6
# (75 edges after 30 extra passes). The detailed router still runs about half
# of the clock wire on M2 and M3 near the sinks (top-route-3).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
