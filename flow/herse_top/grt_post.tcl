# After global routing: slew repair on global-route parasitics

# Each cell that the post-route stage adds makes the detailed router work
# over the whole top again (80 minutes for 1,700 hold buffers in top-route-1),
# so slew is repaired here, ahead of detailed routing, and hold gets its margin
# at the clock tree. Hold repair here took a minute for every 50 endpoints.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance
