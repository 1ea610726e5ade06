# herse_top from the clock tree to the final views: the placement
# configuration, then the settings of each later stage

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# the slice's layout goes into the top's GDS
export ADDITIONAL_GDS = $(SLICE_VIEWS)/herse_slice.gds

# clock tree
# The routed top of top-route-1 missed hold by up to 57 ps at 1,866 endpoints
# after the tree's repair with 10 ps of margin on placement parasitics, and
# every cell added after routing costs a detailed route of the whole top.
export HOLD_SLACK_MARGIN = 30
export PRE_CTS_TCL = $(HERSE_ROOT)/flow/herse_top/cts_pre.tcl
# SLVT buffers took the registers' median arrival from 560 to 492 ps
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx16f_ASAP7_75t_SL -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
# Port budgets follow the built tree, so repair waits for the constraints to be
# read again in the hook after it.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HERSE_ROOT)/flow/herse_top/cts_post.tcl
export HERSE_SDC = $(HERSE_ROOT)/flow/herse_top/func.sdc
# the routed slice's mean clock arrival at its port registers at SS
# (slice-signoff-3), which the slice branch runs ahead of the top's registers
export TOP_SLICE_LATENCY_PS = 274

# global and detailed routing, signals on M2 to M7 (config.mk)
# Setup repair after global routing spent 15 minutes on the first 1,000 of
# 1,699 endpoints, which the clock gates' early enables and the shared SRAM
# write data miss by up to 300 ps, without moving the worst slack.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(HERSE_ROOT)/flow/herse_top/grt_post.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export DETAILED_ROUTE_END_ITERATION = 64

# The platform gives M8 and M9 no resistance, which stops the final report's
# drop analysis on the top's mesh.
export PRE_FINAL_REPORT_TCL = $(HERSE_ROOT)/flow/herse_top/final_pre.tcl
