# Tool layer of the flow

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4

SYNTHESIS_EXE ?= gatesyn
LAYOUT_EXE ?= $(shell command -v laypnr)
PICTURE_EXE ?= openroad

KIT_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_SLOW_LIBS = $(foreach size,1024x64 1024x32,$(KIT_DIR)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)

# Hash the inputs of a stage into its stamp
# The stamp is rewritten only when the hash changes, so a stage reruns on a
# change of content and never on a touched date.
define stamp_inputs
	@mkdir -p $(@D)
	@( sha256sum $(1) && echo '$(2)' ) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------------------
# Aggregation tile

TILE_BUILD = $(PROJECT_ROOT)/build/mgm_tile
TILE_CONFIG = $(PROJECT_ROOT)/flow/mgm_tile/config.mk
TILE_SDC = $(PROJECT_ROOT)/constraints/mgm_tile.sdc
TILE_RTL = $(sort $(wildcard $(PROJECT_ROOT)/rtl/mgm_tile*.sv)) $(PROJECT_ROOT)/rtl/mgm_clock_gate.sv
TILE_NETLIST = $(TILE_BUILD)/synth/mgm_tile.v
TILE_RESULTS = $(TILE_BUILD)/orfs/results/ihp-sg13g2/mgm_tile/base
TILE_KEEP_MODULES ?=

TILE_ORFS = $(if $(LAYOUT_EXE),,$(error laypnr is not on PATH))$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_BUILD)/orfs \
    OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS) \
    SYNTH_NETLIST_FILES=$(TILE_NETLIST)

TILE_FLOORPLAN_INPUTS = $(TILE_NETLIST) $(TILE_SDC) $(TILE_CONFIG) \
    $(addprefix $(PROJECT_ROOT)/flow/,mgm_tile/floorplan.tcl mgm_tile/pdn.tcl \
        scripts/scan_swap.tcl scripts/tracks.tcl scripts/fastroute.tcl)
TILE_PLACE_INPUTS = $(TILE_BUILD)/2_floorplan.odb $(TILE_BUILD)/2_floorplan.sdc $(TILE_CONFIG) \
    $(addprefix $(PROJECT_ROOT)/flow/,mgm_tile/pins.tcl scripts/scan_stitch.tcl scripts/spare_cells.tcl)

.PHONY: tile-synth tile-floorplan tile-place tile-check tile-timing tile-regfile tile-regfile-routed tile-check-built tile-regfile-built \
    tile-placed-def tile-picture tile-ci

tile-synth: $(TILE_NETLIST)
tile-floorplan: $(TILE_BUILD)/2_floorplan.def
tile-place: $(TILE_BUILD)/3_place.def
tile-placed-def: $(TILE_BUILD)/placed.def
tile-picture: $(TILE_BUILD)/placed.png

# Synthesis
$(TILE_BUILD)/stamps/synth: FORCE
	$(call stamp_inputs,$(TILE_RTL) $(TILE_SDC) $(PROJECT_ROOT)/tools/synth.tcl,$(TILE_KEEP_MODULES))

$(TILE_NETLIST): $(TILE_BUILD)/stamps/synth
	@mkdir -p $(@D)
	@echo "Synthesizing mgm_tile"
	cd $(PROJECT_ROOT) && SYNTH_TOP=mgm_tile SYNTH_OUT=$@ SYNTH_SDC=$(TILE_SDC) \
	    SYNTH_RTL="$(TILE_RTL)" SYNTH_RESETS=rst_n SYNTH_BLACKBOXES= SYNTH_MACRO_LIBS= \
	    SYNTH_KEEP_MODULES="$(TILE_KEEP_MODULES)" SYNTH_THREADS=$(THREADS) \
	    $(SYNTHESIS_EXE) tools/synth.tcl > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(@D)/synth.log

# Floorplan, with the scan swap and the power grid
$(TILE_BUILD)/stamps/floorplan: $(TILE_NETLIST) FORCE
	$(call stamp_inputs,$(TILE_FLOORPLAN_INPUTS))

$(TILE_BUILD)/2_floorplan.odb: $(TILE_BUILD)/stamps/floorplan
	@echo "Floorplanning mgm_tile"
	@mkdir -p $(TILE_RESULTS)
	cp $(TILE_NETLIST) $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc
	$(TILE_ORFS) do-1_synth do-floorplan
	cp $(TILE_RESULTS)/2_floorplan.odb $(TILE_RESULTS)/2_floorplan.sdc $(TILE_BUILD)/

$(TILE_BUILD)/2_floorplan.sdc: $(TILE_BUILD)/2_floorplan.odb

# Placement, with the pins and the scan chains
$(TILE_BUILD)/stamps/place: $(TILE_BUILD)/2_floorplan.odb FORCE
	$(call stamp_inputs,$(TILE_PLACE_INPUTS))

$(TILE_BUILD)/3_place.odb: $(TILE_BUILD)/stamps/place
	@echo "Placing mgm_tile"
	@mkdir -p $(TILE_RESULTS)
	cp $(TILE_BUILD)/2_floorplan.odb $(TILE_BUILD)/2_floorplan.sdc $(TILE_RESULTS)/
	$(TILE_ORFS) do-place
	cp $(TILE_RESULTS)/3_place.odb $(TILE_RESULTS)/3_place.sdc $(TILE_BUILD)/

# DEF beside each saved stage
$(TILE_BUILD)/%.def: $(TILE_BUILD)/%.odb
	$(TILE_ORFS) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl \
	    ODB_FILE=$< DEF_FILE=$@ RUN_LOG_NAME_STEM=write_def_$*

$(TILE_BUILD)/placed.def: $(TILE_BUILD)/3_place.def
	cp $< $@

# Checks and reports on the placed tile
tile-check: $(TILE_BUILD)/3_place.def
	$(TILE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/check_floorplan.tcl \
	    CHECK_DEF=$< RUN_LOG_NAME_STEM=check_floorplan

tile-timing: $(TILE_BUILD)/3_place.odb
	$(TILE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/report_placed.tcl \
	    ODB_FILE=$< REPORT_FILE=$(TILE_BUILD)/reports/placed_timing.txt \
	    RUN_LOG_NAME_STEM=report_placed

tile-regfile: $(TILE_BUILD)/3_place.odb
	$(TILE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/report_regfile.tcl \
	    ODB_FILE=$< RUN_LOG_NAME_STEM=report_regfile

# The same report on the routed tile, with extracted wires
tile-regfile-routed: $(TILE_BUILD)/final/mgm_tile.odb
	$(TILE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/report_regfile.tcl \
	    ODB_FILE=$< RUN_LOG_NAME_STEM=report_regfile_routed

$(TILE_BUILD)/placed.png: $(TILE_BUILD)/3_place.def $(PROJECT_ROOT)/flow/scripts/save_picture.tcl
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef" \
	    DEF_FILE=$< IMAGE_FILE=$@ $(PICTURE_EXE) -no_init -exit $(PROJECT_ROOT)/flow/scripts/save_picture.tcl

# The same checks on the files as built, remaking nothing, for planted faults
tile-check-built:
	$(TILE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/check_floorplan.tcl \
	    CHECK_DEF=$(TILE_BUILD)/3_place.def RUN_LOG_NAME_STEM=check_floorplan

tile-regfile-built:
	$(TILE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/report_regfile.tcl \
	    ODB_FILE=$(TILE_BUILD)/final/mgm_tile.odb RUN_LOG_NAME_STEM=report_regfile_routed

tile-ci: tile-place tile-check tile-timing tile-placed-def

# Clock tree, with timing repair at both corners behind it
TILE_FLOW = $(PROJECT_ROOT)/flow
TILE_CTS_INPUTS = $(TILE_BUILD)/3_place.odb $(TILE_BUILD)/3_place.sdc $(TILE_CONFIG) $(TILE_SDC) \
    $(TILE_FLOW)/scripts/post_cts.tcl
TILE_GRT_INPUTS = $(TILE_BUILD)/4_cts.odb $(TILE_BUILD)/4_cts.sdc $(TILE_CONFIG) \
    $(TILE_FLOW)/mgm_tile/global_route.tcl
TILE_ROUTE_INPUTS = $(TILE_BUILD)/5_1_grt.odb $(TILE_BUILD)/5_1_grt.sdc $(TILE_CONFIG)
TILE_FINAL_INPUTS = $(TILE_BUILD)/5_route.odb $(TILE_BUILD)/5_route.sdc $(TILE_CONFIG)
TILE_FINAL = $(TILE_BUILD)/final
TILE_VIEWS = $(TILE_BUILD)/views
TILE_VIEW_SOURCE ?= $(TILE_FINAL)/mgm_tile.odb
TILE_VIEW_FILES = $(TILE_VIEWS)/mgm_tile.lef $(foreach corner,slow typ fast,$(TILE_VIEWS)/mgm_tile_$(corner).lib)

.PHONY: tile-cts tile-grt tile-route tile-final tile-gds tile-views tile-layout tile-mode-sdc tile-clock \
    tile-route-timing tile-layout-picture

tile-cts: $(TILE_BUILD)/4_cts.def
tile-grt: $(TILE_BUILD)/5_1_grt.def
tile-route: $(TILE_BUILD)/5_route.def
tile-final: $(TILE_FINAL)/mgm_tile.def
tile-gds: $(TILE_FINAL)/mgm_tile.gds
tile-views: $(TILE_VIEW_FILES)
tile-layout-picture: $(TILE_FINAL)/mgm_tile.png
tile-layout: tile-final tile-gds tile-views tile-route-timing

$(TILE_BUILD)/stamps/cts: $(TILE_BUILD)/3_place.odb FORCE
	$(call stamp_inputs,$(TILE_CTS_INPUTS))

$(TILE_BUILD)/4_cts.odb: $(TILE_BUILD)/stamps/cts
	@echo "Building the clock tree of mgm_tile"
	@mkdir -p $(TILE_RESULTS)
	cp $(TILE_BUILD)/3_place.odb $(TILE_BUILD)/3_place.sdc $(TILE_RESULTS)/
	$(TILE_ORFS) do-cts
	cp $(TILE_RESULTS)/4_cts.odb $(TILE_RESULTS)/4_cts.sdc $(TILE_BUILD)/

$(TILE_BUILD)/4_cts.sdc: $(TILE_BUILD)/4_cts.odb

# Global routing, with repair on routed estimates and antenna diodes
$(TILE_BUILD)/stamps/grt: $(TILE_BUILD)/4_cts.odb FORCE
	$(call stamp_inputs,$(TILE_GRT_INPUTS))

$(TILE_BUILD)/5_1_grt.odb: $(TILE_BUILD)/stamps/grt
	@echo "Routing mgm_tile globally"
	@mkdir -p $(TILE_RESULTS)
	cp $(TILE_BUILD)/4_cts.odb $(TILE_BUILD)/4_cts.sdc $(TILE_RESULTS)/
	$(TILE_ORFS) do-5_1_grt
	cp $(TILE_RESULTS)/5_1_grt.odb $(TILE_RESULTS)/5_1_grt.sdc $(TILE_BUILD)/

$(TILE_BUILD)/5_1_grt.sdc: $(TILE_BUILD)/5_1_grt.odb

# Detailed routing and fill cells
$(TILE_BUILD)/stamps/route: $(TILE_BUILD)/5_1_grt.odb FORCE
	$(call stamp_inputs,$(TILE_ROUTE_INPUTS))

$(TILE_BUILD)/5_route.odb: $(TILE_BUILD)/stamps/route
	@echo "Routing mgm_tile in detail"
	@mkdir -p $(TILE_RESULTS)
	cp $(TILE_BUILD)/5_1_grt.odb $(TILE_BUILD)/5_1_grt.sdc $(TILE_RESULTS)/
	$(TILE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TILE_RESULTS)/5_route.odb $(TILE_RESULTS)/5_route.sdc $(TILE_BUILD)/

$(TILE_BUILD)/5_route.sdc: $(TILE_BUILD)/5_route.odb

# Final database, DEF, netlist and parasitics
$(TILE_BUILD)/stamps/final: $(TILE_BUILD)/5_route.odb FORCE
	$(call stamp_inputs,$(TILE_FINAL_INPUTS))

$(TILE_FINAL)/mgm_tile.odb $(TILE_FINAL)/mgm_tile.def $(TILE_FINAL)/mgm_tile.v &: $(TILE_BUILD)/stamps/final
	@echo "Finishing mgm_tile"
	@mkdir -p $(TILE_RESULTS) $(@D)
	cp $(TILE_BUILD)/5_route.odb $(TILE_BUILD)/5_route.sdc $(TILE_RESULTS)/
	$(TILE_ORFS) do-finish
	for ext in odb def v sdc spef; do cp $(TILE_RESULTS)/6_final.$$ext $(@D)/mgm_tile.$$ext; done

# GDS, merged by KLayout with the kit's cells
$(TILE_FINAL)/mgm_tile.gds: $(TILE_FINAL)/mgm_tile.def
	@echo "Streaming mgm_tile"
	cp $(TILE_FINAL)/mgm_tile.def $(TILE_RESULTS)/6_final.def
	$(TILE_ORFS) do-gds
	cp $(TILE_RESULTS)/6_final.gds $@

# Abstract and one timing view a corner, each in a session of its own
$(TILE_BUILD)/stamps/views: $(TILE_VIEW_SOURCE) FORCE
	$(call stamp_inputs,$(TILE_VIEW_SOURCE) $(TILE_SDC) $(TILE_FLOW)/scripts/views.tcl)

$(TILE_VIEWS)/mgm_tile_%.lib: $(TILE_BUILD)/stamps/views
	$(TILE_ORFS) run RUN_SCRIPT=$(TILE_FLOW)/scripts/views.tcl \
	    ODB_FILE=$(TILE_VIEW_SOURCE) VIEW_CORNER=$* VIEWS_DIR=$(TILE_VIEWS) \
	    RUN_LOG_NAME_STEM=views_$*

$(TILE_VIEWS)/mgm_tile.lef: $(TILE_VIEWS)/mgm_tile_slow.lib

# Hand-off timing views, each from sign-off's SPEF of its corner
# The views above stay the top's inputs. make extract keeps sign-off's SPEF
# files in TILE_EXTRACTED, and a missing one stops the view of its corner.
SIGNOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
signoff_spef = $(1)/parasitics/$(filter $(2)_%,$(SIGNOFF_CORNERS)).spef
TILE_EXTRACTED ?= $(TILE_BUILD)/extracted
TILE_HANDOFF_VIEWS = $(TILE_BUILD)/handoff_views
TILE_HANDOFF_FILES = $(foreach corner,slow typ fast,$(TILE_HANDOFF_VIEWS)/mgm_tile_$(corner).lib)

.PHONY: tile-handoff-views
tile-handoff-views: $(TILE_HANDOFF_FILES)

$(foreach corner,slow typ fast,$(TILE_BUILD)/stamps/handoff_views_$(corner)): \
    $(TILE_BUILD)/stamps/handoff_views_%: $(TILE_FINAL)/mgm_tile.odb FORCE
	@test -s $(call signoff_spef,$(TILE_EXTRACTED),$*) \
	    || { echo "tile-handoff-views: ERROR missing $(call signoff_spef,$(TILE_EXTRACTED),$*), run make extract"; exit 1; }
	$(call stamp_inputs,$(TILE_FINAL)/mgm_tile.odb $(TILE_SDC) $(TILE_FLOW)/scripts/views.tcl \
	    $(call signoff_spef,$(TILE_EXTRACTED),$*))

$(TILE_HANDOFF_FILES): $(TILE_HANDOFF_VIEWS)/mgm_tile_%.lib: $(TILE_BUILD)/stamps/handoff_views_%
	@echo "Writing the $* hand-off view of mgm_tile"
	@rm -f $@
	$(TILE_ORFS) run RUN_SCRIPT=$(TILE_FLOW)/scripts/views.tcl \
	    ODB_FILE=$(TILE_FINAL)/mgm_tile.odb VIEW_CORNER=$* VIEWS_DIR=$(TILE_HANDOFF_VIEWS) \
	    VIEW_SPEF=$(call signoff_spef,$(TILE_EXTRACTED),$*) RUN_LOG_NAME_STEM=handoff_views_$*

# Constraints of each mode, resolved, for the hand-off
$(TILE_VIEWS)/mgm_tile_%.sdc: $(TILE_FINAL)/mgm_tile.odb $(TILE_SDC) $(TILE_FLOW)/scripts/write_mode_sdc.tcl
	$(TILE_ORFS) run RUN_SCRIPT=$(TILE_FLOW)/scripts/write_mode_sdc.tcl \
	    ODB_FILE=$< SDC_MODE=$* CONSTRAINTS=$(TILE_SDC) SDC_OUT=$@ \
	    RUN_LOG_NAME_STEM=mode_sdc_$*

tile-mode-sdc: $(TILE_VIEWS)/mgm_tile_func.sdc $(TILE_VIEWS)/mgm_tile_shift.sdc

# Clock skew and insertion delay of the routed tile
tile-clock: $(TILE_FINAL)/mgm_tile.odb
	$(TILE_ORFS) run RUN_SCRIPT=$(TILE_FLOW)/scripts/report_clock.tcl \
	    ODB_FILE=$< REPORT_FILE=$(TILE_BUILD)/reports/clock_final.txt \
	    RUN_LOG_NAME_STEM=report_clock_final

# Timing of the routed tile at both corners
tile-route-timing: $(TILE_FINAL)/mgm_tile.odb
	$(TILE_ORFS) run RUN_SCRIPT=$(TILE_FLOW)/mgm_tile/report_routed.tcl \
	    ODB_FILE=$< REPORT_FILE=$(TILE_BUILD)/reports/routed_timing.txt \
	    RUN_LOG_NAME_STEM=report_routed

$(TILE_FINAL)/mgm_tile.png: $(TILE_FINAL)/mgm_tile.def $(TILE_FLOW)/scripts/save_picture.tcl
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef" \
	    DEF_FILE=$< IMAGE_FILE=$@ $(PICTURE_EXE) -no_init -exit $(TILE_FLOW)/scripts/save_picture.tcl

# ---------------------------------------------------------------------------
# Top level, tiles as black boxes

TOP_BUILD ?= $(PROJECT_ROOT)/build/hussar_mgm
TOP_SDC ?= $(PROJECT_ROOT)/constraints/hussar_mgm.sdc
TOP_RTL = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
TOP_NETLIST ?= $(TOP_BUILD)/synth/hussar_mgm.v

.PHONY: top-synth
top-synth: $(TOP_NETLIST)

$(TOP_BUILD)/stamps/synth: FORCE
	$(call stamp_inputs,$(TOP_RTL) $(TOP_SDC) $(PROJECT_ROOT)/tools/synth.tcl)

$(TOP_NETLIST): $(TOP_BUILD)/stamps/synth
	@mkdir -p $(@D)
	@echo "Synthesizing hussar_mgm"
	cd $(PROJECT_ROOT) && SYNTH_TOP=hussar_mgm SYNTH_OUT=$@ SYNTH_SDC=$(TOP_SDC) \
	    SYNTH_RTL="$(TOP_RTL)" SYNTH_RESETS="rst_n ring_rst_n" SYNTH_BLACKBOXES=mgm_tile \
	    SYNTH_MACRO_LIBS="$(SRAM_SLOW_LIBS)" \
	    SYNTH_KEEP_MODULES= SYNTH_THREADS=$(THREADS) \
	    $(SYNTHESIS_EXE) tools/synth.tcl > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(@D)/synth.log
