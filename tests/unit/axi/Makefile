# AXI domain unit benches and lint

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/axi
RTL := $(ROOT)/rtl
BENCH_FLAGS := --binary --timing --timescale 1ns/1ps -j 2

.PHONY: all axi slice lint lint-dual

all: lint axi slice

axi:
	@echo "== tpa_axi_tb: building"
	verilator $(BENCH_FLAGS) --top-module tpa_axi_tb --Mdir $(BUILD)/axi_tb \
	  $(RTL)/tpa_pkg.sv $(RTL)/tpa_reset_sync.sv $(RTL)/tpa_axi.sv tpa_axi_tb.sv
	@echo "== tpa_axi_tb: running"
	$(BUILD)/axi_tb/Vtpa_axi_tb

slice:
	@echo "== tpa_register_slice_tb: building"
	verilator $(BENCH_FLAGS) --top-module tpa_register_slice_tb --Mdir $(BUILD)/slice_tb \
	  $(RTL)/tpa_register_slice.sv tpa_register_slice_tb.sv
	@echo "== tpa_register_slice_tb: running"
	$(BUILD)/slice_tb/Vtpa_register_slice_tb

# The package is linted with the whole block, where every constant has a reader
lint:
	@echo "== lint: tpa_reset_sync, tpa_register_slice, tpa_axi"
	verilator --lint-only -Wall $(RTL)/tpa_reset_sync.sv --top-module tpa_reset_sync
	verilator --lint-only -Wall $(RTL)/tpa_register_slice.sv --top-module tpa_register_slice
	verilator --lint-only -Wall -Wno-UNUSEDPARAM $(RTL)/tpa_pkg.sv $(RTL)/tpa_axi.sv --top-module tpa_axi
	yosys -q -p "read_slang $(RTL)/tpa_pkg.sv $(RTL)/tpa_reset_sync.sv $(RTL)/tpa_register_slice.sv $(RTL)/tpa_axi.sv; hierarchy -check; proc; check -assert"

# The macro and clock gate models come from the bench models
BLOCK := $(RTL)/tpa_pkg.sv $(filter-out $(RTL)/tpa_pkg.sv,$(wildcard $(RTL)/*.sv))
MODELS := $(ROOT)/tb/models/fakeram_256x64.sv $(ROOT)/tb/models/fakeram7_256x32.sv $(ROOT)/tb/models/ICGx1_ASAP7_75t_L.sv

lint-dual:
	@echo "== lint: tpa_dual with the whole block"
	verilator --lint-only -Wall $(BLOCK) $(MODELS) --top-module tpa_dual
	yosys -q -p "read_slang $(BLOCK) $(MODELS) --top tpa_dual; hierarchy -check; proc; check -assert"
