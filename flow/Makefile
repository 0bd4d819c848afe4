# Block flow through detailed placement

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
BUILD_DIR ?= $(PROJECT_DIR)/build/flow
VARIANT ?= base
RUN_DIR := $(BUILD_DIR)/$(VARIANT)
LOG_DIR := $(RUN_DIR)/logs
ORFS_RESULTS := $(BUILD_DIR)/orfs/results/asap7/tpa/$(VARIANT)
SYNTH_NETLIST := $(ORFS_RESULTS)/1_2_yosys.v
NETLIST ?= $(SYNTH_NETLIST)

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export FLOW_HOME
export TMPDIR := /tmp
export RUN_DIR NETLIST
OPENROAD := openroad -no_init -exit

include $(FLOW_DIR)/dont_use.mk

# Inputs of each stage, by content
RTL_FILES := $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
SDC_FILES := $(FLOW_DIR)/constraints/tpa_func.sdc /opt/signoff/sdc.tcl
COMMON := $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/scripts/open.tcl $(FLOW_DIR)/scripts/util.tcl $(SDC_FILES)
SYNTH_INPUTS := $(RTL_FILES) $(FLOW_DIR)/config.mk $(FLOW_DIR)/dont_use.mk
FLOORPLAN_INPUTS := $(NETLIST) $(COMMON) $(addprefix $(FLOW_DIR)/scripts/,floorplan.tcl scan_swap.tcl pdn.tcl pins.tcl)
PLACE_INPUTS := $(RUN_DIR)/2_floorplan.odb $(COMMON) $(addprefix $(FLOW_DIR)/scripts/,place.tcl scan_stitch.tcl)
REPAIR_INPUTS := $(RUN_DIR)/3_place.odb $(COMMON) $(FLOW_DIR)/scripts/repair.tcl
DETAIL_INPUTS := $(RUN_DIR)/4_repair.odb $(COMMON) $(FLOW_DIR)/scripts/detail_place.tcl

.PHONY: all synth floorplan place repair detail ci check clean FORCE
all: detail

# Stamp a stage's inputs
# A stamp is rewritten only when the checksums differ, so a stage reruns when the
# content of an input changes and never for a date alone.
$(RUN_DIR)/%.sum: FORCE
	@mkdir -p $(LOG_DIR)
	@md5sum $($(shell echo $* | tr a-z A-Z)_INPUTS) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(RUN_DIR)/floorplan.sum: $(NETLIST)
$(RUN_DIR)/place.sum: $(RUN_DIR)/2_floorplan.odb
$(RUN_DIR)/repair.sum: $(RUN_DIR)/3_place.odb
$(RUN_DIR)/detail.sum: $(RUN_DIR)/4_repair.odb

# Synthesize with ORFS
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(RUN_DIR)/synth.sum
	@echo "tpa: synthesis"
	$(MAKE) -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
	  WORK_HOME=$(BUILD_DIR)/orfs FLOW_VARIANT=$(VARIANT) clean_synth
	$(MAKE) -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
	  WORK_HOME=$(BUILD_DIR)/orfs FLOW_VARIANT=$(VARIANT) \
	  DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth 2>&1 | tee $(LOG_DIR)/synth.log
	@touch $@

# Floorplan, pins, taps, power grid and scan flops
floorplan: $(RUN_DIR)/2_floorplan.odb
$(RUN_DIR)/2_floorplan.odb: $(RUN_DIR)/floorplan.sum
	@rm -f $(RUN_DIR)/figures.txt
	$(OPENROAD) $(FLOW_DIR)/scripts/floorplan.tcl 2>&1 | tee $(LOG_DIR)/floorplan.log
	@test -s $@ -a $@ -nt $<

# Timing-driven global placement and scan stitching
place: $(RUN_DIR)/3_place.odb
$(RUN_DIR)/3_place.odb: $(RUN_DIR)/place.sum
	$(OPENROAD) $(FLOW_DIR)/scripts/place.tcl 2>&1 | tee $(LOG_DIR)/place.log
	@test -s $@ -a $@ -nt $<

# Design and setup repair
repair: $(RUN_DIR)/4_repair.odb
$(RUN_DIR)/4_repair.odb: $(RUN_DIR)/repair.sum
	$(OPENROAD) $(FLOW_DIR)/scripts/repair.tcl 2>&1 | tee $(LOG_DIR)/repair.log
	@test -s $@ -a $@ -nt $<

# Detailed placement
detail: $(RUN_DIR)/5_detail.odb
$(RUN_DIR)/5_detail.odb: $(RUN_DIR)/detail.sum
	$(OPENROAD) $(FLOW_DIR)/scripts/detail_place.tcl 2>&1 | tee $(LOG_DIR)/detail.log
	@test -s $@ -a $@ -nt $<

# Continuous integration through global placement
# CI floorplans and places the synthesized netlist in a folder of its own, so that it
# never touches the stages of a sign-off run. It places with the flow's script but
# without the timing-driven passes (place_ci.tcl), which none of its checks needs.
CI_RUN_DIR := $(BUILD_DIR)/ci
CI_LOG_DIR := $(CI_RUN_DIR)/logs
CI_ODB := $(CI_RUN_DIR)/3_place.odb
CI_INPUTS := $(NETLIST) $(COMMON) $(addprefix $(FLOW_DIR)/scripts/,floorplan.tcl scan_swap.tcl pdn.tcl pins.tcl \
  place.tcl place_ci.tcl scan_stitch.tcl)
.PHONY: ci_place ci_func ci_scan_shift ci_floorplan

ci_place: $(CI_ODB)
$(CI_ODB): $(CI_INPUTS)
	@mkdir -p $(CI_LOG_DIR)
	@rm -f $(CI_RUN_DIR)/figures.txt
	RUN_DIR=$(CI_RUN_DIR) $(OPENROAD) $(FLOW_DIR)/scripts/floorplan.tcl 2>&1 | tee $(CI_LOG_DIR)/floorplan.log
	RUN_DIR=$(CI_RUN_DIR) $(OPENROAD) $(FLOW_DIR)/scripts/place_ci.tcl 2>&1 | tee $(CI_LOG_DIR)/place.log
	@test -s $@ -a $@ -nt $(CI_RUN_DIR)/2_floorplan.odb

# Check the placed design, the three checks side by side
# Any STA warning while the constraints are read fails the run, such as a query that
# matches nothing.
ci: ci_func ci_scan_shift ci_floorplan
ci_func ci_scan_shift: ci_%: $(CI_ODB)
	RUN_DIR=$(CI_RUN_DIR) MODE=$* $(OPENROAD) $(FLOW_DIR)/scripts/ci_check.tcl 2>&1 | tee $(CI_LOG_DIR)/ci_$*.log
	! grep -H "WARNING STA-" $(CI_LOG_DIR)/ci_$*.log
ci_floorplan: $(CI_ODB)
	RUN_DIR=$(CI_RUN_DIR) $(OPENROAD) $(PROJECT_DIR)/scripts/check_floorplan.tcl 2>&1 | tee $(CI_LOG_DIR)/check_floorplan.log

# Floorplan and scan targets on the latest database
check:
	$(OPENROAD) $(PROJECT_DIR)/scripts/check_floorplan.tcl

clean:
	rm -rf $(RUN_DIR)

# Stages after detailed placement
CTS_INPUTS := $(RUN_DIR)/5_detail.odb $(COMMON) $(FLOW_DIR)/scripts/cts.tcl $(FLOW_DIR)/scripts/scan_ends.tcl
GLOBAL_ROUTE_INPUTS := $(RUN_DIR)/6_cts.odb $(COMMON) $(FLOW_DIR)/scripts/global_route.tcl
DETAIL_ROUTE_INPUTS := $(RUN_DIR)/7_global_route.odb $(COMMON) $(FLOW_DIR)/scripts/detail_route.tcl
ECO_INPUTS := $(RUN_DIR)/8_detail_route.odb $(COMMON) $(addprefix $(FLOW_DIR)/scripts/,eco.tcl eco_route.tcl eco_util.tcl extract.tcl)
FINISH_INPUTS := $(RUN_DIR)/9_eco.odb $(COMMON) $(FLOW_DIR)/scripts/finish.tcl
CLOCK_REPORT := $(PROJECT_DIR)/scripts/clock_report.tcl

.PHONY: cts global_route detail_route eco finish clock_report

$(RUN_DIR)/cts.sum: $(RUN_DIR)/5_detail.odb
$(RUN_DIR)/global_route.sum: $(RUN_DIR)/6_cts.odb
$(RUN_DIR)/detail_route.sum: $(RUN_DIR)/7_global_route.odb
$(RUN_DIR)/eco.sum: $(RUN_DIR)/8_detail_route.odb
$(RUN_DIR)/finish.sum: $(RUN_DIR)/9_eco.odb

# Clock trees, then setup and hold repair
cts: $(RUN_DIR)/6_cts.odb
$(RUN_DIR)/6_cts.odb: $(RUN_DIR)/cts.sum
	$(OPENROAD) $(FLOW_DIR)/scripts/cts.tcl 2>&1 | tee $(LOG_DIR)/cts.log
	@test -s $@ -a $@ -nt $<
	ODB=$@ $(OPENROAD) $(CLOCK_REPORT) 2>&1 | tee $(LOG_DIR)/clock_report.log

# Insertion delay and skew of any stage's tree, at either corner
CLOCK_ODB ?= $(RUN_DIR)/6_cts.odb
CLOCK_CORNER ?= slow
clock_report:
	ODB=$(CLOCK_ODB) CORNER=$(CLOCK_CORNER) $(OPENROAD) $(CLOCK_REPORT) 2>&1 \
	  | tee $(LOG_DIR)/clock_report_$(notdir $(basename $(CLOCK_ODB)))_$(CLOCK_CORNER).log

# Global route
global_route: $(RUN_DIR)/7_global_route.odb
$(RUN_DIR)/7_global_route.odb: $(RUN_DIR)/global_route.sum
	$(OPENROAD) $(FLOW_DIR)/scripts/global_route.tcl 2>&1 | tee $(LOG_DIR)/global_route.log
	@test -s $@ -a $@ -nt $<

# Antenna check and detailed route
# The router runs to the end: to zero violations or its last iteration. A trial can
# stop it after a given iteration with DETAIL_ROUTE_END_ITER.
DETAIL_ROUTE_END_ITER ?=
detail_route: $(RUN_DIR)/8_detail_route.odb
$(RUN_DIR)/8_detail_route.odb: $(RUN_DIR)/detail_route.sum
	DETAIL_ROUTE_END_ITER=$(DETAIL_ROUTE_END_ITER) $(OPENROAD) $(FLOW_DIR)/scripts/detail_route.tcl 2>&1 | tee $(LOG_DIR)/detail_route.log
	@test -s $@ -a $@ -nt $<

# Slew, setup and hold repair on the extracted route, with the changed nets routed
# The router runs to the end, as in the stage before, unless ECO_ROUTE_END_ITER stops it.
ECO_ROUTE_END_ITER ?=
eco: $(RUN_DIR)/9_eco.odb
$(RUN_DIR)/9_eco.odb: $(RUN_DIR)/eco.sum
	ECO_ROUTE_END_ITER=$(ECO_ROUTE_END_ITER) $(OPENROAD) $(FLOW_DIR)/scripts/eco.tcl 2>&1 | tee $(LOG_DIR)/eco.log
	@test -s $@ -a $@ -nt $<

# Fill, final database, netlist and DEF
finish: $(RUN_DIR)/final.gds
$(RUN_DIR)/final.odb: $(RUN_DIR)/finish.sum
	$(OPENROAD) $(FLOW_DIR)/scripts/finish.tcl 2>&1 | tee $(LOG_DIR)/finish.log
	@test -s $@ -a $@ -nt $<

# Stream the GDS with KLayout
# The technology file names its LEFs relative to the DEF's folder, so it is written
# beside the DEF. Without that the GDS loses its vias with only a warning. The DEF
# streamed is cleared of the router's end stubs, which KLayout would join into the
# wire before them and so cut that wire's end extension.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
$(RUN_DIR)/final.gds: $(RUN_DIR)/final.odb $(FLOW_DIR)/scripts/stream_def.py
	python3 $(FLOW_DIR)/scripts/stream_def.py $(RUN_DIR)/final.def $(RUN_DIR)/final.stream.def | tail -1
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(RUN_DIR)/klayout.lyt \
	  --reference-dir $(RUN_DIR) --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=tpa -rd in_def=$(RUN_DIR)/final.stream.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	  -rd seal_file= -rd layer_map= -rd out_file=$(RUN_DIR)/final.tmp.gds -rd tech_file=$(RUN_DIR)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOG_DIR)/gds.log
	mv $(RUN_DIR)/final.tmp.gds $@

# Hand-off views
include $(FLOW_DIR)/views.mk
