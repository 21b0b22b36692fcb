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

# Planted mutant of the threshold compare
# The mutant turns the selector's compare back into release 1.2's
# (best_cost > threshold). It passes only when the bench fails on the mutant,
# and every run that fails reports a threshold count that differs from its
# plan, so that a bench that cannot run does not pass.
MUTANT_BUILD = $(PROJECT_ROOT)/build/mutant_threshold
DESIGN_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/design.json"))["files"]))')

.PHONY: threshold-mutant

threshold-mutant:
	@rm -rf $(MUTANT_BUILD) && mkdir -p $(MUTANT_BUILD)/rtl
	cp $(addprefix $(PROJECT_ROOT)/,$(DESIGN_RTL)) $(MUTANT_BUILD)/rtl/
	patch -s -d $(MUTANT_BUILD) -p1 < tests/faults/threshold_compare.patch
	-RTL="$(addprefix $(MUTANT_BUILD)/rtl/,$(notdir $(DESIGN_RTL)))" BUILD_DIR=$(MUTANT_BUILD)/bench \
	    tests/run_bench.sh > $(MUTANT_BUILD)/summary.log 2>&1
	@cat $(MUTANT_BUILD)/summary.log
	@if ! grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed' $(MUTANT_BUILD)/summary.log; then \
	    echo "threshold-mutant: FAIL, the bench did not fail on the mutant"; exit 1; fi
	@for run in $$(sed -nE 's/^([a-z_]+) +FAIL .*/\1/p' $(MUTANT_BUILD)/summary.log); do \
	    if ! grep -q 'threshold rule counts differ' $(MUTANT_BUILD)/bench/$$run.log; then \
	        echo "threshold-mutant: FAIL, $$run failed without a threshold count error"; exit 1; fi; \
	done
	@echo "threshold-mutant: the bench failed on the mutant in these runs:"
	@grep -E '^[a-z_]+ +FAIL' $(MUTANT_BUILD)/summary.log

# Planted mutant of the threshold compare, one step early
# The mutant also sends code 63 when the minimum is one below the threshold.
# No locked case has such a minimum, so the locked bench passes it, and the
# selector's unit bench must catch it instead. The target passes only when
# the unit bench passes on rtl/ and fails on the mutant, every failed run with
# errors at a minimum one below the threshold alone.
MUTANT_EARLY_BUILD = $(PROJECT_ROOT)/build/mutant_threshold_early
MUTANT_EARLY_SIZE = SLOTS=20000 FOUR_STATE_SLOTS=2000

.PHONY: threshold-mutant-early

threshold-mutant-early:
	@rm -rf $(MUTANT_EARLY_BUILD) && mkdir -p $(MUTANT_EARLY_BUILD)/rtl
	cp $(PROJECT_ROOT)/rtl/mgm_selector.sv $(MUTANT_EARLY_BUILD)/rtl/
	patch -s -d $(MUTANT_EARLY_BUILD) -p1 < tests/faults/threshold_early.patch
	$(MUTANT_EARLY_SIZE) BUILD_DIR=$(MUTANT_EARLY_BUILD)/unchanged tests/selector/run_tests.sh \
	    > $(MUTANT_EARLY_BUILD)/unchanged.log 2>&1 || { cat $(MUTANT_EARLY_BUILD)/unchanged.log; \
	    echo "threshold-mutant-early: FAIL, the unit bench fails on rtl/"; exit 1; }
	@tail -n 1 $(MUTANT_EARLY_BUILD)/unchanged.log
	-$(MUTANT_EARLY_SIZE) SELECTOR_RTL=$(MUTANT_EARLY_BUILD)/rtl/mgm_selector.sv BUILD_DIR=$(MUTANT_EARLY_BUILD)/selector \
	    tests/selector/run_tests.sh > $(MUTANT_EARLY_BUILD)/summary.log 2>&1
	@cat $(MUTANT_EARLY_BUILD)/summary.log
	@failed=$$(sed -nE 's/^[0-9]+ passed, ([0-9]+) failed$$/\1/p' $(MUTANT_EARLY_BUILD)/summary.log); \
	runs=$$(sed -nE 's/^FAIL  ([a-z0-9_]+)  .*/\1/p' $(MUTANT_EARLY_BUILD)/summary.log); \
	if [ -z "$$failed" ] || [ "$$failed" -eq 0 ]; then \
	    echo "threshold-mutant-early: FAIL, the unit bench did not fail on the mutant"; exit 1; fi; \
	if [ "$$(echo $$runs | wc -w)" -ne "$$failed" ]; then \
	    echo "threshold-mutant-early: FAIL, $$failed failures, but not all of them are finished runs"; exit 1; fi; \
	for run in $$runs; do \
	    log=$(MUTANT_EARLY_BUILD)/selector/logs/$$run.log; \
	    if ! grep -q '^selector: FAIL, ' $$log || ! grep -q '^ERROR .*one below the threshold$$' $$log \
	        || grep '^ERROR' $$log | grep -vq 'one below the threshold$$'; then \
	        echo "threshold-mutant-early: FAIL, $$run failed without errors one below the threshold"; exit 1; fi; \
	done
	@echo "threshold-mutant-early: the unit bench failed on the mutant in these runs:"
	@grep -E '^FAIL  ' $(MUTANT_EARLY_BUILD)/summary.log

# Configuration crossing unit bench and its planted fault
# The fault is the crossing before the three-cycle wait, which passes every
# copy of the held register, torn or not, straight on to the pending
# configuration. The fault target passes only when the unit bench passes on
# rtl/ and fails on the fault, every failed run with torn or early pending
# words alone and the fixed list with torn ones. The fault commits each copy
# three edges early, which the update list sees as early words alone.
CONFIG_FAULT_BUILD = $(PROJECT_ROOT)/build/config_crossing_fault

.PHONY: config-crossing config-crossing-fault

config-crossing:
	tests/config_sync/run_tests.sh

config-crossing-fault:
	@rm -rf $(CONFIG_FAULT_BUILD) && mkdir -p $(CONFIG_FAULT_BUILD)/rtl
	cp $(PROJECT_ROOT)/rtl/mgm_config_sync.sv $(CONFIG_FAULT_BUILD)/rtl/
	patch -s -d $(CONFIG_FAULT_BUILD) -p1 < tests/faults/config_copy_unqualified.patch
	BUILD_DIR=$(CONFIG_FAULT_BUILD)/unchanged tests/config_sync/run_tests.sh \
	    > $(CONFIG_FAULT_BUILD)/unchanged.log 2>&1 || { cat $(CONFIG_FAULT_BUILD)/unchanged.log; \
	    echo "config-crossing-fault: FAIL, the unit bench fails on rtl/"; exit 1; }
	@tail -n 1 $(CONFIG_FAULT_BUILD)/unchanged.log
	-CONFIG_SYNC_RTL=$(CONFIG_FAULT_BUILD)/rtl/mgm_config_sync.sv BUILD_DIR=$(CONFIG_FAULT_BUILD)/config_sync \
	    tests/config_sync/run_tests.sh > $(CONFIG_FAULT_BUILD)/summary.log 2>&1
	@cat $(CONFIG_FAULT_BUILD)/summary.log
	@failed=$$(sed -nE 's/^[0-9]+ passed, ([0-9]+) failed$$/\1/p' $(CONFIG_FAULT_BUILD)/summary.log); \
	runs=$$(sed -nE 's/^FAIL  ([a-z0-9_]+)  .*/\1/p' $(CONFIG_FAULT_BUILD)/summary.log); \
	kind='^ERROR cycle [0-9]* (.*): (torn|early) pending word, '; \
	counts='s/^config_sync: FAIL, ([0-9]+) errors, ([0-9]+) torn pending cycles, ([0-9]+) early pending cycles$$/\1 \2 \3/p'; \
	if [ -z "$$failed" ] || [ "$$failed" -eq 0 ]; then \
	    echo "config-crossing-fault: FAIL, the unit bench did not fail on the fault"; exit 1; fi; \
	if [ "$$(echo $$runs | wc -w)" -ne "$$failed" ]; then \
	    echo "config-crossing-fault: FAIL, $$failed failures, but not all of them are finished runs"; exit 1; fi; \
	set -- $$(sed -nE "$$counts" $(CONFIG_FAULT_BUILD)/config_sync/logs/fixed.log) 0 0 0; \
	if [ "$$2" -eq 0 ]; then \
	    echo "config-crossing-fault: FAIL, the fixed list failed without torn pending words"; exit 1; fi; \
	for run in $$runs; do \
	    log=$(CONFIG_FAULT_BUILD)/config_sync/logs/$$run.log; \
	    set -- $$(sed -nE "$$counts" $$log) 0 0 0; \
	    if [ "$$1" -eq 0 ] || [ "$$1" -ne $$(($$2 + $$3)) ] || ! grep -Eq "$$kind" $$log \
	        || grep '^ERROR' $$log | grep -Evq "$$kind"; then \
	        echo "config-crossing-fault: FAIL, $$run failed without torn or early pending words alone"; exit 1; fi; \
	done
	@echo "config-crossing-fault: the unit bench failed on the fault in these runs:"
	@grep -E '^FAIL  ' $(CONFIG_FAULT_BUILD)/summary.log

# Planted mutant of the copy enable
# The mutant loads config_copy on every cycle while ring_running is high, so
# the commit takes the held register one cycle before it instead of the copy.
# Sign-off's mutant run on the top left it alive. The ring-reset tears of the
# unit bench also catch it, so the target also needs the update list, which
# has no ring reset, among the failed runs. It passes only when the unit bench
# passes on rtl/ and fails on the mutant, every failed run with torn or early
# pending words alone.
COPY_MUTANT_BUILD = $(PROJECT_ROOT)/build/config_copy_mutant

.PHONY: config-copy-mutant

config-copy-mutant:
	@rm -rf $(COPY_MUTANT_BUILD) && mkdir -p $(COPY_MUTANT_BUILD)/rtl
	cp $(PROJECT_ROOT)/rtl/mgm_config_sync.sv $(COPY_MUTANT_BUILD)/rtl/
	patch -s -d $(COPY_MUTANT_BUILD) -p1 < tests/faults/config_copy_always.patch
	BUILD_DIR=$(COPY_MUTANT_BUILD)/unchanged tests/config_sync/run_tests.sh \
	    > $(COPY_MUTANT_BUILD)/unchanged.log 2>&1 || { cat $(COPY_MUTANT_BUILD)/unchanged.log; \
	    echo "config-copy-mutant: FAIL, the unit bench fails on rtl/"; exit 1; }
	@tail -n 1 $(COPY_MUTANT_BUILD)/unchanged.log
	-CONFIG_SYNC_RTL=$(COPY_MUTANT_BUILD)/rtl/mgm_config_sync.sv BUILD_DIR=$(COPY_MUTANT_BUILD)/config_sync \
	    tests/config_sync/run_tests.sh > $(COPY_MUTANT_BUILD)/summary.log 2>&1
	@cat $(COPY_MUTANT_BUILD)/summary.log
	@failed=$$(sed -nE 's/^[0-9]+ passed, ([0-9]+) failed$$/\1/p' $(COPY_MUTANT_BUILD)/summary.log); \
	runs=$$(sed -nE 's/^FAIL  ([a-z0-9_]+)  .*/\1/p' $(COPY_MUTANT_BUILD)/summary.log); \
	kind='^ERROR cycle [0-9]* (.*): (torn|early) pending word, '; \
	counts='s/^config_sync: FAIL, ([0-9]+) errors, ([0-9]+) torn pending cycles, ([0-9]+) early pending cycles$$/\1 \2 \3/p'; \
	if [ -z "$$failed" ] || [ "$$failed" -eq 0 ]; then \
	    echo "config-copy-mutant: FAIL, the unit bench did not fail on the mutant"; exit 1; fi; \
	if [ "$$(echo $$runs | wc -w)" -ne "$$failed" ]; then \
	    echo "config-copy-mutant: FAIL, $$failed failures, but not all of them are finished runs"; exit 1; fi; \
	if ! echo $$runs | grep -qw updates; then \
	    echo "config-copy-mutant: FAIL, the update list did not fail on the mutant"; exit 1; fi; \
	for run in $$runs; do \
	    log=$(COPY_MUTANT_BUILD)/config_sync/logs/$$run.log; \
	    set -- $$(sed -nE "$$counts" $$log) 0 0 0; \
	    if [ "$$1" -eq 0 ] || [ "$$1" -ne $$(($$2 + $$3)) ] || ! grep -Eq "$$kind" $$log \
	        || grep '^ERROR' $$log | grep -Evq "$$kind"; then \
	        echo "config-copy-mutant: FAIL, $$run failed without torn or early pending words alone"; exit 1; fi; \
	done
	@echo "config-copy-mutant: the unit bench failed on the mutant in these runs:"
	@grep -E '^FAIL  ' $(COPY_MUTANT_BUILD)/summary.log

# The tile is reused as released: its routed DEF must be release 1.4's
TILE_RELEASED_DEF ?= build/mgm_tile/final/mgm_tile.def
TILE_RELEASED_SHA256 = a58dec4fd43b6eec6e12858e9f5a9a572ed32bc3e18cd978d2951addb52548c9
.PHONY: tile-released
tile-released:
	@test -f $(TILE_RELEASED_DEF) || { echo "tile-released: FAIL, $(TILE_RELEASED_DEF) is missing"; exit 1; }
	@sum=$$(sha256sum $(TILE_RELEASED_DEF) | cut -d' ' -f1); \
	if [ "$$sum" = "$(TILE_RELEASED_SHA256)" ]; then \
	    echo "tile-released: $(TILE_RELEASED_DEF) is release 1.4's routed tile"; \
	else \
	    echo "tile-released: FAIL, $(TILE_RELEASED_DEF) has SHA-256 $$sum, not release 1.4's $(TILE_RELEASED_SHA256)"; exit 1; \
	fi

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

# Sign-off's extraction of both levels, for the own checks and the hand-off
.PHONY: extract
extract:
	tests/extract_parasitics.sh mgm_tile
	tests/extract_parasitics.sh hussar_mgm

# Whole sign-off of the tile and of the top, and the project's own checks
# SIGNOFF_FLAGS=--release makes both runs release runs.
SIGNOFF_FLAGS ?=
signoff: layout
	SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" tests/run_signoff.sh

# Views for chip integration
# The parasitics and netlists are those of sign-off's extraction (make extract),
# and each Liberty view is written from the SPEF of its corner, the top's
# with the tile's hand-off views inside.
HANDOFF ?= build/handoff
HANDOFF_TILE_SIGNOFF ?= build/mgm_tile/extracted
HANDOFF_TOP_SIGNOFF ?= build/hussar_mgm/extracted
PYTHON_EXE ?= python3
handoff: layout
	$(MAKE) tile-mode-sdc tile-handoff-views TILE_EXTRACTED=$(abspath $(HANDOFF_TILE_SIGNOFF))
	$(MAKE) top-views top-handoff-views TOP_EXTRACTED=$(abspath $(HANDOFF_TOP_SIGNOFF))
	HANDOFF=$(HANDOFF) TILE_SIGNOFF=$(HANDOFF_TILE_SIGNOFF) TOP_SIGNOFF=$(HANDOFF_TOP_SIGNOFF) \
	    TILE_LIBERTY=build/mgm_tile/handoff_views TOP_LIBERTY=build/hussar_mgm/handoff_views \
	    TOP_FINAL=build/hussar_mgm/final TOP_VIEWS=build/hussar_mgm/views \
	    PYTHON_EXE=$(PYTHON_EXE) flow/scripts/handoff.sh

# Continuous integration
ci:
	tests/ci.sh

# Stricter antenna check
ANTENNA_BUILD = build/antenna
ANTENNA_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: antenna-strict antenna-strict-tile antenna-strict-fault antenna-drop-tile-diodes antenna-strict-near

antenna-strict:
	BUILD_DIR=$(ANTENNA_BUILD) tests/antenna/run.sh

# The same check on the top, listing every gate from a ratio of 100 up
antenna-strict-near:
	REPORT_FLOOR=100 BUILD_DIR=$(ANTENNA_BUILD)/near tests/antenna/run.sh

antenna-strict-tile:
	GDS=build/mgm_tile/final/mgm_tile.gds TOP_CELL=mgm_tile BUILD_DIR=$(ANTENNA_BUILD) tests/antenna/run.sh

# Leave out the diodes beside the tiles, which the check must catch
antenna-strict-fault:
	@mkdir -p $(ANTENNA_BUILD)/fault
	$(ANTENNA_PYTHON) tests/antenna/drop_diodes.py build/hussar_mgm/final/hussar_mgm.gds \
	    build/hussar_mgm/final/hussar_mgm.def $(ANTENNA_BUILD)/fault/hussar_mgm.gds
	-GDS=$(ANTENNA_BUILD)/fault/hussar_mgm.gds BUILD_DIR=$(ANTENNA_BUILD)/fault \
	    tests/antenna/run.sh > $(ANTENNA_BUILD)/fault/run.log 2>&1
	@cat $(ANTENNA_BUILD)/fault/run.log
	@grep -q '^antenna: hussar_mgm FAIL, violations above' $(ANTENNA_BUILD)/fault/run.log
	@grep -q '^0 passed, 1 failed' $(ANTENNA_BUILD)/fault/run.log
	@echo "antenna-strict-fault: the missing diodes were caught"

# Drop the router's diodes from the tile's GDS in place, for the planted fault
antenna-drop-tile-diodes:
	$(ANTENNA_PYTHON) tests/antenna/drop_diodes.py build/mgm_tile/final/mgm_tile.gds \
	    build/mgm_tile/final/mgm_tile.def build/mgm_tile/final/mgm_tile.gds --top mgm_tile --prefix ANTENNA_

# Cell density by channel of the placed top
.PHONY: top-channels
top-channels: build/hussar_mgm/3_place.def
	$(PYTHON) flow/scripts/report_channels.py --def $< --lef $(TOP_TILE_LEF) \
	    --output build/hussar_mgm/reports/channels_placed.txt

# Placed cells coloured by unit
PICTURES_BUILD = build/pictures
.PHONY: unit-pictures
unit-pictures: runs/pictures/hussar_mgm_units.png runs/pictures/mgm_tile_units.png

runs/pictures/mgm_tile_units.png: build/mgm_tile/final/mgm_tile.def flow/scripts/draw_units.py
	@mkdir -p $(PICTURES_BUILD) $(@D)
	$(PYTHON_EXE) flow/scripts/draw_units.py --design mgm_tile --def $< \
	    --output $(PICTURES_BUILD)/$(@F) > $(PICTURES_BUILD)/mgm_tile_units.log 2>&1 \
	    || { cat $(PICTURES_BUILD)/mgm_tile_units.log; exit 1; }
	@grep -E "cells in units|wrote" $(PICTURES_BUILD)/mgm_tile_units.log
	cp $(PICTURES_BUILD)/$(@F) $@

runs/pictures/hussar_mgm_units.png: build/hussar_mgm/final/hussar_mgm.def build/mgm_tile/views/mgm_tile.lef flow/scripts/draw_units.py
	@mkdir -p $(PICTURES_BUILD) $(@D)
	$(PYTHON_EXE) flow/scripts/draw_units.py --design hussar_mgm --def $< --lef build/mgm_tile/views/mgm_tile.lef \
	    --output $(PICTURES_BUILD)/$(@F) > $(PICTURES_BUILD)/hussar_mgm_units.log 2>&1 \
	    || { cat $(PICTURES_BUILD)/hussar_mgm_units.log; exit 1; }
	@grep -E "cells in units|wrote" $(PICTURES_BUILD)/hussar_mgm_units.log
	cp $(PICTURES_BUILD)/$(@F) $@

# Annealing search for a pair that fires the outside rule, outside CI
SEARCH_SECONDS ?= 1200
SEARCH_BUILD = build/eco/search
.PHONY: eco-search
eco-search:
	@mkdir -p $(SEARCH_BUILD)
	for shape in "1 12 10 8" "2 14 12 4" "3 10 9 16" "4 12 10 3"; do \
	    set -- $$shape; \
	    (cd $(SEARCH_BUILD) && $(PYTHON) $(PROJECT_ROOT)/eco/search_outside.py --source $(PROJECT_ROOT) \
	        --seed $$1 --width $$2 --height $$3 --levels $$4 --seconds $(SEARCH_SECONDS) > seed_$$1.log 2>&1) & \
	done; wait
	@tail -qn1 $(SEARCH_BUILD)/seed_*.log

# Opposed-ramp scenes built to fire the outside rule, outside CI
.PHONY: eco-ramp
eco-ramp:
	$(PYTHON) eco/ramp_scene.py --source . --p1 63 --p2 39
	$(PYTHON) eco/ramp_scene.py --source . --p1 0 --p2 39

# Minimum-area markers of the kit's extra DRC rules, measured on the real GDS
DRC_AREA_GDS ?= build/hussar_mgm/final/hussar_mgm.gds
DRC_AREA_RULE ?= M4.d
DRC_AREA_LAYER ?= 50/0
.PHONY: drc-area-markers
drc-area-markers:
	@test -n "$(DRC_AREA_REPORT)" || { echo "drc-area-markers: set DRC_AREA_REPORT"; exit 2; }
	$(PYTHON_EXE) tests/drc/area_markers.py --gds $(DRC_AREA_GDS) --cell hussar_mgm \
	    --report $(DRC_AREA_REPORT) --rule $(DRC_AREA_RULE) --layer $(DRC_AREA_LAYER)

# Where the power goes, from sign-off's power runs
# Make the runs first, each into its own folder:
#   signoff run signoff/hussar_mgm.toml --only power --out build/signoff/power_top
#   signoff run signoff/mgm_tile.toml --only power --out build/signoff/power_tile_left
#   signoff run signoff/mgm_tile_upleft.toml --only power --out build/signoff/power_tile_upleft
POWER_BUILD ?= build/power
POWER_TOP_RUN ?= build/signoff/power_top
POWER_TILE_RUNS ?= build/signoff/power_tile_left build/signoff/power_tile_upleft
POWER_TILE_LEF ?= build/mgm_tile/views/mgm_tile.lef
.PHONY: power-report power-sram power-faults

power-report:
	@mkdir -p $(POWER_BUILD)
	$(PYTHON) tests/power/breakdown.py --level top --run $(POWER_TOP_RUN) --lef $(POWER_TILE_LEF) > $(POWER_BUILD)/top_units.txt
	$(PYTHON) tests/power/clock_gating.py --run $(POWER_TOP_RUN) --lef $(POWER_TILE_LEF) > $(POWER_BUILD)/top_gating.txt
	$(PYTHON) tests/power/switching_nets.py --level top --run $(POWER_TOP_RUN) --lef $(POWER_TILE_LEF) > $(POWER_BUILD)/top_nets.txt
	@for run in $(POWER_TILE_RUNS); do \
	    name=$$(basename $$run); \
	    $(PYTHON) tests/power/breakdown.py --level tile --run $$run --lef $(POWER_TILE_LEF) > $(POWER_BUILD)/$${name}_units.txt || exit 1; \
	    $(PYTHON) tests/power/clock_gating.py --run $$run --lef $(POWER_TILE_LEF) > $(POWER_BUILD)/$${name}_gating.txt || exit 1; \
	    $(PYTHON) tests/power/switching_nets.py --level tile --run $$run --lef $(POWER_TILE_LEF) > $(POWER_BUILD)/$${name}_nets.txt || exit 1; \
	    echo "power-report: $$run done"; \
	done
	@echo "power-report: tables in $(POWER_BUILD)"

# SRAM pins in the workload, from the RTL with the probes bound in
power-sram:
	BUILD_DIR=$(POWER_BUILD) tests/power/sram_pins.sh
	$(PYTHON) tests/power/sram_pins.py --log $(POWER_BUILD)/sram_pins/sim.log --run $(POWER_TOP_RUN)

# Damaged inputs that every power script must refuse
power-faults: power-sram
	TOP_RUN=$(POWER_TOP_RUN) TILE_RUN=$(firstword $(POWER_TILE_RUNS)) TILE_LEF=$(POWER_TILE_LEF) \
	    BUILD_DIR=$(POWER_BUILD) tests/power/faults.sh

# RTL equivalence with the reference commit, clock gates read as enables
RTL_REFERENCE ?= d405692
RTL_EQUIVALENCE_BUILD = build/rtl_equivalence
RTL_CASES_BUILD = build/rtl_equivalence_cases
.PHONY: rtl-equivalence rtl-equivalence-fault rtl-equivalence-outside-fault rtl-equivalence-gate-case

rtl-equivalence:
	REFERENCE=$(RTL_REFERENCE) BUILD_DIR=$(RTL_EQUIVALENCE_BUILD) tests/equivalence/run.sh

# Both planted faults must make the check fail
rtl-equivalence-fault: rtl-equivalence-outside-fault
	REFERENCE=$(RTL_REFERENCE) BUILD_DIR=$(RTL_CASES_BUILD) tests/equivalence/case.sh fault_select_gate fail mgm_tile
	REFERENCE=$(RTL_REFERENCE) BUILD_DIR=$(RTL_CASES_BUILD) tests/equivalence/case.sh fault_column_count fail mgm_selector
	REFERENCE=$(RTL_REFERENCE) BUILD_DIR=$(RTL_CASES_BUILD) tests/equivalence/case.sh fault_pair_swap fail mgm_row_buffer

# No test fires the outside rule, so only the proof guards it: dropping the
# outside term from the selector's result must make the check fail
rtl-equivalence-outside-fault:
	REFERENCE=$(RTL_REFERENCE) BUILD_DIR=$(RTL_CASES_BUILD) tests/equivalence/case.sh fault_outside_term fail mgm_selector

rtl-equivalence-gate-case:
	BUILD_DIR=$(RTL_CASES_BUILD) tests/equivalence/gate_case.sh
