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
	cd $(PROJECT_DIR) && signoff run signoff/tpa_dual.toml --early build/tpa_dual/synth.v

# Sources and testbench
function:
	@echo "tpa_dual: lock, design and bench"
	cd $(PROJECT_DIR) && signoff run signoff/tpa_dual.toml --only lock,design,bench,mutants

# Continuous integration, both runs even when one fails
ci:
	$(MAKE) -k early function

clean:
	rm -rf $(BUILD_DIR)/lib $(NETLIST) $(BUILD_DIR)/tpa_ports.sv $(BUILD_DIR)/synth.log $(BUILD_DIR)/synth_stat.txt
