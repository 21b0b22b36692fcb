# Scan, four-state and flat timing checks

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_BUILD = $(CHECKS_ROOT)/build
CHECKS_TIMER ?= $(or $(LAYOUT_EXE),laypnr)
CHECKS_SIMULATE = $(CHECKS_ROOT)/tools/simulate.sh
THREADS ?= 4

# Reset pin of the four-state fault run
# This flag can only set itself through a condition that reads it, so without
# its reset it never leaves X, and in_tready follows it.
FOURSTATE_FAULT_FLOP ?= u_config_sync.primed

.PHONY: scan-tile scan-top scan-fault scan-spare-fault fourstate fourstate-rtl-tiles fourstate-fault \
    flat-timing-tile flat-timing-top flat-timing-fault

# Scan shift through every chain
scan-tile:
	SIMULATE=$(CHECKS_SIMULATE) THREADS=$(THREADS) tests/scan/run.sh tile

scan-top:
	SIMULATE=$(CHECKS_SIMULATE) THREADS=$(THREADS) tests/scan/run.sh top

# Break one chain of the tile, which the check must catch
scan-fault:
	@mkdir -p $(CHECKS_BUILD)/scan/fault
	python3 tests/scan/break_chain.py $(CHECKS_BUILD)/mgm_tile/final/mgm_tile.v $(CHECKS_BUILD)/scan/fault/mgm_tile.v
	-NETLIST=$(CHECKS_BUILD)/scan/fault/mgm_tile.v BUILD_DIR=$(CHECKS_BUILD)/scan/fault SIMULATE=$(CHECKS_SIMULATE) \
	    THREADS=$(THREADS) tests/scan/run.sh tile > $(CHECKS_BUILD)/scan/fault/run.log 2>&1
	@cat $(CHECKS_BUILD)/scan/fault/run.log
	@grep -q '^scan: FAIL, the simulated chains differ' $(CHECKS_BUILD)/scan/fault/run.log
	@grep -q '^0 passed, 2 failed' $(CHECKS_BUILD)/scan/fault/run.log
	@echo "scan-fault: the broken chain was caught"

# Load one spare flop's Q and untie another's SCE, which the check must catch
scan-spare-fault:
	@mkdir -p $(CHECKS_BUILD)/scan/spare_load $(CHECKS_BUILD)/scan/spare_enable
	for fault in load enable; do \
	    python3 tests/scan/load_spare.py --fault $$fault $(CHECKS_BUILD)/mgm_tile/final/mgm_tile.v \
	        $(CHECKS_BUILD)/scan/spare_$$fault/mgm_tile.v || exit 1; \
	    NETLIST=$(CHECKS_BUILD)/scan/spare_$$fault/mgm_tile.v BUILD_DIR=$(CHECKS_BUILD)/scan/spare_$$fault \
	        SIMULATE=$(CHECKS_SIMULATE) THREADS=$(THREADS) tests/scan/run.sh tile \
	        > $(CHECKS_BUILD)/scan/spare_$$fault/run.log 2>&1; \
	    cat $(CHECKS_BUILD)/scan/spare_$$fault/run.log; \
	done
	@grep -q '^trace: ERROR spare flop .* Q drives spare_' $(CHECKS_BUILD)/scan/spare_load/run.log
	@grep -q '^trace: ERROR spare flop .* SCE is on scan_en, not tied low' $(CHECKS_BUILD)/scan/spare_enable/run.log
	@grep -q '^scan: FAIL, the traced chains or spare flops break the rule' $(CHECKS_BUILD)/scan/spare_load/run.log
	@grep -q '^scan: FAIL, the traced chains or spare flops break the rule' $(CHECKS_BUILD)/scan/spare_enable/run.log
	@echo "scan-spare-fault: the loaded and the untied spare flop were caught"

# Four states after reset, gate-level top with routed or RTL tiles
fourstate:
	SIMULATE=$(CHECKS_SIMULATE) THREADS=$(THREADS) tests/fourstate/run.sh

fourstate-rtl-tiles:
	TILES=rtl SIMULATE=$(CHECKS_SIMULATE) THREADS=$(THREADS) tests/fourstate/run.sh

# Tie one reset pin off, which the check must catch
fourstate-fault:
	@mkdir -p $(CHECKS_BUILD)/fourstate/fault
	python3 tests/fourstate/tie_reset.py $(CHECKS_BUILD)/hussar_mgm/synth/hussar_mgm.v \
	    $(CHECKS_BUILD)/fourstate/fault/hussar_mgm.v $(FOURSTATE_FAULT_FLOP)
	-TILES=rtl TOP_NETLIST=$(CHECKS_BUILD)/fourstate/fault/hussar_mgm.v BUILD_DIR=$(CHECKS_BUILD)/fourstate/fault \
	    SIMULATE=$(CHECKS_SIMULATE) THREADS=$(THREADS) tests/fourstate/run.sh > $(CHECKS_BUILD)/fourstate/fault/run.log 2>&1
	@cat $(CHECKS_BUILD)/fourstate/fault/run.log
	@grep -q '^fourstate: in_tready .*FAIL' $(CHECKS_BUILD)/fourstate/fault/run.log
	@grep -q '^0 passed, 1 failed' $(CHECKS_BUILD)/fourstate/fault/run.log
	@echo "fourstate-fault: the missing reset was caught"

# Flat timing at sign-off's corners, one session a corner and mode
FLAT_TIMING_BUILD ?= $(CHECKS_BUILD)/timing
FLAT_TILE_SIGNOFF = $(abspath $(or $(TILE_SIGNOFF_DIR),$(CHECKS_BUILD)/mgm_tile/extracted))

flat-timing-tile:
	BUILD_DIR=$(FLAT_TIMING_BUILD) TIMER=$(CHECKS_TIMER) THREADS=$(THREADS) tests/timing/run_flat.sh tile

flat-timing-top:
	BUILD_DIR=$(FLAT_TIMING_BUILD) TIMER=$(CHECKS_TIMER) THREADS=$(THREADS) tests/timing/run_flat.sh top

# Drop the tile's parasitics, which the check must catch
flat-timing-fault:
	@mkdir -p $(FLAT_TIMING_BUILD)/fault
	-TILE_SIGNOFF_DIR=$(FLAT_TIMING_BUILD)/fault/absent TILE_NETLIST=$(FLAT_TILE_SIGNOFF)/layout/final.v \
	    TILE_DEF=$(FLAT_TILE_SIGNOFF)/layout/final.def BUILD_DIR=$(FLAT_TIMING_BUILD)/fault \
	    TIMER=$(CHECKS_TIMER) THREADS=$(THREADS) tests/timing/run_flat.sh tile > $(FLAT_TIMING_BUILD)/fault/run.log 2>&1
	@cat $(FLAT_TIMING_BUILD)/fault/run.log
	@test "$$(grep -c '^flat: ERROR missing .*/absent/parasitics/.*\.spef' $(FLAT_TIMING_BUILD)/fault/run.log)" -eq 4
	@grep -q '^1 passed, 4 failed' $(FLAT_TIMING_BUILD)/fault/run.log
	@echo "flat-timing-fault: the missing parasitics were caught"

# Cell groups of a top database, with the changes since an earlier stage
CELLS_ODB ?= $(CHECKS_BUILD)/hussar_mgm/final/hussar_mgm.odb
CELLS_BASE_ODB ?= $(CHECKS_BUILD)/hussar_mgm/orfs/results/ihp-sg13g2/hussar_mgm/base/1_synth.odb
.PHONY: cells-top
cells-top:
	CELLS_ODB=$(CELLS_ODB) CELLS_BASE_ODB=$(CELLS_BASE_ODB) CELLS_REPORT=$(CHECKS_BUILD)/cells/report.txt \
	    $(CHECKS_TIMER) -exit -no_init -threads $(THREADS) flow/hussar_mgm/report_cells.tcl
