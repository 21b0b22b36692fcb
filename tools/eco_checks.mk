# Own checks on the patched top


ECO_CHECKS = $(ECO_BUILD)/checks
ECO_CHAIN_LENGTHS = $(shell sed -n 's/^Scan chain scan_in\[\([0-9]*\)\] -> scan_out\[[0-9]*\]: \([0-9]*\) flops.*/\1=\2/p' $(ECO_LAYOUT)/eco.log)

.PHONY: eco-extract eco-scan eco-fourstate eco-check eco-flat-timing eco-antenna-strict

eco-extract:
	tests/extract_parasitics.sh hussar_mgm_eco

# The chain that the new registers joined expects the length that the ECO traced
eco-scan:
	@test -n "$(ECO_CHAIN_LENGTHS)" || { echo "eco-scan: no chain record in $(ECO_LAYOUT)/eco.log"; exit 1; }
	NETLIST=$(ECO_FINAL)/hussar_mgm.v LENGTHS="$(ECO_CHAIN_LENGTHS)" BUILD_DIR=$(ECO_CHECKS)/scan \
	    SIMULATE=$(CHECKS_SIMULATE) THREADS=$(THREADS) tests/scan/run.sh top

eco-fourstate:
	TOP_NETLIST=$(ECO_FINAL)/hussar_mgm.v BUILD_DIR=$(ECO_CHECKS)/fourstate \
	    SIMULATE=$(CHECKS_SIMULATE) THREADS=$(THREADS) tests/fourstate/run.sh

eco-check:
	$(ECO_ORFS) run RUN_SCRIPT=$(TOP_PROJECT)/flow/check_floorplan.tcl \
	    CHECK_DEF=$(ECO_FINAL)/hussar_mgm.def RUN_LOG_NAME_STEM=check_floorplan

eco-flat-timing:
	TOP_SIGNOFF_DIR=build/hussar_mgm_eco/extracted BUILD_DIR=$(ECO_CHECKS)/timing TIMER=$(CHECKS_TIMER) \
	    THREADS=$(THREADS) tests/timing/run_flat.sh top

eco-antenna-strict:
	GDS=$(ECO_FINAL)/hussar_mgm.gds BUILD_DIR=$(ECO_CHECKS)/antenna tests/antenna/run.sh

