# Core-clock insertion delay and skew at SS, FF and TT, the slice alone and the top
# through the hierarchy, and the clock-tree slew where an SDC limits it
#
# make check-clock-tree [LEVEL=herse_slice|herse_top] [CLOCK_TREE_SLICE_ODB=...] [CLOCK_TREE_TOP_ODB=...]
# The top adds the slice's own arrivals to its own at each slice clock pin, so
# LEVEL=herse_top runs the slice sessions as well, for their arrivals only.
# CLOCK_TREE_*_SPEF=placement estimates placement parasitics instead.

CLOCK_TREE_LEVELS = $(or $(LEVEL),herse_slice herse_top)
CLOCK_TREE_SLICE_ODB ?= $(SLICE_RESULTS)/6_final.odb
CLOCK_TREE_SLICE_SPEF ?= $(SLICE_RESULTS)/6_final.spef
CLOCK_TREE_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
CLOCK_TREE_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
CLOCK_TREE_SDC_ROOT ?= flow
CLOCK_TREE_OUT = build/checks/clock_tree

# one session: level, corner, mode, database, parasitics. Its report ends in
# the session's verdict, or the verdict says that it has none.
clock_tree_session = \
	rm -f $(CLOCK_TREE_OUT)/$(1)_$(3)_$(2).txt $(CLOCK_TREE_OUT)/$(1)_$(3)_$(2)_sinks.tsv; \
	libs=$$(env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(CLOCK_TREE_OUT)/orfs HERSE_ROOT=$(CURDIR) SLICE_VIEWS=$(abspath $(SLICE_VIEWS)) \
	  print-$$(echo $(2) | tr a-z A-Z)_LIB_FILES | sed -n 's/^[A-Z]*_LIB_FILES: //p'); \
	CLOCK_LEVEL=$(1) CLOCK_CORNER=$(2) CLOCK_MODE=$(3) CLOCK_ODB=$(4) CLOCK_SPEF=$(5) \
	  CLOCK_SDC=$(CLOCK_TREE_SDC_ROOT)/$(1)/$(3).sdc CLOCK_SDC_ROOT=$(CLOCK_TREE_SDC_ROOT) CLOCK_LIBS="$$libs" \
	  CLOCK_OUT=$(CLOCK_TREE_OUT) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  timeout 3600 openroad -threads 2 -no_init -no_splash -exit scripts/check_clock_tree.tcl \
	  > $(CLOCK_TREE_OUT)/$(1)_$(3)_$(2).log 2>&1; \
	verdict=$$(tail -n 1 $(CLOCK_TREE_OUT)/$(1)_$(3)_$(2).txt 2>/dev/null | sed -n 's/^clock_tree: \(PASS\|FAIL\) \([^:]*\): /\2 \1: /p'); \
	verdict=$${verdict:-"$(1) $(3) $(2) FAIL: the session gave no verdict (see $(CLOCK_TREE_OUT)/$(1)_$(3)_$(2).log)"}

# the functional session at each corner, and a session for each other mode
# whose SDC sets a clock-path slew limit. TT is read for the integration
# notes, which give the latency at every corner.
clock_tree_level = \
	for corner in slow fast typ; do \
	  $(call clock_tree_session,$(1),$${corner},func,$(2),$(3)); \
	  $(if $(4),verdicts="$$verdicts; $$verdict";) \
	  for mode in shift bist; do \
	    if grep -qs 'set_max_transition.*-clock_path' $(CLOCK_TREE_SDC_ROOT)/$(1)/$$mode.sdc; then \
	      $(call clock_tree_session,$(1),$${corner},$${mode},$(2),$(3)); \
	      $(if $(4),verdicts="$$verdicts; $$verdict";) \
	    fi; \
	  done; \
	done

.PHONY: check-clock-tree
check-clock-tree:
	$(if $(filter-out herse_slice herse_top,$(CLOCK_TREE_LEVELS)),@echo "clock_tree: FAIL LEVEL=$(LEVEL) is not herse_slice or herse_top"; exit 1)
	@mkdir -p $(CLOCK_TREE_OUT); verdicts=""; \
	$(call clock_tree_level,herse_slice,$(CLOCK_TREE_SLICE_ODB),$(CLOCK_TREE_SLICE_SPEF),$(filter herse_slice,$(CLOCK_TREE_LEVELS))); \
	$(if $(filter herse_top,$(CLOCK_TREE_LEVELS)),$(call clock_tree_level,herse_top,$(CLOCK_TREE_TOP_ODB),$(CLOCK_TREE_TOP_SPEF),1);) \
	verdicts=$${verdicts#; }; \
	case "$$verdicts" in *FAIL*) echo "clock_tree: FAIL $$verdicts"; exit 1;; *) echo "clock_tree: PASS $$verdicts";; esac
