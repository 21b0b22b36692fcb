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

# Penalty register of the trace fault run
# Its input is tied low, so stage B adds P2 without its top bit.
FOURSTATE_TRACE_FAULT_FLOP ?= stage_b_p2[5]$$_DFF_P_

.PHONY: scan-tile scan-top scan-fault scan-spare-fault scan-spare-gate-fault floorplan-spare-fault fourstate fourstate-rtl-tiles fourstate-fault \
    fourstate-trace fourstate-trace-fault \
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
	@grep -q '^scan: FAIL, the traced chains or spare cells break the rule' $(CHECKS_BUILD)/scan/spare_load/run.log
	@grep -q '^scan: FAIL, the traced chains or spare cells break the rule' $(CHECKS_BUILD)/scan/spare_enable/run.log
	@echo "scan-spare-fault: the loaded and the untied spare flop were caught"

# Spare gate faults on the top's routed netlist, each of which the check must catch
# gate_load: a spare gate drives another; gate_untie: a spare gate's input
# on scan_en; listed_tied: a tied spare in the list of used spares;
# list_missing: a list that does not exist.
SPARE_FAULTS = $(CHECKS_BUILD)/scan/spare_gates
SPARE_FAULT_TOP = $(CHECKS_BUILD)/hussar_mgm/final/hussar_mgm.v
SPARE_FAULT_LISTED = spare_c01_nand2_0

scan-spare-gate-fault:
	@rm -rf $(SPARE_FAULTS)
	@mkdir -p $(addprefix $(SPARE_FAULTS)/,gate_load gate_untie listed_tied list_missing)
	python3 tests/scan/load_spare.py --fault gate-load --spare spare_c02_inv_0 --load spare_c02_nand2_1 \
	    $(SPARE_FAULT_TOP) $(SPARE_FAULTS)/gate_load/hussar_mgm.v
	python3 tests/scan/load_spare.py --fault gate-untie --spare spare_c03_nor2_0 --net scan_en \
	    $(SPARE_FAULT_TOP) $(SPARE_FAULTS)/gate_untie/hussar_mgm.v
	python3 tests/faults/list_spare.py $(SPARE_FAULTS)/listed_tied/spares_used.txt $(SPARE_FAULT_LISTED)
	for fault in gate_load gate_untie listed_tied list_missing; do \
	    case $$fault in \
	        gate_*) netlist=$(SPARE_FAULTS)/$$fault/hussar_mgm.v; list= ;; \
	        *) netlist=$(SPARE_FAULT_TOP); list=$(SPARE_FAULTS)/$$fault/spares_used.txt ;; \
	    esac; \
	    NETLIST=$$netlist SPARES_USED=$$list BUILD_DIR=$(SPARE_FAULTS)/$$fault \
	        SIMULATE=$(CHECKS_SIMULATE) THREADS=$(THREADS) tests/scan/run.sh top > $(SPARE_FAULTS)/$$fault/run.log 2>&1; \
	    echo "$$fault: exit $$?"; \
	    grep '^trace: ERROR\|^scan: FAIL\|passed,' $(SPARE_FAULTS)/$$fault/run.log; \
	done
	@grep -q '^trace: ERROR spare gate spare_c02_inv_0 Y drives spare_c02_nand2_1 pin A$$' $(SPARE_FAULTS)/gate_load/run.log
	@grep -q '^trace: ERROR spare gate spare_c03_nor2_0 A is on scan_en, not tied$$' $(SPARE_FAULTS)/gate_untie/run.log
	@grep -q '^trace: ERROR spare gate $(SPARE_FAULT_LISTED) is listed as used, but Y drives nothing$$' \
	    $(SPARE_FAULTS)/listed_tied/run.log
	@grep -q '^trace: ERROR list of used spares .* cannot be read' $(SPARE_FAULTS)/list_missing/run.log
	@for fault in gate_load gate_untie listed_tied list_missing; do \
	    grep -q '^scan: FAIL, the traced chains or spare cells break the rule' $(SPARE_FAULTS)/$$fault/run.log \
	        && grep -q '^1 passed, 1 failed' $(SPARE_FAULTS)/$$fault/run.log \
	        || { echo "scan-spare-gate-fault: $$fault was not caught"; exit 1; }; \
	done
	@echo "scan-spare-gate-fault: the loaded, the untied and the listed tied spare gate and the missing list were caught"

# The same faults on copies of the placed top's DEF, for the floorplan check
# The runs keep their logs apart from the layout's, whose records the scan
# check reads.
FLOORPLAN_FAULTS = $(CHECKS_BUILD)/floorplan/spare_gates
FLOORPLAN_FAULT_DEF = $(CHECKS_BUILD)/hussar_mgm/3_place.def

floorplan-spare-fault:
	@rm -rf $(FLOORPLAN_FAULTS)
	@mkdir -p $(addprefix $(FLOORPLAN_FAULTS)/,gate_load gate_untie listed_tied list_missing)
	cp $(FLOORPLAN_FAULT_DEF) $(FLOORPLAN_FAULTS)/gate_load/hussar_mgm.def
	python3 tests/faults/load_spare_gate.py $(FLOORPLAN_FAULTS)/gate_load/hussar_mgm.def spare_c02_inv_0 Y spare_c02_nand2_1 A
	cp $(FLOORPLAN_FAULT_DEF) $(FLOORPLAN_FAULTS)/gate_untie/hussar_mgm.def
	python3 tests/faults/untie_spare.py $(FLOORPLAN_FAULTS)/gate_untie/hussar_mgm.def scan_en spare_c03_nor2_0 A
	python3 tests/faults/list_spare.py $(FLOORPLAN_FAULTS)/listed_tied/spares_used.txt $(SPARE_FAULT_LISTED)
	for fault in gate_load gate_untie listed_tied list_missing; do \
	    case $$fault in \
	        gate_*) def=$(FLOORPLAN_FAULTS)/$$fault/hussar_mgm.def; list= ;; \
	        *) def=$(FLOORPLAN_FAULT_DEF); list=$(FLOORPLAN_FAULTS)/$$fault/spares_used.txt ;; \
	    esac; \
	    SPARES_USED=$$list $(TOP_ORFS) WORK_HOME=$(FLOORPLAN_FAULTS)/$$fault/orfs NUM_CORES=$(THREADS) run \
	        RUN_SCRIPT=$(CHECKS_ROOT)/flow/check_floorplan.tcl CHECK_DEF=$$def RUN_LOG_NAME_STEM=check_floorplan \
	        > $(FLOORPLAN_FAULTS)/$$fault/run.log 2>&1; \
	    echo "$$fault: exit $$?"; \
	    grep '^FAIL\|spares of\|^Floorplan check' $(FLOORPLAN_FAULTS)/$$fault/run.log; \
	done
	@grep -q '^FAIL: spare gate spare_c02_inv_0 Y drives spare_c02_nand2_1 pin A$$' $(FLOORPLAN_FAULTS)/gate_load/run.log
	@grep -q '^FAIL: spare gate spare_c03_nor2_0 A is on scan_en, not tied$$' $(FLOORPLAN_FAULTS)/gate_untie/run.log
	@grep -q '^FAIL: spare gate $(SPARE_FAULT_LISTED) is listed as used, but its output drives nothing$$' \
	    $(FLOORPLAN_FAULTS)/listed_tied/run.log
	@grep -q '^FAIL: list of used spares .* cannot be read' $(FLOORPLAN_FAULTS)/list_missing/run.log
	@for fault in gate_load gate_untie listed_tied list_missing; do \
	    grep -q '^Floorplan check: [0-9]* failures' $(FLOORPLAN_FAULTS)/$$fault/run.log \
	        || { echo "floorplan-spare-fault: $$fault was not caught"; exit 1; }; \
	done
	@echo "floorplan-spare-fault: the loaded, the untied and the listed tied spare gate and the missing list were caught"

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

# Unknown result data traced to its first registers, and runs from defined starts
fourstate-trace:
	SIMULATE=$(CHECKS_SIMULATE) THREADS=$(THREADS) tests/fourstate/trace.sh

# Tie one penalty register's input in a tile copy, which the defined starts must catch
fourstate-trace-fault:
	@mkdir -p $(CHECKS_BUILD)/fourstate/trace_fault
	python3 tests/fourstate/tie_pin.py $(CHECKS_BUILD)/mgm_tile/final/mgm_tile.v \
	    $(CHECKS_BUILD)/fourstate/trace_fault/mgm_tile.v '$(FOURSTATE_TRACE_FAULT_FLOP)' D 0
	-TILE_NETLIST=$(CHECKS_BUILD)/fourstate/trace_fault/mgm_tile.v BUILD_DIR=$(CHECKS_BUILD)/fourstate/trace_fault/run \
	    STARTS="random:1 0" SIMULATE=$(CHECKS_SIMULATE) THREADS=$(THREADS) tests/fourstate/trace.sh \
	    > $(CHECKS_BUILD)/fourstate/trace_fault/run.log 2>&1
	@grep -v '^    ' $(CHECKS_BUILD)/fourstate/trace_fault/run.log
	@grep -q 'does not match the reference' $(CHECKS_BUILD)/fourstate/trace_fault/run.log
	@grep -q '^0 passed, 1 failed' $(CHECKS_BUILD)/fourstate/trace_fault/run.log
	@echo "fourstate-trace-fault: the tied penalty register was caught"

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

# Tile port budgets on the routed top, at the slow corner
TILE_PORTS_BUILD ?= $(CHECKS_BUILD)/tile_ports
TILE_PORTS_RUN = TOP_FINAL=$(or $(TOP_FINAL),$(CHECKS_BUILD)/hussar_mgm/final) \
    TILE_FINAL=$(or $(TILE_FINAL),$(CHECKS_BUILD)/mgm_tile/final) \
    TILE_VIEWS=$(or $(TILE_VIEWS),$(CHECKS_BUILD)/mgm_tile/views) \
    TIMER=$(CHECKS_TIMER) THREADS=$(THREADS) tests/timing/run_tile_ports.sh

.PHONY: tile-ports tile-ports-fault
tile-ports:
	BUILD_DIR=$(TILE_PORTS_BUILD) $(TILE_PORTS_RUN)

# Delay one tile input by 2.5 ns and leave out the tile's parasitics, each of which the check must catch
TILE_PORTS_FAULTS = $(TILE_PORTS_BUILD)/fault

tile-ports-fault:
	@rm -rf $(TILE_PORTS_FAULTS)
	@mkdir -p $(TILE_PORTS_FAULTS)
	for fault in late_input missing_spef; do \
	    case $$fault in \
	        late_input) inputs=TOP_SDC=tests/faults/late_tile_input.sdc ;; \
	        missing_spef) inputs=TILE_SPEF=$(TILE_PORTS_FAULTS)/absent.spef ;; \
	    esac; \
	    env $$inputs BUILD_DIR=$(TILE_PORTS_FAULTS)/$$fault $(TILE_PORTS_RUN) > $(TILE_PORTS_FAULTS)/$$fault.log 2>&1; \
	    status=$$?; \
	    echo "$$fault: exit $$status"; \
	    grep '^tile-ports: \(ERROR\|FAIL\)' $(TILE_PORTS_FAULTS)/$$fault.log; \
	    test $$status -ne 0 || { echo "tile-ports-fault: the $$fault run passed"; exit 1; }; \
	done
	@grep -q '^tile-ports: FAIL u_tile_upright ctl_chunk\[0\] arrival [0-9.]* ns over 6\.000 ns (func mode)$$' \
	    $(TILE_PORTS_FAULTS)/late_input.log
	@grep -q '^tile-ports: FAIL, 1 failure and 0 errors' $(TILE_PORTS_FAULTS)/late_input.log
	@grep -q '^tile-ports: ERROR tile/free: missing .*/absent\.spef$$' $(TILE_PORTS_FAULTS)/missing_spef.log
	@echo "tile-ports-fault: the late input and the missing parasitics were caught"

# Cell groups of a top database, with their area and the changes since an earlier stage
CELLS_ODB ?= $(CHECKS_BUILD)/hussar_mgm/final/hussar_mgm.odb
CELLS_BASE_ODB ?= $(CHECKS_BUILD)/hussar_mgm/orfs/results/ihp-sg13g2/hussar_mgm/base/1_synth.odb
CELLS_REPORT ?= $(CHECKS_BUILD)/cells/report.txt
.PHONY: cells-top
cells-top:
	CELLS_ODB=$(CELLS_ODB) CELLS_BASE_ODB=$(CELLS_BASE_ODB) CELLS_REPORT=$(CELLS_REPORT) \
	    $(CHECKS_TIMER) -exit -no_init -threads $(THREADS) flow/hussar_mgm/report_cells.tcl

# Antenna diodes beside the tiles' and SRAMs' inputs and the tiles' loads
DIODES_ODB ?= $(CHECKS_BUILD)/hussar_mgm/final/hussar_mgm.odb
DIODES_FAULTS = $(CHECKS_BUILD)/diodes/fault
.PHONY: diodes-top diodes-fault
diodes-top:
	DIODES_ODB=$(DIODES_ODB) $(CHECKS_TIMER) -exit -no_init -threads $(THREADS) flow/hussar_mgm/check_diodes.tcl

# One diode removed from a live SRAM input, which the check must catch
diodes-fault:
	@mkdir -p $(DIODES_FAULTS)
	-DIODES_ODB=$(DIODES_ODB) DIODES_FAULT=1 $(CHECKS_TIMER) -exit -no_init -threads $(THREADS) \
	    flow/hussar_mgm/check_diodes.tcl > $(DIODES_FAULTS)/run.log 2>&1
	@grep '^diodes: ' $(DIODES_FAULTS)/run.log
	@grep -q '^diodes: FAIL .*/A_[A-Z_]*\[*[0-9]*\]*: no diode on ' $(DIODES_FAULTS)/run.log
	@grep -q '^0 passed, 1 failed' $(DIODES_FAULTS)/run.log
	@echo "diodes-fault: the missing diode was caught"

# Row buffer and cost broadcast nets routed beyond a multiple of their pin box
DETOURS_ODB ?= $(CHECKS_BUILD)/hussar_mgm/final/hussar_mgm.odb
DETOURS_RATIO ?= 2
DETOURS_REPORT ?= $(CHECKS_BUILD)/detours/report.txt
.PHONY: detours-top detours-fault
detours-top:
	DETOURS_ODB=$(DETOURS_ODB) DETOURS_RATIO=$(DETOURS_RATIO) DETOURS_REPORT=$(DETOURS_REPORT) \
	    $(CHECKS_TIMER) -exit -no_init -threads $(THREADS) flow/hussar_mgm/report_detours.tcl

# A placed database, a missing one and one row buffer renamed, each of which must stop the report
DETOURS_FAULTS = $(CHECKS_BUILD)/detours/fault
DETOURS_PLACED_ODB ?= $(CHECKS_BUILD)/hussar_mgm/orfs/results/ihp-sg13g2/hussar_mgm/base/3_place.odb
DETOURS_SYNTH_ODB ?= $(CHECKS_BUILD)/hussar_mgm/orfs/results/ihp-sg13g2/hussar_mgm/base/1_synth.odb

detours-fault:
	@rm -rf $(DETOURS_FAULTS)
	@mkdir -p $(DETOURS_FAULTS)
	FAULT_ODB=$(DETOURS_SYNTH_ODB) FAULT_UNIT=u_rb_upright FAULT_OUT=$(DETOURS_FAULTS)/renamed.odb \
	    $(CHECKS_TIMER) -exit -no_init tests/faults/rename_unit.tcl
	for fault in placed missing renamed; do \
	    case $$fault in \
	        placed) odb=$(DETOURS_PLACED_ODB) ;; \
	        missing) odb=$(DETOURS_FAULTS)/absent.odb ;; \
	        renamed) odb=$(DETOURS_FAULTS)/renamed.odb ;; \
	    esac; \
	    DETOURS_ODB=$$odb $(CHECKS_TIMER) -exit -no_init -threads $(THREADS) flow/hussar_mgm/report_detours.tcl \
	        > $(DETOURS_FAULTS)/$$fault.log 2>&1; \
	    status=$$?; \
	    echo "$$fault: exit $$status"; \
	    grep '^detours: ERROR' $(DETOURS_FAULTS)/$$fault.log; \
	    test $$status -ne 0 || { echo "detours-fault: the $$fault database ran through"; exit 1; }; \
	done
	@grep -q '^detours: ERROR .* nets have two or more pins and no routed wire' $(DETOURS_FAULTS)/placed.log
	@grep -q '^detours: ERROR no readable database in DETOURS_ODB$$' $(DETOURS_FAULTS)/missing.log
	@grep -q '^detours: ERROR no nets matched in group u_rb_upright$$' $(DETOURS_FAULTS)/renamed.log
	@echo "detours-fault: the placed, the missing and the renamed database were caught"
