# Dual top synthesis and checks

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)
BUILD_DIR := $(PROJECT_DIR)/build/tpa_dual
LIB_DIR := $(BUILD_DIR)/lib
PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
NETLIST := $(BUILD_DIR)/synth.v

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# The slow-corner LVT libraries that come gzipped
PACKED_LIBS := asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120 asap7sc7p5t_AO_LVT_SS_nldm_211120 \
  asap7sc7p5t_OA_LVT_SS_nldm_211120 asap7sc7p5t_INVBUF_LVT_SS_nldm_220122
LIBS := $(addprefix $(LIB_DIR)/,$(addsuffix .lib,$(PACKED_LIBS)))

# Only the top's own RTL is read; the block enters by its port list
RTL_FILES := $(addprefix $(PROJECT_DIR)/rtl/,tpa_pkg.sv tpa.sv tpa_reset_sync.sv tpa_register_slice.sv tpa_dual.sv)

.PHONY: all synth early function ci clean
all: synth early

# Unpack the cell libraries
$(LIB_DIR)/%.lib: $(PLATFORM_LIB)/%.lib.gz
	@mkdir -p $(LIB_DIR)
	@echo "tpa_dual: unpacking $*"
	zcat $< > $@

# Synthesize the top with tpa as a black box
synth: $(NETLIST)
$(NETLIST): $(RTL_FILES) $(FLOW_DIR)/synth.tcl $(LIBS)
	@echo "tpa_dual: synthesis"
	cd $(PROJECT_DIR) && yosys -q -c $(FLOW_DIR)/synth.tcl -l $(BUILD_DIR)/synth.log
	@grep -E "^ +[0-9]+ +[0-9.]+ +cells$$" $(BUILD_DIR)/synth_stat.txt

# Constraints of both modes on the synthesized netlist
early: $(NETLIST)
	@echo "tpa_dual: early sign-off"
	cd $(PROJECT_DIR) && signoff run signoff/tpa_dual.toml --early build/tpa_dual/synth.v --out build/signoff/ci_early_dual

# Sources and testbench
function:
	@echo "tpa_dual: lock, design and bench"
	cd $(PROJECT_DIR) && signoff run signoff/tpa_dual.toml --only lock,design,bench,mutants --out build/signoff/ci_function_dual

# Continuous integration, both runs even when one fails
ci:
	$(MAKE) -k early function

clean:
	rm -rf $(BUILD_DIR)/lib $(NETLIST) $(BUILD_DIR)/tpa_ports.sv $(BUILD_DIR)/synth.log $(BUILD_DIR)/synth_stat.txt
	rm -rf $(RUN_DIR)

# Layout of the top

# Views of the hardened block
# The default is the block's hand-off folder, with a setup and a hold view at each
# corner. An earlier set, from an unfinished block, can stand in with VIEW_DIR and a
# VARIANT of its own. Its one model a corner is then given as both views, for
# example BLOCK_LIB_SLOW_SETUP and BLOCK_LIB_SLOW_HOLD both tpa_slow.lib.
VIEW_DIR ?= $(PROJECT_DIR)/build/flow/base/views
BLOCK_LEF ?= $(VIEW_DIR)/tpa.lef
BLOCK_LIB_SLOW_SETUP ?= $(VIEW_DIR)/tpa_slow_setup.lib
BLOCK_LIB_SLOW_HOLD ?= $(VIEW_DIR)/tpa_slow_hold.lib
BLOCK_LIB_FAST_SETUP ?= $(VIEW_DIR)/tpa_fast_setup.lib
BLOCK_LIB_FAST_HOLD ?= $(VIEW_DIR)/tpa_fast_hold.lib
BLOCK_GDS ?= $(VIEW_DIR)/tpa.gds
VARIANT ?= base
RUN_DIR := $(BUILD_DIR)/$(VARIANT)
LOG_DIR := $(RUN_DIR)/logs
export FLOW_HOME RUN_DIR NETLIST BLOCK_LEF BLOCK_LIB_SLOW_SETUP BLOCK_LIB_SLOW_HOLD BLOCK_LIB_FAST_SETUP BLOCK_LIB_FAST_HOLD
export TMPDIR := /tmp
OPENROAD := openroad -no_init -exit
SCRIPT_DIR := $(FLOW_DIR)/scripts

# Inputs of each stage, by content
VIEWS := $(BLOCK_LEF) $(BLOCK_LIB_SLOW_SETUP) $(BLOCK_LIB_SLOW_HOLD) $(BLOCK_LIB_FAST_SETUP) $(BLOCK_LIB_FAST_HOLD)
COMMON := $(FLOW_DIR)/settings.tcl $(SCRIPT_DIR)/open.tcl $(SCRIPT_DIR)/util.tcl \
  $(PROJECT_DIR)/flow/scripts/util.tcl $(PROJECT_DIR)/flow/constraints/tpa_dual_func.sdc /opt/signoff/sdc.tcl $(VIEWS)
FLOORPLAN_INPUTS := $(NETLIST) $(COMMON) $(addprefix $(SCRIPT_DIR)/,floorplan.tcl scan_swap.tcl pdn.tcl bumps.tcl pins.tcl)
PLACE_INPUTS := $(RUN_DIR)/2_floorplan.odb $(COMMON) $(addprefix $(SCRIPT_DIR)/,place.tcl scan_stitch.tcl)
CTS_INPUTS := $(RUN_DIR)/3_place.odb $(COMMON) $(SCRIPT_DIR)/cts.tcl
GLOBAL_ROUTE_INPUTS := $(RUN_DIR)/4_cts.odb $(COMMON) $(SCRIPT_DIR)/global_route.tcl
DETAIL_ROUTE_INPUTS := $(RUN_DIR)/5_global_route.odb $(COMMON) $(SCRIPT_DIR)/detail_route.tcl $(PROJECT_DIR)/flow/scripts/extract.tcl
AXI_ROUTES_INPUTS := $(RUN_DIR)/6_detail_route.odb $(FLOW_DIR)/settings.tcl $(PROJECT_DIR)/flow/scripts/util.tcl \
  $(SCRIPT_DIR)/check_axi_routes.tcl
FINISH_INPUTS := $(RUN_DIR)/6_detail_route.odb $(COMMON) $(SCRIPT_DIR)/finish.tcl
GDS_INPUTS := $(RUN_DIR)/final.def $(BLOCK_GDS) $(BLOCK_LEF) $(PROJECT_DIR)/flow/scripts/stream_def.py

.PHONY: layout floorplan bumps place cts global_route detail_route axi_routes finish gds early_views FORCE
layout: gds

# Stamp a stage's inputs
# A stamp is rewritten only when the checksums differ, so a stage reruns when the
# content of an input changes and never for a date alone.
$(RUN_DIR)/%.sum: FORCE
	@mkdir -p $(LOG_DIR)
	@md5sum $($(shell echo $* | tr a-z A-Z)_INPUTS) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(RUN_DIR)/floorplan.sum: $(NETLIST)
$(RUN_DIR)/place.sum: $(RUN_DIR)/2_floorplan.odb $(RUN_DIR)/bumps.checked
$(RUN_DIR)/cts.sum: $(RUN_DIR)/3_place.odb
$(RUN_DIR)/global_route.sum: $(RUN_DIR)/4_cts.odb
$(RUN_DIR)/detail_route.sum: $(RUN_DIR)/5_global_route.odb
$(RUN_DIR)/axi_routes.sum: $(RUN_DIR)/6_detail_route.odb
$(RUN_DIR)/finish.sum: $(RUN_DIR)/6_detail_route.odb $(RUN_DIR)/axi_routes.checked
$(RUN_DIR)/gds.sum: $(RUN_DIR)/final.odb

# Floorplan, instances, blockages, power grid, bumps, pins and scan flops
floorplan: $(RUN_DIR)/2_floorplan.odb $(RUN_DIR)/bumps.checked
$(RUN_DIR)/2_floorplan.odb: $(RUN_DIR)/floorplan.sum
	@rm -f $(RUN_DIR)/figures.txt $(RUN_DIR)/bumps.checked
	$(OPENROAD) $(SCRIPT_DIR)/floorplan.tcl 2>&1 | tee $(LOG_DIR)/floorplan.log
	@test -s $@ -a $@ -nt $<

# Hold the committed bump feed points to the floorplan's
# signoff reads the committed copy, so that a clean checkout has it. Any change to
# the die, the M9 straps or the bump settings stops here until the copy is renewed.
BUMP_FILE := $(PROJECT_DIR)/signoff/tpa_dual_bumps.toml
$(RUN_DIR)/bumps.checked: $(RUN_DIR)/2_floorplan.odb $(BUMP_FILE)
	@echo "tpa_dual: comparing $(BUMP_FILE) with the floorplan's bumps"
	@cmp $(RUN_DIR)/bumps.toml $(BUMP_FILE) || \
	  { echo "tpa_dual: the committed bump feed points differ from the floorplan's; run make -C flow/tpa_dual bumps"; exit 1; }
	@touch $@

# Renew the committed bump feed points from the floorplan
bumps: $(RUN_DIR)/2_floorplan.odb
	cp $(RUN_DIR)/bumps.toml $(BUMP_FILE)
	@touch $(RUN_DIR)/bumps.checked

# Placement of the port registers, scan chains, port buffers and repair
place: $(RUN_DIR)/3_place.odb
$(RUN_DIR)/3_place.odb: $(RUN_DIR)/place.sum
	$(OPENROAD) $(SCRIPT_DIR)/place.tcl 2>&1 | tee $(LOG_DIR)/place.log
	@test -s $@ -a $@ -nt $<

# Clock trees balanced with the instances, then setup and hold repair
cts: $(RUN_DIR)/4_cts.odb
$(RUN_DIR)/4_cts.odb: $(RUN_DIR)/cts.sum
	$(OPENROAD) $(SCRIPT_DIR)/cts.tcl 2>&1 | tee $(LOG_DIR)/cts.log
	@test -s $@ -a $@ -nt $<

# Global route
global_route: $(RUN_DIR)/5_global_route.odb
$(RUN_DIR)/5_global_route.odb: $(RUN_DIR)/global_route.sum
	$(OPENROAD) $(SCRIPT_DIR)/global_route.tcl 2>&1 | tee $(LOG_DIR)/global_route.log
	@test -s $@ -a $@ -nt $<

# Detailed route
# The router runs to the end, unless DETAIL_ROUTE_END_ITER stops it for a trial.
# Since the single-track M7 blockages at the instances' edges it ends at zero
# violations in four passes, before and after the clock balance.
DETAIL_ROUTE_END_ITER ?=
detail_route: $(RUN_DIR)/6_detail_route.odb
$(RUN_DIR)/6_detail_route.odb: $(RUN_DIR)/detail_route.sum
	DETAIL_ROUTE_END_ITER=$(DETAIL_ROUTE_END_ITER) $(OPENROAD) $(SCRIPT_DIR)/detail_route.tcl 2>&1 | tee $(LOG_DIR)/detail_route.log
	@test -s $@ -a $@ -nt $<

# AXI routes of u_channel0 over u_channel1
# Every net of the bus must cross u_channel1 on its reserved M7 tracks. A net that
# goes round or leaves the tracks over the instance stops the flow here, before the
# finish stage, and the report stays in reports/axi_routes.txt.
axi_routes: $(RUN_DIR)/axi_routes.checked
$(RUN_DIR)/axi_routes.checked: $(RUN_DIR)/axi_routes.sum
	@rm -f $@
	$(OPENROAD) $(SCRIPT_DIR)/check_axi_routes.tcl 2>&1 | tee $(LOG_DIR)/axi_routes.log
	@touch $@

# Fill, final database, netlist and DEF
finish: $(RUN_DIR)/final.odb
$(RUN_DIR)/final.odb: $(RUN_DIR)/finish.sum
	$(OPENROAD) $(SCRIPT_DIR)/finish.tcl 2>&1 | tee $(LOG_DIR)/finish.log
	@test -s $@ -a $@ -nt $<
$(RUN_DIR)/final.def: $(RUN_DIR)/final.odb

# Stream the GDS with KLayout, the block's GDS merged in
# The technology file names its LEFs relative to the DEF's folder, so it is written
# beside the DEF. Without that the GDS loses its vias with only a warning. The
# router's end stubs are taken out of the DEF first, as for the block.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
gds: $(RUN_DIR)/final.gds
$(RUN_DIR)/final.gds: $(RUN_DIR)/gds.sum
	python3 $(PROJECT_DIR)/flow/scripts/stream_def.py $(RUN_DIR)/final.def $(RUN_DIR)/final.stream.def | tail -1
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(RUN_DIR)/klayout.lyt \
	  --reference-dir $(RUN_DIR) --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  $(BLOCK_LEF)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=tpa_dual -rd in_def=$(RUN_DIR)/final.stream.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds $(BLOCK_GDS)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$(RUN_DIR)/final.tmp.gds -rd tech_file=$(RUN_DIR)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOG_DIR)/gds.log
	mv $(RUN_DIR)/final.tmp.gds $@

# Early views of an unfinished block
# Each corner is written in a session of its own, the slow one first, since it also
# builds the plain clock tree that the others read back.
BLOCK_ODB ?= $(PROJECT_DIR)/build/flow/base/5_detail.odb
EARLY_VIEW_DIR ?= $(BUILD_DIR)/provisional
early_views:
	@mkdir -p $(EARLY_VIEW_DIR)
	CORNER=slow VIEW_DIR=$(EARLY_VIEW_DIR) BLOCK_ODB=$(BLOCK_ODB) \
	  $(OPENROAD) $(SCRIPT_DIR)/block_views.tcl 2>&1 | tee $(EARLY_VIEW_DIR)/views_slow.log
	for corner in typical fast; do \
	  CORNER=$$corner VIEW_DIR=$(EARLY_VIEW_DIR) BLOCK_ODB=$(EARLY_VIEW_DIR)/tpa_cts.odb \
	    $(OPENROAD) $(SCRIPT_DIR)/block_views.tcl 2>&1 | tee $(EARLY_VIEW_DIR)/views_$$corner.log; \
	done
