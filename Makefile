# Parana-TPA build and checks

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export TMPDIR := /tmp

PLACED := build/flow/base/3_place.odb

.PHONY: ci size cases model-test map-size units bench xcheck function function-dual flow-ci early early-dual synth floorplan place repair detail

# Run everything that continuous integration runs
ci: model-test map-size function function-dual xcheck flow-ci size early early-dual

# Regenerate the test sectors from the model
cases:
	python3 model/gen_cases.py

# Check the model
model-test:
	python3 model/test_model.py

# Elaborate at TAPS 12 and 18, and see the store map check stop TAPS 20
map-size:
	scripts/check_map_size.sh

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

# Judge the benches and mutants with signoff
function:
	signoff run signoff/tpa.toml --only lock,design,bench,mutants

function-dual:
	$(MAKE) -C flow/tpa_dual function

# Run the block's flow through global placement with its checks
flow-ci:
	$(MAKE) -C flow ci

# Hold the synthesized netlist to the planned size
size: flow-ci
	signoff run signoff/tpa.toml --only size --out build/signoff/tpa.size

# Hold the constraints and taps to the limits before routing
early: flow-ci
	signoff run signoff/tpa.toml --early $(PLACED)

early-dual:
	$(MAKE) -C flow/tpa_dual synth early

# Flow stages of the block
synth floorplan place repair detail:
	$(MAKE) -C flow $@
