# Memory BIST of all 36 SRAMs on the final netlists of the top and its eight slices
#
# make check-bist-gate [BIST_GATE_TOP=...] [BIST_GATE_SLICE=...] [BIST_GATE_ARGS=...]
# BIST_GATE_ARGS=--expect-clean judges the fault runs as clean ones, which must fail.

BIST_GATE_TOP ?= $(TOP_RESULTS)/6_final.v
BIST_GATE_SLICE ?= $(SLICE_RESULTS)/6_final.v
BIST_GATE_OUT ?= build/checks/bist_gate
BIST_GATE_THREADS ?= 2
BIST_GATE_ARGS ?=

.PHONY: check-bist-gate
check-bist-gate:
	@$(PYTHON) scripts/bist_gate.py --top $(BIST_GATE_TOP) --slice $(BIST_GATE_SLICE) --out $(BIST_GATE_OUT) \
	  --threads $(BIST_GATE_THREADS) $(BIST_GATE_ARGS)
