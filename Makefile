# Herse-LSTM build: flow per level, checks, model and signoff entry points

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
PYTHON ?= python3

# DFFHQx4 has no scan twin, so synthesis must not map to it. The platform
# overwrites DONT_USE_CELLS from its own config, so it goes on the command line.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

orfs = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/flow/$(1) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' $(2)
stage = $(PYTHON) flow/stage.py

# ---------------------------------------------------------------- slice

SLICE = build/flow/herse_slice
SLICE_RESULTS = $(SLICE)/results/asap7/herse_slice/base
SLICE_REPORTS = $(SLICE)/reports/asap7/herse_slice/base
SLICE_RTL = $(shell $(PYTHON) flow/rtl_files.py herse_slice 2>/dev/null)
SLICE_FLOW = flow/common/platform.mk flow/herse_slice/config.mk flow/herse_slice/func.sdc flow/rtl_files.py

.PHONY: synth-slice floorplan-slice global-place-slice gp-slice detail-place-slice gate-place-slice \
	report-place-slice place-slice abstract-slice

synth-slice:
	@test -n "$(SLICE_RTL)" || { echo "synth-slice: no herse_slice under rtl/"; exit 1; }
	$(stage) --name slice-synth --stamp $(SLICE)/synth.stamp \
	  --inputs $(SLICE_RTL) $(SLICE_FLOW) \
	  --outputs $(SLICE_RESULTS)/1_synth.odb --log $(SLICE)/synth.log \
	  -- $(call orfs,herse_slice,do-yosys-canonicalize do-yosys do-1_synth)
	$(PYTHON) flow/cell_count.py $(SLICE_REPORTS)/synth_stat.txt

floorplan-slice: synth-slice
	$(stage) --name slice-floorplan --stamp $(SLICE)/floorplan.stamp --after $(SLICE)/synth.stamp \
	  --inputs flow/herse_slice/floorplan.mk flow/herse_slice/core_size.tcl flow/herse_slice/pins.tcl \
	    flow/herse_slice/macros.tcl flow/herse_slice/pdn.tcl flow/common/scan_swap.tcl flow/common/scan.tcl \
	  --outputs $(SLICE_RESULTS)/2_floorplan.odb --log $(SLICE)/floorplan.log \
	  -- $(call orfs,herse_slice,do-floorplan)

# global placement, and the flow gate on its database (gp-slice)
global-place-slice: floorplan-slice
	$(stage) --name slice-global-place --stamp $(SLICE)/gp.stamp --after $(SLICE)/floorplan.stamp \
	  --inputs flow/herse_slice/place.mk flow/common/scan_stitch.tcl flow/common/scan.tcl \
	  --outputs $(SLICE_RESULTS)/3_3_place_gp.odb --log $(SLICE)/gp.log \
	  -- $(call orfs,herse_slice,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

gp-slice: global-place-slice
	$(call gate,herse_slice,3_3_place_gp,gp)

# The gates and the report read the database and write their own files, so
# with make -j they run beside the next stage.
detail-place-slice: global-place-slice
	$(stage) --name slice-detail-place --stamp $(SLICE)/dp.stamp --after $(SLICE)/gp.stamp \
	  --inputs flow/herse_slice/place.mk flow/common/place_repair.tcl flow/common/post_place.tcl \
	  --outputs $(SLICE_RESULTS)/3_place.odb --log $(SLICE)/dp.log \
	  -- $(call orfs,herse_slice,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

gate-place-slice: detail-place-slice
	$(call gate,herse_slice,3_place,dp)

report-place-slice: detail-place-slice
	$(call report,herse_slice,3_place,dp)

place-slice: gp-slice gate-place-slice report-place-slice

# timing views and LEF of the placed slice, one corner a session
abstract-slice: detail-place-slice
	$(stage) --name slice-abstract-slow --stamp $(SLICE)/abstract_slow.stamp --after $(SLICE)/dp.stamp \
	  --inputs flow/common/abstract.tcl \
	  --outputs $(SLICE_RESULTS)/herse_slice_slow.lib --log $(SLICE)/abstract_slow.log \
	  -- $(call orfs,herse_slice,run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_slow \
	    ABSTRACT_ODB=3_place.odb CORNERS=slow)
	$(stage) --name slice-abstract-fast --stamp $(SLICE)/abstract_fast.stamp --after $(SLICE)/abstract_slow.stamp \
	  --inputs flow/common/abstract.tcl \
	  --outputs $(SLICE_RESULTS)/herse_slice_fast.lib --log $(SLICE)/abstract_fast.log \
	  -- $(call orfs,herse_slice,run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_fast \
	    ABSTRACT_ODB=3_place.odb CORNERS=fast)
	$(stage) --name slice-abstract-typ --stamp $(SLICE)/abstract_typ.stamp --after $(SLICE)/abstract_fast.stamp \
	  --inputs flow/common/abstract.tcl \
	  --outputs $(SLICE_RESULTS)/herse_slice_typ.lib --log $(SLICE)/abstract_typ.log \
	  -- $(call orfs,herse_slice,run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_typ \
	    ABSTRACT_ODB=3_place.odb CORNERS=typ)

# the alternative lane count, synthesized from a copy of the package
.PHONY: synth-slice-lanes8
synth-slice-lanes8:
	mkdir -p build/lanes8
	sed 's/localparam int LANES = 16;/localparam int LANES = 8;/' rtl/herse_pkg.sv > build/lanes8/herse_pkg.sv
	grep -q 'LANES = 8;' build/lanes8/herse_pkg.sv
	$(stage) --name slice-synth-lanes8 --stamp build/lanes8/synth.stamp \
	  --inputs build/lanes8/herse_pkg.sv $(SLICE_RTL) $(SLICE_FLOW) \
	  --outputs build/lanes8/flow/results/asap7/herse_slice/lanes8/1_2_yosys.v --log build/lanes8/synth.log \
	  -- env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	    DESIGN_CONFIG=$(CURDIR)/flow/herse_slice/config.mk WORK_HOME=$(CURDIR)/build/lanes8/flow \
	    FLOW_VARIANT=lanes8 HERSE_PACKAGE=$(CURDIR)/build/lanes8/herse_pkg.sv \
	    NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' do-yosys-canonicalize do-yosys
	$(PYTHON) flow/cell_count.py build/lanes8/flow/reports/asap7/herse_slice/lanes8/synth_stat.txt

# ---------------------------------------------------------------- top

TOP = build/flow/herse_top
TOP_RESULTS = $(TOP)/results/asap7/herse_top/base
TOP_REPORTS = $(TOP)/reports/asap7/herse_top/base
TOP_RTL = $(shell $(PYTHON) flow/rtl_files.py herse_top --exclude herse_slice 2>/dev/null)
TOP_FLOW = flow/common/platform.mk flow/herse_top/config.mk flow/herse_top/synth_canonicalize.tcl flow/herse_top/func.sdc flow/rtl_files.py

.PHONY: synth-top floorplan-top place-top

# The netlist needs only the slice's pins, so synthesis reads the placed
# slice's abstract and CI gets the top's netlist without routing the slice.
# The top's database is built from the routed slice's views.
synth-top: abstract-slice place-slice
	@test -n "$(TOP_RTL)" || { echo "synth-top: no herse_top under rtl/"; exit 1; }
	$(stage) --name top-synth --stamp $(TOP)/synth.stamp --after $(SLICE)/abstract_fast.stamp \
	  --inputs $(TOP_RTL) $(TOP_FLOW) $(SLICE_RESULTS)/herse_slice.lef $(SLICE_RESULTS)/herse_slice_slow.lib \
	    $(SLICE_RESULTS)/herse_slice_fast.lib \
	  --outputs $(TOP_RESULTS)/1_2_yosys.v --log $(TOP)/synth.log \
	  -- $(call orfs,herse_top,SLICE_VIEWS=$(CURDIR)/$(SLICE_RESULTS) do-yosys-canonicalize do-yosys)
	$(PYTHON) flow/cell_count.py $(TOP_REPORTS)/synth_stat.txt

floorplan-top: synth-top views-slice
	$(stage) --name top-floorplan --stamp $(TOP)/floorplan.stamp --after $(TOP)/synth.stamp \
	  --inputs flow/herse_top/config.mk flow/herse_top/floorplan.mk flow/herse_top/core_size.tcl flow/herse_top/pins.tcl \
	    flow/herse_top/macros.tcl flow/herse_top/pdn.tcl flow/herse_top/floorplan_post.tcl flow/common/scan_swap.tcl flow/common/scan.tcl \
	    $(SLICE_VIEWS)/herse_slice.lef $(SLICE_VIEWS)/herse_slice_slow.lib $(SLICE_VIEWS)/herse_slice_fast.lib \
	  --outputs $(TOP_RESULTS)/2_floorplan.odb --log $(TOP)/floorplan.log \
	  -- $(call orfs,herse_top,do-1_synth do-floorplan)
	$(stage) --name top-floorplan-sdc --stamp $(TOP)/floorplan_sdc.stamp --after $(TOP)/floorplan.stamp \
	  --inputs flow/common/sdc_refresh.tcl flow/herse_top/func.sdc \
	  --outputs $(TOP_RESULTS)/2_floorplan.sdc --log $(TOP)/floorplan_sdc.log \
	  -- $(call orfs,herse_top,run RUN_SCRIPT=$(CURDIR)/flow/common/sdc_refresh.tcl RUN_LOG_NAME_STEM=sdc_refresh_2_floorplan \
	    REFRESH_ODB=2_floorplan.odb REFRESH_SDC=2_floorplan.sdc)

place-top: floorplan-top
	$(stage) --name top-place --stamp $(TOP)/place.stamp --after $(TOP)/floorplan_sdc.stamp \
	  --inputs flow/herse_top/place.mk flow/herse_top/place_fence.tcl flow/herse_top/place_unfence.tcl flow/common/scan_stitch.tcl flow/common/scan.tcl flow/herse_top/place_repair.tcl flow/common/place_repair.tcl flow/common/post_place.tcl \
	  --outputs $(TOP_RESULTS)/3_place.odb --log $(TOP)/place.log \
	  -- $(call orfs,herse_top,do-place)
	$(call gate,herse_top,3_place,place)
	$(call report,herse_top,3_place,place)

# global route of the placed top alone: overflow, track use across the spine
# and a congestion map, ahead of the clock tree
.PHONY: grt-top
grt-top: place-top
	$(stage) --name top-grt --stamp $(TOP)/grt.stamp --after $(TOP)/place.stamp \
	  --inputs flow/common/place_grt.tcl \
	  --outputs $(TOP_RESULTS)/3_grt.odb $(TOP)/grt_3_place.txt --log $(TOP)/grt.log \
	  -- $(call orfs,herse_top,run RUN_SCRIPT=$(CURDIR)/flow/common/place_grt.tcl RUN_LOG_NAME_STEM=grt_3_place \
	    GRT_OUT=$(CURDIR)/$(TOP)/grt_3_place.txt GRT_MAP=$(CURDIR)/$(TOP)/grt_3_place_map.txt)
	$(PYTHON) scripts/congestion_png.py $(TOP)/grt_3_place_map.txt $(TOP)/congestion_3_place.png
	sed -n '1p;/^peak/p' $(TOP)/grt_3_place.txt

# Virus power of the placed slice at the typical corner, every data bit
# toggling with probability one half a cycle, and the static IR of the top
# mesh at that power (0.7 V at TT)
VIRUS_ACTIVITY = 0.5
IR_SETTINGS = CORNERS=typ POWER_ACTIVITY=$(VIRUS_ACTIVITY) IR_VOLTAGE=0.7 IR_SLICE_REPORT=$(CURDIR)/$(SLICE)/power_3_place.txt \
	IR_SLICE_SRAM_MW=12.7 IR_SLICE_TREE_MW=1.0 IR_SRAM_MW=6.0

.PHONY: power-slice ir-top
power-slice: place-slice
	$(stage) --name slice-power --stamp $(SLICE)/power.stamp --after $(SLICE)/dp.stamp \
	  --inputs flow/common/power_estimate.tcl --outputs $(SLICE)/power_3_place.txt --log $(SLICE)/power.log \
	  -- $(call orfs,herse_slice,run RUN_SCRIPT=$(CURDIR)/flow/common/power_estimate.tcl RUN_LOG_NAME_STEM=power_3_place \
	    CORNERS=typ POWER_ODB=3_place.odb POWER_ACTIVITY=$(VIRUS_ACTIVITY) POWER_OUT=$(CURDIR)/$(SLICE)/power_3_place.txt)

ir-top: place-top power-slice
	$(stage) --name top-ir --stamp $(TOP)/ir.stamp --after $(TOP)/place.stamp \
	  --inputs flow/herse_top/ir_estimate.tcl $(SLICE)/power_3_place.txt --outputs $(TOP)/ir_3_place.txt \
	  --log $(TOP)/ir.log \
	  -- $(call orfs,herse_top,run RUN_SCRIPT=$(CURDIR)/flow/herse_top/ir_estimate.tcl RUN_LOG_NAME_STEM=ir_3_place \
	    $(IR_SETTINGS) IR_OUT=$(CURDIR)/$(TOP)/ir_3_place.txt)
	grep -h "FLW-0962\|Net  \|Total power\|Worstcase IR\|Percentage" $(TOP)/ir.log

# ---------------------------------------------------------------- checks

# gate: a stage's database against its constraints, macros and supplies,
# run again when the database or the gate changes
gate = $(stage) --name $(1)-gate-$(2) --stamp build/flow/$(1)/gate_$(2).stamp --after build/flow/$(1)/$(3).stamp \
	--inputs flow/common/gate.tcl flow/$(1)/func.sdc --outputs build/flow/$(1)/gate_$(2).txt \
	--log build/flow/$(1)/gate_$(2).log \
	-- $(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/common/gate.tcl RUN_LOG_NAME_STEM=gate_$(2) \
	GATE_ODB=$(2).odb GATE_SDC=$(CURDIR)/flow/$(1)/func.sdc GATE_OUT=$(CURDIR)/build/flow/$(1)/gate_$(2).txt)

# report: slack per corner, worst paths, area and cell mix
report = $(stage) --name $(1)-report-$(2) --stamp build/flow/$(1)/report_$(2).stamp --after build/flow/$(1)/$(3).stamp \
	--inputs flow/common/report.tcl --outputs build/flow/$(1)/report_$(2).txt --log build/flow/$(1)/report_$(2).log \
	-- $(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/common/report.tcl RUN_LOG_NAME_STEM=report_$(2) \
	REPORT_ODB=$(2).odb REPORT_OUT=$(CURDIR)/build/flow/$(1)/report_$(2).txt) \
	&& sed -n '1,/^worst paths/p' build/flow/$(1)/report_$(2).txt

.PHONY: check-floorplan ci
check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --level herse_slice $(if $(FLOORPLAN_ODB),--odb $(FLOORPLAN_ODB))
	if [ -f $(TOP_RESULTS)/3_3_place_gp.odb ]; then $(PYTHON) scripts/check_floorplan.py --level herse_top; \
	else echo "check-floorplan: herse_top not placed yet, slice only"; fi

# CI: model, vectors, benches with coverage and mutants at both levels, the slice through
# global placement with its gate, the floorplan check, and the early sign-off
# run of each level (the top on its synthesized netlist).
#
# The top's signoff run, its mutants above all, takes most of the time. It
# starts first and keeps all but two of NUM_CORES, while everything else runs
# beside it in two slots of one thread each, the slice's flow first. The top's
# early run comes last and takes both of those threads.
CI_TOP_JOBS = $(shell echo $$(( $(NUM_CORES) > 3 ? $(NUM_CORES) - 2 : 1 )))

ci:
	$(MAKE) --no-print-directory -j 3 --keep-going --output-sync=target ci-parts NUM_CORES=1 \
	  TOP_SIGNOFF_JOBS=$(CI_TOP_JOBS) EARLY_TOP_JOBS=2

.PHONY: ci-parts ci-check-floorplan check-vectors ci-signoff-slice ci-signoff-top ci-early-slice ci-early-top
ci-parts: ci-signoff-top ci-early-top
CI_SIDE = ci-early-slice ci-check-floorplan ci-signoff-slice test-model check-vectors

# the check reads the newest placed database unless told, and in CI the
# detailed placement may already be written beside it
ci-check-floorplan: gp-slice
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_ODB=$(SLICE_RESULTS)/3_3_place_gp.odb

check-vectors:
	rm -rf build/vectors && mkdir -p build/vectors
	$(PYTHON) model/gen_vectors.py --out build/vectors
	diff -r -q tests/cases build/vectors

ci-signoff-slice:
	signoff run signoff/herse_slice.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/ci.herse_slice

TOP_SIGNOFF_JOBS ?= $(NUM_CORES)
ci-signoff-top:
	signoff run signoff/herse_top.toml -D slice=$(SLICE_RESULTS) --only lock,design,bench,coverage,mutants -j $(TOP_SIGNOFF_JOBS) --out build/signoff/ci.herse_top

ci-early-slice: gp-slice
	signoff run signoff/herse_slice.toml --early $(SLICE_RESULTS)/3_3_place_gp.odb -j $(NUM_CORES)

EARLY_TOP_JOBS ?= $(NUM_CORES)
ci-early-top: synth-top $(if $(filter ci-parts,$(MAKECMDGOALS)),$(CI_SIDE))
	signoff run signoff/herse_top.toml -D slice=$(SLICE_RESULTS) --early $(TOP_RESULTS)/1_2_yosys.v -j $(EARLY_TOP_JOBS)

# clock tree, routing and hand-off views
include flow/route.mk

# the project's own sign-off scripts, one fragment each
-include $(sort $(wildcard flow/checks/*.mk))

# ---------------------------------------------------------------- signoff

.PHONY: early bench-slice bench-top signoff

early:
	@ls signoff/herse_slice.toml signoff/herse_top.toml >/dev/null || { echo "early: signoff configurations missing"; exit 1; }
	signoff run signoff/herse_slice.toml --early $(SLICE_RESULTS)/3_place.odb
	signoff run signoff/herse_top.toml --early $(if $(wildcard $(TOP_RESULTS)/3_place.odb),$(TOP_RESULTS)/3_place.odb,$(TOP_RESULTS)/1_2_yosys.v)

bench-slice:
	signoff run signoff/herse_slice.toml --only lock,design,bench --out build/signoff/herse_slice.bench

bench-top:
	signoff run signoff/herse_top.toml --only lock,design,bench --out build/signoff/herse_top.bench

# The top bench on a copy of the RTL at 16 lanes, the other legal lane count.
# Only the package changes, and the bench reads its lane count from the timestep.
LANES16 = build/lanes16
LANES16_OUT ?= build/signoff/herse_top.lanes16

.PHONY: bench-top-lanes16
bench-top-lanes16:
	rm -rf $(LANES16)
	mkdir -p $(LANES16)
	cp -r rtl $(LANES16)/rtl
	sed -i 's/localparam int LANES = 8;/localparam int LANES = 16;/' $(LANES16)/rtl/herse_pkg.sv
	grep -q 'localparam int LANES = 16;' $(LANES16)/rtl/herse_pkg.sv
	sed 's#"rtl/#"$(LANES16)/rtl/#' designs/herse_top.json > $(LANES16)/herse_top.json
	sed 's#^design = .*#design = "$(LANES16)/herse_top.json"#' signoff/herse_top.toml > $(LANES16)/herse_top.toml
	signoff run $(LANES16)/herse_top.toml --only lock,design,bench -j $(NUM_CORES) --out $(LANES16_OUT)

# Every level to GDS and its hand-off views, the full signoff run of each, and
# the project's own scripts. Every check runs, and the target fails at the end
# if any of them failed or a level did not end in SIGNOFF PASS.
OWN_CHECKS = check-floorplan check-scan-shift check-four-state check-vt-share check-utilization \
	check-clock-tree check-flat-timing check-flat-ir check-bist-gate

signoff:
	failed=""; \
	for target in signoff-slice signoff-top $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and every own check passed"

# ---------------------------------------------------------------- model

.PHONY: vectors test-model

vectors:
	$(PYTHON) model/gen_vectors.py

test-model:
	$(PYTHON) -m unittest discover -s model
