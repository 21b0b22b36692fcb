# Top-level layout

TOP_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
LAYOUT_EXE ?= $(shell command -v laypnr)
PICTURE_EXE ?= openroad

TOP_BUILD ?= $(TOP_PROJECT)/build/hussar_mgm
TOP_NETLIST ?= $(TOP_BUILD)/synth/hussar_mgm.v
TOP_LAYOUT_NETLIST ?= $(TOP_NETLIST)
TOP_SDC ?= $(TOP_PROJECT)/constraints/hussar_mgm.sdc
TOP_CONFIG = $(TOP_PROJECT)/flow/hussar_mgm/config.mk
TOP_SCRIPTS = $(TOP_PROJECT)/flow/hussar_mgm
TOP_RESULTS = $(TOP_BUILD)/orfs/results/ihp-sg13g2/hussar_mgm/base
TOP_LOGS = $(TOP_BUILD)/orfs/logs/ihp-sg13g2/hussar_mgm/base
TOP_PLACEHOLDER = $(TOP_BUILD)/placeholder

# Tile views: the tile flow's abstract and timing views, or a placeholder of
# the planned outline
TOP_TILE_LEF = $(firstword $(wildcard $(TOP_PROJECT)/build/mgm_tile/views/mgm_tile.lef) \
    $(TOP_PLACEHOLDER)/mgm_tile.lef)
TOP_TILE_VIEWS = $(TOP_TILE_LEF) $(addprefix $(dir $(TOP_TILE_LEF))mgm_tile_,slow.lib fast.lib)
TOP_TILE_GDS = $(wildcard $(TOP_PROJECT)/build/mgm_tile/final/mgm_tile.gds)

# The tile's own views are hashed into the stamps but never made from here, so
# that no top target rebuilds the tile. Only the placeholder has a rule.
TOP_TILE_MADE = $(filter $(TOP_PLACEHOLDER)/%,$(TOP_TILE_VIEWS))

TOP_FLOORPLAN_STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn

TOP_FLOORPLAN_INPUTS = $(TOP_LAYOUT_NETLIST) $(TOP_SDC) $(TOP_CONFIG) $(TOP_TILE_VIEWS) \
    $(addprefix $(TOP_SCRIPTS)/,floorplan.tcl scan_swap.tcl macro_place.tcl pin_place.tcl tapcell.tcl pdn.tcl \
        pdn_check.tcl fastroute.tcl tracks.tcl) \
    $(TOP_PROJECT)/flow/scripts/scan_swap.tcl
TOP_PLACE_INPUTS = $(TOP_BUILD)/2_4_floorplan_pdn.odb $(TOP_BUILD)/2_floorplan.sdc $(TOP_CONFIG) \
    $(TOP_SCRIPTS)/scan_stitch.tcl $(TOP_PROJECT)/flow/scripts/scan_stitch.tcl \
    $(TOP_PROJECT)/flow/scripts/spare_cells.tcl $(TOP_SCRIPTS)/capture_regions.tcl
# laypnr's tree builder stops with CTS-0900 ("the tree does not reach its
# root") on the top at 8.333 ns with the 8.333 ns tile's views, and builds the
# tree with -no_timing, which leaves out its own timing-driven choices. CTS_ARGS
# replaces the flow's arguments, so the config's settings are repeated here.
TOP_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 \
    -sink_clustering_size 8 -buf_list {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16} -no_timing
TOP_CTS_INPUTS = $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/3_place.sdc $(TOP_CONFIG) $(TOP_SDC) \
    $(addprefix $(TOP_SCRIPTS)/,sram_clock_detach.tcl sram_clock_attach.tcl post_cts.tcl) \
    $(TOP_PROJECT)/flow/scripts/post_cts.tcl
TOP_GRT_INPUTS = $(TOP_BUILD)/4_cts.odb $(TOP_BUILD)/4_cts.sdc $(TOP_CONFIG) \
    $(addprefix $(TOP_SCRIPTS)/,global_route.tcl route_keepouts.tcl tile_antennas.tcl sram_antennas.tcl fastroute.tcl)
TOP_ROUTE_INPUTS = $(TOP_BUILD)/5_1_grt.odb $(TOP_BUILD)/5_1_grt.sdc $(TOP_CONFIG) \
    $(addprefix $(TOP_SCRIPTS)/,route_eco.tcl route_antennas.tcl)
TOP_FINAL_INPUTS = $(TOP_BUILD)/5_route.odb $(TOP_BUILD)/5_route.sdc $(TOP_CONFIG)
TOP_FINAL = $(TOP_BUILD)/final

# Layout runs keep to 8 threads whatever THREADS says, so that they repeat
TOP_THREADS ?= 8

TOP_ORFS = $(if $(LAYOUT_EXE),,$(error laypnr is not on PATH))$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD)/orfs \
    OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(TOP_THREADS) \
    SYNTH_NETLIST_FILES=$(TOP_LAYOUT_NETLIST) SDC_FILE=$(TOP_SDC) \
    TILE_VIEWS_DIR=$(patsubst %/,%,$(dir $(TOP_TILE_LEF)))

.PHONY: top-placeholder top-floorplan top-place top-defs top-picture top-timing top-check top-check-built \
    top-cts top-grt top-route top-final top-gds top-layout top-route-timing top-clock \
    top-layout-picture top-run-pictures top-ci top-grt-timing

top-placeholder: $(TOP_PLACEHOLDER)/mgm_tile.lef
top-floorplan: $(TOP_BUILD)/2_4_floorplan_pdn.odb
top-place: $(TOP_BUILD)/3_place.odb
top-defs: $(foreach stage,$(TOP_FLOORPLAN_STAGES) 3_3_place_gp 3_place,$(TOP_BUILD)/$(stage).def)
top-picture: $(TOP_BUILD)/images/3_place.png $(TOP_BUILD)/images/2_4_floorplan_pdn.png
top-cts: $(TOP_BUILD)/4_cts.def
top-grt: $(TOP_BUILD)/5_1_grt.def
top-route: $(TOP_BUILD)/5_route.def
top-final: $(TOP_FINAL)/hussar_mgm.def
top-gds: $(TOP_FINAL)/hussar_mgm.gds
top-layout-picture: $(TOP_BUILD)/images/final.png
top-layout: top-final top-gds top-route-timing
top-ci: top-place top-check top-timing

# Placeholder views of the tile
$(TOP_PLACEHOLDER)/mgm_tile.lef: $(TOP_SCRIPTS)/tile_placeholder.tcl
	tclsh $< $(@D)

$(TOP_PLACEHOLDER)/mgm_tile_%.lib: $(TOP_PLACEHOLDER)/mgm_tile.lef
	@test -f $@

# Floorplan, macros, pins, keep-outs and power grid
$(TOP_BUILD)/stamps/floorplan: $(TOP_LAYOUT_NETLIST) $(TOP_TILE_MADE) FORCE
	$(call stamp_inputs,$(TOP_FLOORPLAN_INPUTS))

$(TOP_BUILD)/2_4_floorplan_pdn.odb: $(TOP_BUILD)/stamps/floorplan
	@echo "Floorplanning hussar_mgm"
	@mkdir -p $(TOP_RESULTS)
	cp $(TOP_LAYOUT_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth do-floorplan
	cp $(foreach stage,$(TOP_FLOORPLAN_STAGES),$(TOP_RESULTS)/$(stage).odb) $(TOP_RESULTS)/2_floorplan.sdc $(TOP_BUILD)/
	@grep -h "^floorplan:\|^pins:\|^keep-outs:\|^grid:" $(TOP_LOGS)/2_*.log

$(addprefix $(TOP_BUILD)/,$(addsuffix .odb,$(filter-out 2_4_floorplan_pdn,$(TOP_FLOORPLAN_STAGES)))): \
    $(TOP_BUILD)/2_4_floorplan_pdn.odb

# Placement, with the scan chains, buffering and legalization
$(TOP_BUILD)/stamps/place: $(TOP_BUILD)/2_4_floorplan_pdn.odb FORCE
	$(call stamp_inputs,$(TOP_PLACE_INPUTS))

$(TOP_BUILD)/3_place.odb $(TOP_BUILD)/3_3_place_gp.odb &: $(TOP_BUILD)/stamps/place
	@echo "Placing hussar_mgm"
	@mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/2_4_floorplan_pdn.odb $(TOP_RESULTS)/2_floorplan.odb
	cp $(TOP_BUILD)/2_floorplan.sdc $(TOP_RESULTS)/
	$(TOP_ORFS) do-place
	cp $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP_BUILD)/
	@grep -h "^Scan chain" $(TOP_LOGS)/3_1_place_gp_skip_io.log
	@grep -h "^Spare" $(TOP_LOGS)/3_3_place_gp.log
	@grep -h "overflow\|^\[INFO GPL-1001\]" $(TOP_LOGS)/3_3_place_gp.log | tail -3

$(TOP_BUILD)/3_place.sdc: $(TOP_BUILD)/3_place.odb

# Floorplan and scan check on the placed top
top-check: $(TOP_BUILD)/3_place.def
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_PROJECT)/flow/check_floorplan.tcl \
	    CHECK_DEF=$< RUN_LOG_NAME_STEM=check_floorplan

# The same check on the DEF as built, remaking nothing, for planted faults
top-check-built:
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_PROJECT)/flow/check_floorplan.tcl \
	    CHECK_DEF=$(TOP_BUILD)/3_place.def RUN_LOG_NAME_STEM=check_floorplan

# Clock tree, with the SRAMs hung on it and timing repaired at both corners
$(TOP_BUILD)/stamps/cts: $(TOP_BUILD)/3_place.odb FORCE
	$(call stamp_inputs,$(TOP_CTS_INPUTS),$(TOP_CTS_ARGS))

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/stamps/cts
	@echo "Building the clock tree of hussar_mgm"
	@mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/3_place.sdc $(TOP_RESULTS)/
	$(TOP_ORFS) do-cts CTS_ARGS='$(TOP_CTS_ARGS)'
	cp $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(TOP_BUILD)/

$(TOP_BUILD)/4_cts.sdc: $(TOP_BUILD)/4_cts.odb

# Global routing, with the tiles' antenna diodes and repair on routed estimates
$(TOP_BUILD)/stamps/grt: $(TOP_BUILD)/4_cts.odb FORCE
	$(call stamp_inputs,$(TOP_GRT_INPUTS))

$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/stamps/grt
	@echo "Routing hussar_mgm globally"
	@mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/4_cts.odb $(TOP_BUILD)/4_cts.sdc $(TOP_RESULTS)/
	$(TOP_ORFS) do-5_1_grt
	cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc $(TOP_BUILD)/

$(TOP_BUILD)/5_1_grt.sdc: $(TOP_BUILD)/5_1_grt.odb

# Detailed routing and fill cells
$(TOP_BUILD)/stamps/route: $(TOP_BUILD)/5_1_grt.odb FORCE
	$(call stamp_inputs,$(TOP_ROUTE_INPUTS))

$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/stamps/route
	@echo "Routing hussar_mgm in detail"
	@mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/5_1_grt.odb $(TOP_BUILD)/5_1_grt.sdc $(TOP_RESULTS)/
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(TOP_BUILD)/

$(TOP_BUILD)/5_route.sdc: $(TOP_BUILD)/5_route.odb

# Final database, DEF, netlist, constraints and parasitics
$(TOP_BUILD)/stamps/final: $(TOP_BUILD)/5_route.odb FORCE
	$(call stamp_inputs,$(TOP_FINAL_INPUTS))

$(TOP_FINAL)/hussar_mgm.odb $(TOP_FINAL)/hussar_mgm.def $(TOP_FINAL)/hussar_mgm.v &: $(TOP_BUILD)/stamps/final
	@echo "Finishing hussar_mgm"
	@mkdir -p $(TOP_RESULTS) $(@D)
	cp $(TOP_BUILD)/5_route.odb $(TOP_BUILD)/5_route.sdc $(TOP_RESULTS)/
	$(TOP_ORFS) do-finish
	for ext in odb def v sdc spef; do cp $(TOP_RESULTS)/6_final.$$ext $(@D)/hussar_mgm.$$ext; done

# GDS, merged by KLayout with the kit's cells, the SRAMs and the tile
$(TOP_BUILD)/stamps/gds: $(TOP_FINAL)/hussar_mgm.def FORCE
	$(call stamp_inputs,$(TOP_FINAL)/hussar_mgm.def $(TOP_TILE_GDS))

$(TOP_FINAL)/hussar_mgm.gds: $(TOP_BUILD)/stamps/gds
	@echo "Streaming hussar_mgm"
	cp $(TOP_FINAL)/hussar_mgm.def $(TOP_RESULTS)/6_final.def
	$(TOP_ORFS) do-gds
	cp $(TOP_RESULTS)/6_final.gds $@

# Abstract, one timing view a corner and the constraints of each mode
# Each view is written in a session with its own corner alone.
TOP_VIEWS = $(TOP_BUILD)/views

$(TOP_BUILD)/stamps/views: $(TOP_FINAL)/hussar_mgm.odb FORCE
	$(call stamp_inputs,$(TOP_FINAL)/hussar_mgm.odb $(TOP_SDC) $(TOP_PROJECT)/flow/scripts/views.tcl $(TOP_TILE_VIEWS))

$(TOP_VIEWS)/hussar_mgm_%.lib: $(TOP_BUILD)/stamps/views
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_PROJECT)/flow/scripts/views.tcl \
	    ODB_FILE=$(TOP_FINAL)/hussar_mgm.odb VIEW_CORNER=$* VIEWS_DIR=$(TOP_VIEWS) \
	    RUN_LOG_NAME_STEM=views_$*

$(TOP_VIEWS)/hussar_mgm.lef: $(TOP_VIEWS)/hussar_mgm_slow.lib

$(TOP_VIEWS)/hussar_mgm_%.sdc: $(TOP_FINAL)/hussar_mgm.odb $(TOP_SDC) $(TOP_PROJECT)/flow/scripts/write_mode_sdc.tcl
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_PROJECT)/flow/scripts/write_mode_sdc.tcl \
	    ODB_FILE=$< SDC_MODE=$* CONSTRAINTS=$(TOP_SDC) SDC_OUT=$@ \
	    RUN_LOG_NAME_STEM=mode_sdc_$*

.PHONY: top-views
top-views: $(TOP_VIEWS)/hussar_mgm.lef $(foreach corner,slow typ fast,$(TOP_VIEWS)/hussar_mgm_$(corner).lib) \
    $(TOP_VIEWS)/hussar_mgm_func.sdc $(TOP_VIEWS)/hussar_mgm_shift.sdc

# Hand-off timing views, each from sign-off's SPEF of its corner
# The tiles inside are timed with the tile's hand-off view of the same
# corner, which tile-handoff-views must have written first.
TOP_EXTRACTED ?= $(TOP_BUILD)/extracted
TOP_HANDOFF_VIEWS = $(TOP_BUILD)/handoff_views
TOP_TILE_HANDOFF_VIEWS ?= $(TOP_PROJECT)/build/mgm_tile/handoff_views
TOP_HANDOFF_FILES = $(foreach corner,slow typ fast,$(TOP_HANDOFF_VIEWS)/hussar_mgm_$(corner).lib)

.PHONY: top-handoff-views
top-handoff-views: $(TOP_HANDOFF_FILES)

$(foreach corner,slow typ fast,$(TOP_BUILD)/stamps/handoff_views_$(corner)): \
    $(TOP_BUILD)/stamps/handoff_views_%: $(TOP_FINAL)/hussar_mgm.odb FORCE
	@test -s $(call signoff_spef,$(TOP_EXTRACTED),$*) \
	    || { echo "top-handoff-views: ERROR missing $(call signoff_spef,$(TOP_EXTRACTED),$*), run make extract"; exit 1; }
	@test -s $(TOP_TILE_HANDOFF_VIEWS)/mgm_tile_$*.lib \
	    || { echo "top-handoff-views: ERROR missing $(TOP_TILE_HANDOFF_VIEWS)/mgm_tile_$*.lib, run make tile-handoff-views"; exit 1; }
	$(call stamp_inputs,$(TOP_FINAL)/hussar_mgm.odb $(TOP_SDC) $(TOP_PROJECT)/flow/scripts/views.tcl \
	    $(call signoff_spef,$(TOP_EXTRACTED),$*) $(TOP_TILE_HANDOFF_VIEWS)/mgm_tile_$*.lib)

$(TOP_HANDOFF_FILES): $(TOP_HANDOFF_VIEWS)/hussar_mgm_%.lib: $(TOP_BUILD)/stamps/handoff_views_%
	@echo "Writing the $* hand-off view of hussar_mgm"
	@rm -f $@
	$(TOP_ORFS) TILE_VIEWS_DIR=$(TOP_TILE_HANDOFF_VIEWS) run RUN_SCRIPT=$(TOP_PROJECT)/flow/scripts/views.tcl \
	    ODB_FILE=$(TOP_FINAL)/hussar_mgm.odb VIEW_CORNER=$* VIEWS_DIR=$(TOP_HANDOFF_VIEWS) \
	    VIEW_SPEF=$(call signoff_spef,$(TOP_EXTRACTED),$*) RUN_LOG_NAME_STEM=handoff_views_$*

# Timing on the global routes at both corners
top-grt-timing: $(TOP_BUILD)/5_1_grt.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_PROJECT)/flow/mgm_tile/report_routed.tcl \
	    ODB_FILE=$< REPORT_FILE=$(TOP_BUILD)/reports/grt_timing.txt \
	    RUN_LOG_NAME_STEM=report_grt

# Timing of the routed top at both corners
top-route-timing: $(TOP_FINAL)/hussar_mgm.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_PROJECT)/flow/mgm_tile/report_routed.tcl \
	    ODB_FILE=$< REPORT_FILE=$(TOP_BUILD)/reports/routed_timing.txt \
	    RUN_LOG_NAME_STEM=report_routed

# Clock tree report of a stage, CLOCK_STAGE=4_cts by default
CLOCK_STAGE ?= 4_cts
top-clock: $(TOP_BUILD)/$(CLOCK_STAGE).odb
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_PROJECT)/flow/scripts/report_clock.tcl \
	    ODB_FILE=$< REPORT_FILE=$(TOP_BUILD)/reports/clock_$(CLOCK_STAGE).txt \
	    RUN_LOG_NAME_STEM=report_clock_$(CLOCK_STAGE)

# DEF beside each saved stage
$(TOP_BUILD)/%.def: $(TOP_BUILD)/%.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl \
	    ODB_FILE=$< DEF_FILE=$@ RUN_LOG_NAME_STEM=write_def_$*

# Pictures of a stage: layout, cells alone, estimated congestion
$(TOP_BUILD)/images/%.png: $(TOP_BUILD)/%.def $(TOP_SCRIPTS)/pictures.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_STEM=$(basename $@) \
	    LEF_FILES="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	        $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	        $(foreach size,1024x64 1024x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef) \
	        $(TOP_TILE_LEF)" \
	    $(PICTURE_EXE) -no_init -exit $(TOP_SCRIPTS)/pictures.tcl

$(TOP_BUILD)/images/final.png: $(TOP_FINAL)/hussar_mgm.def $(TOP_SCRIPTS)/pictures.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_STEM=$(basename $@) \
	    LEF_FILES="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	        $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	        $(foreach size,1024x64 1024x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef) \
	        $(TOP_TILE_LEF)" \
	    $(PICTURE_EXE) -no_init -exit $(TOP_SCRIPTS)/pictures.tcl

# Small pictures of the placed and the routed top for the run records
TOP_RUNS = $(TOP_PROJECT)/runs/hussar_mgm
top-run-pictures: $(TOP_BUILD)/3_place.def $(TOP_FINAL)/hussar_mgm.def $(TOP_SCRIPTS)/pictures.tcl
	@mkdir -p $(TOP_BUILD)/images/small $(TOP_RUNS)
	for stage in placed routed; do \
	    def=$(TOP_BUILD)/3_place.def; [ $$stage = routed ] && def=$(TOP_FINAL)/hussar_mgm.def; \
	    QT_QPA_PLATFORM=offscreen DEF_FILE=$$def IMAGE_STEM=$(TOP_BUILD)/images/small/$$stage IMAGE_RESOLUTION=6 \
	    LEF_FILES="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	        $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	        $(foreach size,1024x64 1024x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef) \
	        $(TOP_TILE_LEF)" \
	    $(PICTURE_EXE) -no_init -exit $(TOP_SCRIPTS)/pictures.tcl || exit 1; \
	    cp $(TOP_BUILD)/images/small/$$stage.png $(TOP_RUNS)/$$stage.png; \
	done
	@ls -l $(TOP_RUNS)/*.png

# Placed timing at the slow corner
top-timing: $(TOP_BUILD)/3_place.odb
	@mkdir -p $(TOP_BUILD)/reports
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_SCRIPTS)/report_placed.tcl \
	    ODB_FILE=$< REPORT_FILE=$(TOP_BUILD)/reports/placed_timing.txt \
	    RUN_LOG_NAME_STEM=report_placed

# ---------------------------------------------------------------------------
# Read-back of the hand-off views in the timer and the placer
# A run for the record, not part of CI.

.PHONY: handoff-readback
handoff-readback:
	TIMER=$(or $(LAYOUT_EXE),laypnr) THREADS=$(THREADS) HANDOFF=$(or $(HANDOFF),build/handoff) \
	    BUILD_DIR=$(or $(HANDOFF),build/handoff)_readback $(TOP_PROJECT)/flow/scripts/handoff_readback.sh

# Hand-off views from the nominal extraction, which the read-back must catch
# The copy links every delivered file but the Liberty views, which are the
# layout's own views of each level.
HANDOFF_FAULT = $(TOP_PROJECT)/build/handoff_fault
HANDOFF_FAULT_SOURCE = $(abspath $(or $(HANDOFF),build/handoff))

.PHONY: handoff-readback-fault
handoff-readback-fault:
	@test -d $(HANDOFF_FAULT_SOURCE)/hussar_mgm || { echo "handoff-readback-fault: no $(HANDOFF_FAULT_SOURCE), run make handoff"; exit 1; }
	@rm -rf $(HANDOFF_FAULT)
	for level in mgm_tile hussar_mgm; do \
	    mkdir -p $(HANDOFF_FAULT)/$$level && ln -s $(HANDOFF_FAULT_SOURCE)/$$level/* $(HANDOFF_FAULT)/$$level/ || exit 1; \
	    for corner in slow typ fast; do \
	        cp --remove-destination $(TOP_PROJECT)/build/$$level/views/$${level}_$$corner.lib $(HANDOFF_FAULT)/$$level/ || exit 1; \
	    done; \
	done
	-TIMER=$(or $(LAYOUT_EXE),laypnr) THREADS=$(THREADS) HANDOFF=$(HANDOFF_FAULT) BUILD_DIR=$(HANDOFF_FAULT)/readback \
	    $(TOP_PROJECT)/flow/scripts/handoff_readback.sh > $(HANDOFF_FAULT)/readback.log 2>&1
	@grep -E '^readback: |ERROR' $(HANDOFF_FAULT)/readback.log
	@for level in mgm_tile hussar_mgm; do \
	    for corner in slow typ fast; do \
	        grep -q "^readback: $${level}_tree_$$corner FAIL" $(HANDOFF_FAULT)/readback.log \
	            || { echo "handoff-readback-fault: the nominal $$corner view of $$level was not caught"; exit 1; }; \
	    done; \
	done
	@grep -q '^readback: 12 passed, 6 failed$$' $(HANDOFF_FAULT)/readback.log \
	    || { echo "handoff-readback-fault: FAIL, checks other than the clock tree arcs failed"; exit 1; }
	@echo "handoff-readback-fault: the six views from the nominal extraction were caught"
