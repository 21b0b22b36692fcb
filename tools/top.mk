# Top-level layout through global placement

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

# Tile views: the tile flow's abstract, or a placeholder of the planned outline
TOP_TILE_LEF = $(firstword $(wildcard $(TOP_PROJECT)/build/mgm_tile/mgm_tile.lef \
    $(TOP_PROJECT)/build/mgm_tile/*/results/ihp-sg13g2/mgm_tile/*/mgm_tile.lef) \
    $(TOP_PLACEHOLDER)/mgm_tile.lef)
TOP_TILE_VIEWS = $(TOP_TILE_LEF) $(addprefix $(dir $(TOP_TILE_LEF))mgm_tile_,slow.lib fast.lib)

TOP_FLOORPLAN_STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
TOP_PLACE_STAGES = 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp

TOP_FLOORPLAN_INPUTS = $(TOP_LAYOUT_NETLIST) $(TOP_SDC) $(TOP_CONFIG) $(TOP_TILE_VIEWS) \
    $(addprefix $(TOP_SCRIPTS)/,macro_place.tcl pin_place.tcl tapcell.tcl pdn.tcl pdn_check.tcl fastroute.tcl) \
    $(TOP_PROJECT)/flow/scripts/tracks.tcl
TOP_PLACE_INPUTS = $(TOP_BUILD)/2_4_floorplan_pdn.odb $(TOP_CONFIG)

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD)/orfs \
    OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS) \
    SYNTH_NETLIST_FILES=$(TOP_LAYOUT_NETLIST) SDC_FILE=$(TOP_SDC) \
    TILE_VIEWS_DIR=$(patsubst %/,%,$(dir $(TOP_TILE_LEF)))

.PHONY: top-placeholder top-floorplan top-place top-defs top-picture top-timing

top-placeholder: $(TOP_PLACEHOLDER)/mgm_tile.lef
top-floorplan: $(TOP_BUILD)/2_4_floorplan_pdn.odb
top-place: $(TOP_BUILD)/3_3_place_gp.odb
top-defs: $(foreach stage,$(TOP_FLOORPLAN_STAGES) 3_3_place_gp,$(TOP_BUILD)/$(stage).def)
top-picture: $(TOP_BUILD)/images/3_3_place_gp.png $(TOP_BUILD)/images/2_4_floorplan_pdn.png

# Placeholder views of the tile
$(TOP_PLACEHOLDER)/mgm_tile.lef: $(TOP_SCRIPTS)/tile_placeholder.tcl
	tclsh $< $(@D)

$(TOP_PLACEHOLDER)/mgm_tile_%.lib: $(TOP_PLACEHOLDER)/mgm_tile.lef
	@test -f $@

# Floorplan, macros, pins, keep-outs and power grid
$(TOP_BUILD)/stamps/floorplan: $(TOP_LAYOUT_NETLIST) $(TOP_TILE_VIEWS) FORCE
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

# Global placement
$(TOP_BUILD)/stamps/place: $(TOP_BUILD)/2_4_floorplan_pdn.odb FORCE
	$(call stamp_inputs,$(TOP_PLACE_INPUTS))

$(TOP_BUILD)/3_3_place_gp.odb: $(TOP_BUILD)/stamps/place
	@echo "Placing hussar_mgm"
	@mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/2_4_floorplan_pdn.odb $(TOP_RESULTS)/2_floorplan.odb
	cp $(TOP_BUILD)/2_floorplan.sdc $(TOP_RESULTS)/
	$(TOP_ORFS) $(addprefix do-,$(TOP_PLACE_STAGES))
	cp $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_BUILD)/
	@grep -h "overflow\|^\[INFO GPL-1001\]" $(TOP_LOGS)/3_3_place_gp.log | tail -3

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

# Placed timing at the slow corner
top-timing: $(TOP_BUILD)/3_3_place_gp.odb
	@mkdir -p $(TOP_BUILD)/reports
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_SCRIPTS)/report_placed.tcl \
	    ODB_FILE=$< REPORT_FILE=$(TOP_BUILD)/reports/placed_timing.txt \
	    RUN_LOG_NAME_STEM=report_placed
