# Setup slack at the slice inputs of the routed top, as the slice's Liberty view
# gives it and as flat timing with both netlists gives it (a report, no verdict)

SLICE_PINS ?= build/checks/slice_pins
SLICE_PINS_MODE ?= func
slice_pins_env = HERSE_ROOT=$(CURDIR) PINS_MODE=$(SLICE_PINS_MODE) \
	PINS_LIBS="$(call flat_libs,slow)" PINS_SLICE_LIB=$(SLICE_VIEWS)/herse_slice_slow.lib \
	PINS_SLICE_V=$(FLAT_SLICE_V) PINS_SLICE_SPEF=$(FLAT_SLICE_SPEF) PINS_TOP_V=$(FLAT_TOP_V) PINS_TOP_SPEF=$(FLAT_TOP_SPEF)

.PHONY: report-slice-pins
report-slice-pins:
	@rm -rf $(SLICE_PINS) && mkdir -p $(SLICE_PINS)
	$(slice_pins_env) PINS_FLAT=0 PINS_OUT=$(SLICE_PINS)/view.txt \
	  sta -no_init -no_splash -threads 2 -exit scripts/slice_pin_slack.tcl > $(SLICE_PINS)/view.log 2>&1 & view=$$!; \
	$(slice_pins_env) PINS_FLAT=1 PINS_OUT=$(SLICE_PINS)/flat.txt \
	  sta -no_init -no_splash -threads 2 -exit scripts/slice_pin_slack.tcl > $(SLICE_PINS)/flat.log 2>&1 & flat=$$!; \
	wait $$view || { tail -n 5 $(SLICE_PINS)/view.log; exit 1; }; \
	wait $$flat || { tail -n 5 $(SLICE_PINS)/flat.log; exit 1; }
	$(PYTHON) scripts/slice_pin_slack.py --view $(SLICE_PINS)/view.txt --flat $(SLICE_PINS)/flat.txt --out $(SLICE_PINS)/report.txt
