# Synthesis settings for the block

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = tpa
export DESIGN_NICKNAME = tpa
export PLATFORM = asap7

# Sources, package first
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/tpa_pkg.sv \
  $(filter-out %/tpa_pkg.sv %/tpa_dual.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/tpa_func.sdc

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Map at the slow corner. LVT comes first, so flops and clock buffers are LVT.
# SLVT is loaded for timing repair only and is kept out of mapping by the dont-use
# list that the flow's Makefile passes on make's command line.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Keep every module, so that cells carry their module's name and small
# datapath modules are mapped on their own
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Leave adders to Yosys's own carry logic. The kit's FAx1 and HAxp5 map is slow at SS.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

export NUM_CORES = 4
