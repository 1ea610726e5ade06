# herse_top: the scheduler top with eight placed herse_slice blocks

include $(dir $(lastword $(MAKEFILE_LIST)))../common/platform.mk

export DESIGN_NAME = herse_top
export DESIGN_NICKNAME = herse_top
export VERILOG_FILES = $(shell python3 $(HERSE_ROOT)/flow/rtl_files.py herse_top --rtl $(HERSE_ROOT)/rtl --exclude herse_slice)
export SDC_FILE = $(HERSE_ROOT)/flow/herse_top/func.sdc

# the slice by its hand-off views: LEF and one timing view per corner, written
# from the routed slice
SLICE_VIEWS ?= $(HERSE_ROOT)/build/flow/herse_slice/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(SLICE_VIEWS)/herse_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(SLICE_VIEWS)/herse_slice_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(SLICE_VIEWS)/herse_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(SLICE_VIEWS)/herse_slice_fast.lib
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(SLICE_VIEWS)/herse_slice_typ.lib

# signals up to M7, M8 and M9 for the supply mesh alone
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

include $(HERSE_ROOT)/flow/herse_top/floorplan.mk
include $(HERSE_ROOT)/flow/herse_top/place.mk

# keep the RTL's state encodings and register names
export SYNTH_CANONICALIZE_TCL = $(HERSE_ROOT)/flow/herse_top/synth_canonicalize.tcl
