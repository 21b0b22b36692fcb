# hussar-mgm build and checks

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PYTHON ?= python3
SIGNOFF ?= signoff

include tools/flow.mk
include tools/top.mk
include tools/equivalence.mk
include tools/checks.mk

.PHONY: all ci model cases bench signoff-early signoff-function layout signoff handoff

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

# Both levels from the netlists to GDS, the tile first
layout:
	$(MAKE) tile-ci tile-layout
	$(MAKE) top-ci top-layout

# Whole sign-off of both levels and the project's own checks
signoff: layout
	tests/run_signoff.sh

# Views for chip integration
HANDOFF = build/handoff
handoff: layout
	$(MAKE) tile-mode-sdc top-views
	mkdir -p $(HANDOFF)
	cp build/hussar_mgm/final/hussar_mgm.gds build/hussar_mgm/final/hussar_mgm.v \
	    build/hussar_mgm/final/hussar_mgm.spef build/hussar_mgm/views/hussar_mgm.lef \
	    build/hussar_mgm/views/hussar_mgm_*.lib build/hussar_mgm/views/hussar_mgm_*.sdc $(HANDOFF)/
	cp build/mgm_tile/final/mgm_tile.gds build/mgm_tile/final/mgm_tile.v \
	    build/mgm_tile/final/mgm_tile.spef build/mgm_tile/views/mgm_tile.lef \
	    build/mgm_tile/views/mgm_tile_*.lib build/mgm_tile/views/mgm_tile_*.sdc $(HANDOFF)/
	ls -l $(HANDOFF)

# Continuous integration
ci:
	tests/ci.sh
