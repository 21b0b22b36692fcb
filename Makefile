# hussar-mgm build and checks

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PYTHON ?= python3
SIGNOFF ?= signoff

include tools/flow.mk
include tools/top.mk
include tools/equivalence.mk
include tools/checks.mk

.PHONY: all ci model cases bench signoff-early signoff-function tile-signoff top-signoff

all: ci

# Model and cases
model:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

# Testbench on the RTL in the simulator
bench:
	tests/run_bench.sh

# Sign-off checks that need no layout
signoff-function:
	$(SIGNOFF) run signoff/hussar_mgm.toml --only lock,design,bench --out build/signoff/function_top
	$(SIGNOFF) run signoff/mgm_tile.toml --only lock,design --out build/signoff/function_tile

# Constraints and taps before routing, on every level
signoff-early: tile-placed-def top-synth
	$(SIGNOFF) run signoff/mgm_tile.toml --early build/mgm_tile/placed.def --out build/signoff/early_tile
	$(SIGNOFF) run signoff/hussar_mgm.toml --early build/hussar_mgm/synth/hussar_mgm.v --out build/signoff/early_top

# Continuous integration
ci:
	tests/ci.sh
