# Clock layers of the global route
# The floorplan's fastroute.tcl gives the clock nets M4 to M7 in the
# database, which this stage does not source again, so the range is set here
# where the router reads it. M5 to M7 overflowed the central channel on M6
# (75 edges after 30 extra passes). The detailed router still runs about half
# of the clock wire on M2 and M3 near the sinks (top-route-3).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)

# Capacity by layer
# With the platform's 0.25 on every layer the router kept the mover's and
# the state-access unit's 60 to 80 um nets on M2 and M3 at twice their
# half-perimeter, and the global route read up to 228 ps worse than the
# placement estimate on top-route-13's netlist. Less room on M2 and M3 moves
# such nets up, where M4 to M7 had 0.6 to 30% in use. At 0.15 on M4 to M7
# the placement of clean-3 kept one M4 edge in the spine at 15 of 14 tracks
# after 30 extra passes, with M4 at 32% in all, so those layers get 0.10.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.10
