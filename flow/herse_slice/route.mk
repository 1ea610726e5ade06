# herse_slice from the clock tree to the final views: the placement
# configuration, then the settings of each later stage

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# clock tree
export PRE_CTS_TCL = $(HERSE_ROOT)/flow/herse_slice/cts_pre.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# Port budgets follow the built tree, so repair waits for the constraints to be
# read again in the hook after it.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HERSE_ROOT)/flow/herse_slice/cts_post.tcl
export SLICE_CLOCK_PORT = clk_core
export SLICE_CLOCK_PAD_CELL = BUFx2_ASAP7_75t_L
export SLICE_CLOCK_PAD_PS = 20
export SLICE_CLOCK_GATE_ROOT_CELL = ICGx5_ASAP7_75t_L
export HERSE_SDC = $(HERSE_ROOT)/flow/herse_slice/func.sdc

# global and detailed routing, signals on M2 to M6 (config.mk)
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export DETAILED_ROUTE_END_ITERATION = 64

# post-route repair
export ROUTE_ECO_TCL = $(HERSE_ROOT)/flow/herse_slice/route_eco.tcl
