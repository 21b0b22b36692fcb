# Own checks on the patched top


ECO_CHECKS = $(ECO_BUILD)/checks

# Spares that the ECO took into use, as its layout stage lists them
# An empty value means that no spare is used.
ECO_SPARES_USED ?= $(ECO_LAYOUT)/spares_used.txt

# Netlist and DEF under check, which you can point at a stand-in
ECO_SCAN_NETLIST ?= $(ECO_FINAL)/hussar_mgm.v
ECO_CHECK_DEF ?= $(ECO_FINAL)/hussar_mgm.def
ECO_START_NETLIST = $(TOP_FINAL)/hussar_mgm.v

.PHONY: eco-extract eco-scan eco-scan-fault eco-fourstate eco-check eco-flat-timing eco-antenna-strict

eco-extract:
	tests/extract_parasitics.sh hussar_mgm_eco

# Chains of the patched top against those of the ECO's start
# A metal-only ECO stitches nothing and logs no chain, so the start netlist is
# traced first, and the patched one must hold the same chains with the same
# flops in the same order.
eco-scan:
	@test -f $(ECO_START_NETLIST) || { echo "eco-scan: FAIL, no start netlist $(ECO_START_NETLIST)"; exit 1; }
	NETLIST=$(ECO_START_NETLIST) BUILD_DIR=$(ECO_CHECKS)/scan_start \
	    SIMULATE=$(CHECKS_SIMULATE) THREADS=$(THREADS) tests/scan/run.sh top
	NETLIST=$(ECO_SCAN_NETLIST) REFERENCE=$(ECO_CHECKS)/scan_start/top/chains.json SPARES_USED=$(ECO_SPARES_USED) \
	    BUILD_DIR=$(ECO_CHECKS)/scan SIMULATE=$(CHECKS_SIMULATE) THREADS=$(THREADS) tests/scan/run.sh top

# Break one chain of a copy of the checked netlist, which eco-scan must catch
eco-scan-fault:
	@mkdir -p $(ECO_CHECKS)/scan_fault
	python3 tests/scan/break_chain.py $(ECO_SCAN_NETLIST) $(ECO_CHECKS)/scan_fault/hussar_mgm.v
	-$(MAKE) --no-print-directory eco-scan ECO_SCAN_NETLIST=$(ECO_CHECKS)/scan_fault/hussar_mgm.v \
	    ECO_CHECKS=$(ECO_CHECKS)/scan_fault > $(ECO_CHECKS)/scan_fault/run.log 2>&1
	@grep '^trace: ERROR\|^scan: FAIL\|passed,' $(ECO_CHECKS)/scan_fault/run.log
	@grep -q '^trace: ERROR chain [0-9]*: flop [0-9]* from scan_in is .*, the reference has ' $(ECO_CHECKS)/scan_fault/run.log
	@grep -q '^scan: FAIL, the traced chains or spare cells break the rule' $(ECO_CHECKS)/scan_fault/run.log
	@echo "eco-scan-fault: the broken chain was caught against the start netlist's chains"

eco-fourstate:
	TOP_NETLIST=$(ECO_FINAL)/hussar_mgm.v BUILD_DIR=$(ECO_CHECKS)/fourstate \
	    SIMULATE=$(CHECKS_SIMULATE) THREADS=$(THREADS) tests/fourstate/run.sh

eco-check:
	SPARES_USED=$(ECO_SPARES_USED) $(ECO_ORFS) run RUN_SCRIPT=$(TOP_PROJECT)/flow/check_floorplan.tcl \
	    CHECK_DEF=$(ECO_CHECK_DEF) RUN_LOG_NAME_STEM=check_floorplan

eco-flat-timing:
	TOP_SIGNOFF_DIR=build/hussar_mgm_eco/extracted BUILD_DIR=$(ECO_CHECKS)/timing TIMER=$(CHECKS_TIMER) \
	    THREADS=$(THREADS) tests/timing/run_flat.sh top

eco-antenna-strict:
	GDS=$(ECO_FINAL)/hussar_mgm.gds BUILD_DIR=$(ECO_CHECKS)/antenna tests/antenna/run.sh

