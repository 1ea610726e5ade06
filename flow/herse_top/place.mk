# Placement settings of the top

# The spine holds about 15% cells, and at 0.55 the placer packed the control
# units into one block beside the column 2 SRAM, where global routing then
# overflowed. At 0.35 the overflow after two passes halved (top-grt-3).
export PLACE_DENSITY = 0.35
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Mover and state-access fence, between the second and third activation SRAM
# over the spine's full height, for global placement only (runs/top_route17.rst)
export TOP_MOVER_FENCE ?= 201.5 109.5 326.5 232.5
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(HERSE_ROOT)/flow/herse_top/place_fence.tcl
export PRE_DETAIL_PLACE_TCL = $(HERSE_ROOT)/flow/herse_top/place_unfence.tcl

export POST_GLOBAL_PLACE_TCL = $(HERSE_ROOT)/flow/common/scan_stitch.tcl
export POST_RESIZE_TCL = $(HERSE_ROOT)/flow/herse_top/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(HERSE_ROOT)/flow/common/post_place.tcl
export SLVT_SWAP_MARGIN_PS = 60
export SLVT_TARGET_PCT = 22

# A cloned gate takes its original's hierarchical name behind a prefix, and
# the SPEF writer leaves the slashes in it unescaped, so the cloned clock gate
# and its nets lost their parasitics in every later session (STA-1650).
export SKIP_GATE_CLONING = 1
