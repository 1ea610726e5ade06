# Flat static IR of the engine at 1.25 times virus power, per rail, with maps

FLAT_IR ?= build/checks/flat_ir
FLAT_IR_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
FLAT_IR_SLICE_ODB ?= $(SLICE_RESULTS)/6_final.odb
FLAT_IR_SLICE_POWER ?= build/signoff/route.slice/power/instances.tsv
FLAT_IR_TOP_POWER ?= build/signoff/route.top/power/instances.tsv
FLAT_IR_ARGS ?=

# typical Liberty for the estimate of the top's own cells, as the flow lists it
flat_ir_libs = $$(env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/herse_slice/config.mk WORK_HOME=$(CURDIR)/$(FLAT_IR)/orfs \
	print-TC_NLDM_LIB_FILES | sed 's/^[^:]*: //') $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib

.PHONY: check-flat-ir
check-flat-ir:
	$(PYTHON) scripts/flat_ir.py --top-odb $(FLAT_IR_TOP_ODB) --slice-odb $(FLAT_IR_SLICE_ODB) \
	  --slice-power $(FLAT_IR_SLICE_POWER) $(if $(FLAT_IR_TOP_POWER),--top-power $(FLAT_IR_TOP_POWER)) \
	  --platform $(FLOW_HOME)/platforms/asap7 --libs $(call flat_ir_libs) --out $(FLAT_IR) $(FLAT_IR_ARGS)
