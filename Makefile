# Parana-TPA build and checks

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export TMPDIR := /tmp

PLACED := build/flow/ci/3_place.odb

.PHONY: ci size cases model-test map-size throughput units bench xcheck function function-dual flow-ci flow-ci-place early early-dual synth floorplan place repair detail

# Run everything that continuous integration runs
# The steps can run side by side (make -j). The block's synthesis and placement are the
# longest chain, so they come first, and the signoff runs beside them take a lower
# priority, so that the chain keeps its cores.
ci: flow-ci early size function function-dual model-test map-size xcheck early-dual
LOW_PRIORITY := nice -n 10

# Regenerate the test sectors from the model
cases:
	python3 model/gen_cases.py

# Check the model
model-test:
	python3 model/test_model.py

# Elaborate at TAPS 12 and 18, and see the store map check stop TAPS 20
map-size:
	scripts/check_map_size.sh

# Measure the unstalled adaptation at TAPS 12, 16 and 18 against its bound
throughput:
	scripts/throughput.sh

# Run the unit benches
units:
	tests/unit/solver/run.sh
	tests/unit/datapath/run.sh
	tests/unit/control/run.sh
	$(MAKE) -C tests/unit/axi

# Run the top-level benches outside signoff
bench:
	scripts/run_bench.sh

# Check that no control output is unknown after reset
xcheck:
	scripts/xcheck_reset.sh

# Judge the benches, mutants and coverage with signoff
# Each signoff run in CI writes a folder of its own, since runs side by side in one
# folder would empty each other's.
function:
	$(LOW_PRIORITY) signoff run signoff/tpa.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_function

function-dual:
	$(LOW_PRIORITY) $(MAKE) -C flow/tpa_dual function

# Run the block's flow through global placement with its checks
# CI places in build/flow/ci, without the timing-driven passes of the placement.
flow-ci-place: synth
	$(MAKE) -C flow ci_place

flow-ci: flow-ci-place
	$(MAKE) -C flow ci

# Hold the synthesized netlist to the planned size
size: synth
	$(LOW_PRIORITY) signoff run signoff/tpa.toml --only size --out build/signoff/tpa.size

# Hold the constraints and taps to the limits before routing
early: flow-ci-place
	signoff run signoff/tpa.toml --early $(PLACED) --out build/signoff/ci_early

early-dual:
	$(LOW_PRIORITY) $(MAKE) -C flow/tpa_dual synth early

# Flow stages of the block
synth floorplan place repair detail:
	$(MAKE) -C flow $@

# Levels and their built databases
BLOCK_RUN := build/flow/base
BLOCK_ODB := $(BLOCK_RUN)/final.odb
BLOCK_VIEWS := $(BLOCK_RUN)/views
TOP_RUN := build/tpa_dual/base
TOP_ODB := $(TOP_RUN)/final.odb
OWN_LOG := build/own_checks
OWN_OPENROAD := openroad -no_init -threads 2 -exit

SIGNOFF_STEPS := block-gds block-views top-gds signoff-block signoff-top
OWN_CHECKS := slvt-share outline clock-block-slow clock-block-fast clock-top-slow clock-top-fast ir-drop-sum \
  scan-flush xcheck flat-timing view-arcs

.PHONY: signoff own-checks scan-flush flat-timing view-arcs power-breakdown hold-buffers route-passes $(SIGNOFF_STEPS) $(OWN_CHECKS)

# Rebuild every level to GDS, then run signoff and the own checks
# scripts/signoff_steps.sh starts each step once the steps whose output it reads have
# ended, so steps that do not wait for each other run side by side. Every step that
# can still run does, so that one run lists all misses, and the target fails at the
# end. The steps' times go to build/signoff_times.txt and their output to
# build/signoff_steps/.
signoff:
	MAKE='$(MAKE)' scripts/signoff_steps.sh

block-gds:
	$(MAKE) -C flow finish

block-views:
	$(MAKE) -C flow views

top-gds:
	$(MAKE) -C flow/tpa_dual layout

# SIGNOFF_FLAGS passes flags to both runs, for example --record to renew
# runs/signoff.csv from them.
SIGNOFF_FLAGS ?=
signoff-block:
	signoff run signoff/tpa.toml $(SIGNOFF_FLAGS)

signoff-top:
	signoff run signoff/tpa_dual.toml $(SIGNOFF_FLAGS)

# Run the project's own checks on what is built
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "own-checks: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi; \
	echo "own-checks: every check passed"

$(OWN_CHECKS): | $(OWN_LOG)
$(OWN_LOG):
	mkdir -p $@

# SLVT share of the block's cells
slvt-share:
	ODB=$(BLOCK_ODB) $(OWN_OPENROAD) scripts/slvt_share.tcl 2>&1 | tee $(OWN_LOG)/slvt_share.log

# Starting and final utilization, and the outline's aspect ratio
outline:
	FLOORPLAN_ODB=$(BLOCK_RUN)/2_floorplan.odb ODB=$(BLOCK_ODB) $(OWN_OPENROAD) scripts/outline_report.tcl \
	  2>&1 | tee $(OWN_LOG)/outline.log

# Clock insertion and skew at each corner, one corner a session
# The parasitics are those that signoff extracted, where its run has written them.
corner_name = $(if $(filter slow,$1),SS,FF)

clock-block-slow clock-block-fast: clock-block-%:
	ODB=$(BLOCK_ODB) CORNER=$* $(if $(wildcard build/signoff/tpa/parasitics/$(call corner_name,$*).spef),\
	  SPEF=build/signoff/tpa/parasitics/$(call corner_name,$*).spef) \
	  $(OWN_OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(OWN_LOG)/clock_block_$*.log

clock-top-slow clock-top-fast: clock-top-%:
	DESIGN=tpa_dual ODB=$(TOP_ODB) CORNER=$* BLOCK_LIB=$(BLOCK_VIEWS)/tpa_$*_$(if $(filter slow,$*),setup,hold).lib \
	  $(if $(wildcard build/signoff/tpa_dual/parasitics/$(call corner_name,$*).spef),\
	  SPEF=build/signoff/tpa_dual/parasitics/$(call corner_name,$*).spef) \
	  $(OWN_OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(OWN_LOG)/clock_top_$*.log

# Static IR drop of both levels added rail by rail
ir-drop-sum:
	python3 scripts/ir_drop_sum.py build/signoff/tpa/report.json build/signoff/tpa_dual/report.json \
	  2>&1 | tee $(OWN_LOG)/ir_drop_sum.log

# Shift a pattern through every scan chain of the block's final netlist
scan-flush:
	scripts/scan_flush.sh 2>&1 | tee $(OWN_LOG)/scan_flush.log

# Time both levels flat, in both modes at SS and FF
# The joined parasitics that this writes are read by view-arcs.
flat-timing:
	scripts/flat_timing.sh 2>&1 | tee $(OWN_LOG)/flat_timing.log

# Compare the block's views with flat timing at the instances' edges
view-arcs:
	scripts/view_arcs.sh 2>&1 | tee $(OWN_LOG)/view_arcs.log

# Power of the block by class and unit, from signoff's power table
# RUN_LABEL names the run in the table's head.
RUN_LABEL ?= $(shell git rev-parse --short HEAD)
power-breakdown: | $(OWN_LOG)
	ODB=build/signoff/tpa/layout/final.odb POWER_TSV=build/signoff/tpa/power/instances.tsv \
	  REPORT_JSON=build/signoff/tpa/report.json ODB_CTS=$(BLOCK_RUN)/6_cts.odb \
	  ODB_GLOBAL_ROUTE=$(BLOCK_RUN)/7_global_route.odb ODB_DETAIL_ROUTE=$(BLOCK_RUN)/8_detail_route.odb \
	  RUN_LABEL="$(RUN_LABEL)" OUT=$(OWN_LOG)/power_breakdown.txt $(OWN_OPENROAD) scripts/power_breakdown.tcl \
	  2>&1 | tee $(OWN_LOG)/power_breakdown.log

# Hold buffers of the block's ECO by the endpoints they serve and their cause
hold-buffers: | $(OWN_LOG)
	ODB_BEFORE=$(BLOCK_RUN)/8_detail_route.odb ODB_AFTER=$(BLOCK_RUN)/9_eco.odb \
	  SPEF_BEFORE=$(BLOCK_RUN)/detail_route.spef HOLD_LOG=$(BLOCK_RUN)/logs/eco.log \
	  ODB_CTS=$(BLOCK_RUN)/6_cts.odb ODB_GLOBAL_ROUTE=$(BLOCK_RUN)/7_global_route.odb \
	  RUN_LABEL="$(RUN_LABEL)" OUT=$(OWN_LOG)/hold_buffers.txt $(OWN_OPENROAD) scripts/hold_buffers.tcl \
	  2>&1 | tee $(OWN_LOG)/hold_buffers.log

# Router passes of the block's detailed route and ECO
route-passes: | $(OWN_LOG)
	cd $(BLOCK_RUN)/logs && python3 $(CURDIR)/scripts/route_passes.py detail_route.log eco.log \
	  | tee $(CURDIR)/$(OWN_LOG)/route_passes.txt

# Hand-off views of both levels
include flow/handoff.mk
