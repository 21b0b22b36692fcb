# Release 1.1 ECO: synthesis of the patched RTL and the layout stage on the routed 1.0 top

ECO_BUILD = $(PROJECT_ROOT)/build/eco
ECO_SOURCE = $(ECO_BUILD)/src
ECO_NETLIST = $(ECO_BUILD)/synth/hussar_mgm.v

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

# The patched copy is remade by eco/apply.sh whenever a patch or a released source changes.
$(ECO_BUILD)/stamps/source: FORCE
	$(call stamp_inputs,$(sort $(wildcard $(PROJECT_ROOT)/eco/*.patch)) $(PROJECT_ROOT)/eco/apply.sh $(TOP_RTL) \
	    $(wildcard $(PROJECT_ROOT)/model/*.py) $(PROJECT_ROOT)/tb/hussar_mgm_tb.sv $(PROJECT_ROOT)/design.json)

$(ECO_BUILD)/design.json: $(ECO_BUILD)/stamps/source
	cd $(PROJECT_ROOT) && eco/apply.sh $(ECO_SOURCE) $@

$(ECO_BUILD)/stamps/synth: $(ECO_BUILD)/design.json FORCE
	$(call stamp_inputs,$(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv)) $(TOP_SDC) $(PROJECT_ROOT)/tools/synth.tcl)

$(ECO_NETLIST): $(ECO_BUILD)/stamps/synth
	@mkdir -p $(@D)
	@echo "Synthesizing the patched hussar_mgm"
	cd $(PROJECT_ROOT) && SYNTH_TOP=hussar_mgm SYNTH_OUT=$@ SYNTH_SDC=$(TOP_SDC) \
	    SYNTH_RTL="$(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv))" SYNTH_RESETS="rst_n ring_rst_n" SYNTH_BLACKBOXES=mgm_tile \
	    SYNTH_MACRO_LIBS="$(SRAM_SLOW_LIBS)" \
	    SYNTH_KEEP_MODULES= SYNTH_THREADS=$(THREADS) \
	    $(SYNTHESIS_EXE) tools/synth.tcl > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(@D)/synth.log

# ---------------------------------------------------------------------------
# Layout: the patch, placement, repair, routing and fill on the routed 1.0 top

ECO_LAYOUT = $(ECO_BUILD)/layout

# Hold margin of the paths that the ECO makes, in ns, as the flow's HOLD_SLACK_MARGIN
ECO_HOLD_MARGIN ?= 0.1

# The ECO's runs keep their logs apart from the 1.0 top's, whose stitch
# records the scan check reads.
ECO_ORFS = $(TOP_ORFS) WORK_HOME=$(ECO_BUILD)/orfs
ECO_SCRIPTS = $(PROJECT_ROOT)/flow/hussar_mgm_eco
ECO_START = $(TOP_FINAL)/hussar_mgm.odb
ECO_LEFS = $(foreach size,1024x64 1024x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef) \
    $(TOP_TILE_LEF)

$(ECO_BUILD)/patch.tcl: $(ECO_NETLIST) $(TOP_NETLIST) $(ECO_SCRIPTS)/netlist_patch.py
	python3 $(ECO_SCRIPTS)/netlist_patch.py --old $(TOP_NETLIST) --new $(ECO_NETLIST) \
	    --liberty $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --lef $(ECO_LEFS) --out $@ > $(ECO_BUILD)/patch.log 2>&1 || { cat $(ECO_BUILD)/patch.log; exit 1; }
	@grep -v "^  " $(ECO_BUILD)/patch.log

$(ECO_BUILD)/stamps/layout: $(ECO_BUILD)/patch.tcl $(ECO_START) FORCE
	$(call stamp_inputs,$(ECO_BUILD)/patch.tcl $(ECO_START) $(TOP_FINAL)/hussar_mgm.sdc $(ECO_SCRIPTS)/eco.tcl $(TOP_CONFIG),$(ECO_HOLD_MARGIN))

$(ECO_LAYOUT)/6_fill.odb: $(ECO_BUILD)/stamps/layout
	@echo "Applying the ECO to the routed hussar_mgm"
	@mkdir -p $(@D)
	$(ECO_ORFS) run RUN_SCRIPT=$(ECO_SCRIPTS)/eco.tcl ODB_FILE=$(ECO_START) ECO_SDC=$(TOP_FINAL)/hussar_mgm.sdc \
	    ECO_PATCH=$(ECO_BUILD)/patch.tcl ECO_DIR=$(ECO_LAYOUT) ECO_BUFFER=sg13g2_buf_2 \
	    ECO_DELAY_CELL=sg13g2_dlygate4sd3_1 ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) RUN_LOG_NAME_STEM=eco \
	    > $(ECO_LAYOUT)/eco.log 2>&1 || { tail -30 $(ECO_LAYOUT)/eco.log; exit 1; }
	@grep "^eco:\|^Scan chain" $(ECO_LAYOUT)/eco.log

.PHONY: eco-patch eco-route
eco-patch: $(ECO_BUILD)/patch.tcl
eco-route: $(ECO_LAYOUT)/6_fill.odb

# Final database, DEF, netlist and parasitics, and the GDS, by the flow's own
# last stages
ECO_FINAL = $(ECO_BUILD)/final
ECO_RESULTS = $(ECO_BUILD)/orfs/results/ihp-sg13g2/hussar_mgm/base

$(ECO_FINAL)/hussar_mgm.def $(ECO_FINAL)/hussar_mgm.v $(ECO_FINAL)/hussar_mgm.odb &: $(ECO_LAYOUT)/6_fill.odb
	@echo "Finishing the patched hussar_mgm"
	@mkdir -p $(ECO_RESULTS) $(@D)
	cp $(ECO_LAYOUT)/6_fill.odb $(ECO_RESULTS)/5_route.odb
	cp $(TOP_FINAL)/hussar_mgm.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) do-finish > $(ECO_BUILD)/finish.log 2>&1 || { tail -20 $(ECO_BUILD)/finish.log; exit 1; }
	for ext in odb def v sdc spef; do cp $(ECO_RESULTS)/6_final.$$ext $(@D)/hussar_mgm.$$ext; done

$(ECO_FINAL)/hussar_mgm.gds: $(ECO_FINAL)/hussar_mgm.def
	@echo "Streaming the patched hussar_mgm"
	$(ECO_ORFS) do-gds > $(ECO_BUILD)/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/gds.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.gds $@

.PHONY: eco-layout
eco-layout: $(ECO_FINAL)/hussar_mgm.gds

# ---------------------------------------------------------------------------
# Abstract, one timing view a corner and the constraints of each mode
# Each view is written in a session with its own corner alone.
ECO_VIEWS = $(ECO_BUILD)/views

$(ECO_BUILD)/stamps/views: $(ECO_FINAL)/hussar_mgm.odb FORCE
	$(call stamp_inputs,$(ECO_FINAL)/hussar_mgm.odb $(TOP_SDC) $(TOP_PROJECT)/flow/scripts/views.tcl $(TOP_TILE_VIEWS))

$(ECO_VIEWS)/hussar_mgm_%.lib: $(ECO_BUILD)/stamps/views
	$(ECO_ORFS) run RUN_SCRIPT=$(TOP_PROJECT)/flow/scripts/views.tcl \
	    ODB_FILE=$(ECO_FINAL)/hussar_mgm.odb VIEW_CORNER=$* VIEWS_DIR=$(ECO_VIEWS) \
	    RUN_LOG_NAME_STEM=views_$*

$(ECO_VIEWS)/hussar_mgm.lef: $(ECO_VIEWS)/hussar_mgm_slow.lib

$(ECO_VIEWS)/hussar_mgm_%.sdc: $(ECO_FINAL)/hussar_mgm.odb $(TOP_SDC) $(TOP_PROJECT)/flow/scripts/write_mode_sdc.tcl
	$(ECO_ORFS) run RUN_SCRIPT=$(TOP_PROJECT)/flow/scripts/write_mode_sdc.tcl \
	    ODB_FILE=$< SDC_MODE=$* CONSTRAINTS=$(TOP_SDC) SDC_OUT=$@ \
	    RUN_LOG_NAME_STEM=mode_sdc_$*

.PHONY: eco-views
eco-views: $(ECO_VIEWS)/hussar_mgm.lef $(foreach corner,slow typ fast,$(ECO_VIEWS)/hussar_mgm_$(corner).lib) \
    $(ECO_VIEWS)/hussar_mgm_func.sdc $(ECO_VIEWS)/hussar_mgm_shift.sdc

# Picture of the new cells in the routed top
ECO_PICTURE = $(PROJECT_ROOT)/runs/hussar_mgm/eco_cells.png
.PHONY: eco-picture
eco-picture: $(ECO_FINAL)/hussar_mgm.def $(ECO_SCRIPTS)/picture.tcl
	@mkdir -p $(ECO_BUILD)/images
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_STEM=$(ECO_BUILD)/images/eco_cells \
	    LEF_FILES="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	        $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(ECO_LEFS)" \
	    $(PICTURE_EXE) -no_init -exit $(ECO_SCRIPTS)/picture.tcl
	cp $(ECO_BUILD)/images/eco_cells.png $(ECO_PICTURE)
