# Release 1.3 ECO: synthesis of the patched RTL and the metal-only stage on the routed 1.2 top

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
# Start: the rebuilt top must be release 1.2's layout

ECO_LAYOUT = $(ECO_BUILD)/layout
ECO_START = $(TOP_FINAL)/hussar_mgm.odb
ECO_START_DEF = $(TOP_FINAL)/hussar_mgm.def
ECO_START_GDS = $(TOP_FINAL)/hussar_mgm.gds
ECO_RELEASE_DEF_DIGEST = $(PROJECT_ROOT)/eco/release12_def.sha256
ECO_RELEASE_LAYERS = $(PROJECT_ROOT)/eco/release12_layers.txt
ECO_WIRING_LAYERS = $(PROJECT_ROOT)/tests/eco/wiring_layers.txt
ECO_LAYERS_SCRIPT = $(PROJECT_ROOT)/tests/eco/gds_layers.py
ECO_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Masks that the ECO must leave as release 1.2 drew them
ECO_HELD_LAYERS = Metal4 Metal4.pin Metal4.text Metal4.nofill Via3 Via4 \
    Metal5 Metal5.pin Metal5.text Metal5.nofill TopVia1 TopMetal1 TopMetal1.pin TopMetal1.text TopMetal1.nofill \
    TopVia2 TopMetal2 TopMetal2.pin TopMetal2.text TopMetal2.nofill

.PHONY: eco-start-check
eco-start-check: $(ECO_BUILD)/start_check.log

# The DEF is compared below its header, from the DIEAREA line on
$(ECO_BUILD)/start_check.log: $(ECO_START_DEF) $(ECO_START_GDS) $(ECO_RELEASE_DEF_DIGEST) $(ECO_RELEASE_LAYERS) $(ECO_LAYERS_SCRIPT)
	@mkdir -p $(@D)
	@echo "Comparing the rebuilt top with release 1.2"
	@digest=$$(awk 'body || /^DIEAREA /{body=1; print}' $(ECO_START_DEF) | sha256sum | cut -d' ' -f1); \
	    expected=$$(cut -d' ' -f1 $(ECO_RELEASE_DEF_DIGEST)); \
	    echo "eco-start: DEF body $$digest, release 1.2 $$expected" | tee $@.new; \
	    test -n "$$expected" && test "$$digest" = "$$expected" \
	    || { echo "eco-start: FAIL, the rebuilt DEF is not release 1.2's"; exit 1; }
	$(ECO_PYTHON) $(ECO_LAYERS_SCRIPT) $(ECO_START_GDS) --names $(ECO_WIRING_LAYERS) \
	    --compare $(ECO_RELEASE_LAYERS) --expect-same >> $@.new 2>&1 || { cat $@.new; exit 1; }
	@tail -2 $@.new
	@mv $@.new $@

# ---------------------------------------------------------------------------
# Layout: rewiring of spare cells on the routed 1.2 top, metal layers only

# The ECO's runs keep their logs apart from the 1.2 top's, whose stitch
# records the scan check reads.
ECO_ORFS = $(TOP_ORFS) WORK_HOME=$(ECO_BUILD)/orfs
ECO_SCRIPTS = $(PROJECT_ROOT)/flow/hussar_mgm_eco
ECO_LEFS = $(foreach size,1024x64 1024x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef) \
    $(TOP_TILE_LEF)
ECO_BOTTOM_LAYER ?= Metal2
ECO_TOP_LAYER ?= Metal3

$(ECO_BUILD)/stamps/layout: $(ECO_BUILD)/start_check.log $(ECO_START) FORCE
	$(call stamp_inputs,$(ECO_START) $(TOP_FINAL)/hussar_mgm.sdc $(ECO_SCRIPTS)/metal_eco.tcl $(ECO_SCRIPTS)/rewire.tcl \
	    $(PROJECT_ROOT)/tools/eco_route.tcl $(TOP_CONFIG),$(ECO_BOTTOM_LAYER) $(ECO_TOP_LAYER))

$(ECO_LAYOUT)/3_eco.odb: $(ECO_BUILD)/stamps/layout
	@echo "Rewiring spare cells in the routed hussar_mgm"
	@mkdir -p $(@D)
	$(ECO_ORFS) run RUN_SCRIPT=$(ECO_SCRIPTS)/metal_eco.tcl ODB_FILE=$(ECO_START) ECO_SDC=$(TOP_FINAL)/hussar_mgm.sdc \
	    ECO_REWIRE=$(ECO_SCRIPTS)/rewire.tcl ECO_ROUTE_TCL=$(PROJECT_ROOT)/tools/eco_route.tcl ECO_DIR=$(ECO_LAYOUT) \
	    ECO_BOTTOM_LAYER=$(ECO_BOTTOM_LAYER) ECO_TOP_LAYER=$(ECO_TOP_LAYER) RUN_LOG_NAME_STEM=eco \
	    > $(ECO_LAYOUT)/eco.log 2>&1 || { tail -30 $(ECO_LAYOUT)/eco.log; exit 1; }
	@grep "^eco:" $(ECO_LAYOUT)/eco.log

.PHONY: eco-route
eco-route: $(ECO_LAYOUT)/3_eco.odb

# Final database, DEF, netlist and parasitics, and the GDS, by the flow's own
# last stages
ECO_FINAL = $(ECO_BUILD)/final
ECO_RESULTS = $(ECO_BUILD)/orfs/results/ihp-sg13g2/hussar_mgm/base

$(ECO_FINAL)/hussar_mgm.def $(ECO_FINAL)/hussar_mgm.v $(ECO_FINAL)/hussar_mgm.odb &: $(ECO_LAYOUT)/3_eco.odb
	@echo "Finishing the patched hussar_mgm"
	@mkdir -p $(ECO_RESULTS) $(@D)
	cp $(ECO_LAYOUT)/3_eco.odb $(ECO_RESULTS)/5_route.odb
	cp $(TOP_FINAL)/hussar_mgm.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) do-finish > $(ECO_BUILD)/finish.log 2>&1 || { tail -20 $(ECO_BUILD)/finish.log; exit 1; }
	for ext in odb def v sdc spef; do cp $(ECO_RESULTS)/6_final.$$ext $(@D)/hussar_mgm.$$ext; done

$(ECO_FINAL)/hussar_mgm.gds: $(ECO_FINAL)/hussar_mgm.def
	@echo "Streaming the patched hussar_mgm"
	$(ECO_ORFS) do-gds > $(ECO_BUILD)/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/gds.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.gds $@

# Nets whose wires changed, the clock nets among them
$(ECO_BUILD)/nets.txt: $(ECO_FINAL)/hussar_mgm.def $(ECO_START_DEF) $(PROJECT_ROOT)/tests/eco/def_nets.py
	python3 tests/eco/def_nets.py --start $(ECO_START_DEF) --final $< --report $@.new \
	    > $(ECO_BUILD)/nets.log 2>&1 || { cat $(ECO_BUILD)/nets.log; exit 1; }
	@grep "^nets:" $(ECO_BUILD)/nets.log
	@mv $@.new $@

# Masks changed against release 1.2, which must spare the held layers
# Each changed layer is also drawn from both GDS inside the window of the
# changed wires, to tell a new shape from a new drawing.
$(ECO_BUILD)/layers.txt: $(ECO_FINAL)/hussar_mgm.gds $(ECO_BUILD)/nets.txt $(ECO_RELEASE_LAYERS) $(ECO_LAYERS_SCRIPT)
	$(ECO_PYTHON) $(ECO_LAYERS_SCRIPT) $< --names $(ECO_WIRING_LAYERS) --compare $(ECO_RELEASE_LAYERS) \
	    --held $(ECO_HELD_LAYERS) --against $(ECO_START_GDS) --window $(ECO_BUILD)/nets.txt \
	    --report $@.new > $(ECO_BUILD)/layers.log 2>&1 || { cat $(ECO_BUILD)/layers.log; exit 1; }
	@grep "^layers:" $(ECO_BUILD)/layers.log | tail -n +3
	@mv $@.new $@

.PHONY: eco-layout
eco-layout: $(ECO_FINAL)/hussar_mgm.gds $(ECO_BUILD)/layers.txt $(ECO_BUILD)/nets.txt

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

# Picture of the rewired spares, the gates that they join and the new wires
ECO_PICTURE = $(PROJECT_ROOT)/runs/hussar_mgm/eco_threshold.png
.PHONY: eco-picture
eco-picture: $(ECO_FINAL)/hussar_mgm.def $(ECO_SCRIPTS)/picture.tcl
	@mkdir -p $(ECO_BUILD)/images
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_STEM=$(ECO_BUILD)/images/eco_threshold \
	    ECO_PICTURE_CELLS="spare_c01_nor2_1 spare_c01_mux2_0 _15434_ _15436_ _15437_" \
	    ECO_PICTURE_NETS="eco_threshold_low eco_threshold_term _02740_ _02738_" \
	    LEF_FILES="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	        $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(ECO_LEFS)" \
	    $(PICTURE_EXE) -no_init -exit $(ECO_SCRIPTS)/picture.tcl
	cp $(ECO_BUILD)/images/eco_threshold.png $(ECO_PICTURE)

# Register inputs whose function differs between the released and the
# patched synthesis, from random simulation of both netlists
.PHONY: eco-changes
eco-changes: $(ECO_NETLIST) $(TOP_NETLIST) $(ECO_SCRIPTS)/netlist_patch.py
	python3 $(ECO_SCRIPTS)/netlist_patch.py --old $(TOP_NETLIST) --new $(ECO_NETLIST) \
	    --liberty $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --lef $(ECO_LEFS) --out $(ECO_BUILD)/changes.tcl > $(ECO_BUILD)/changes.log 2>&1 \
	    || { cat $(ECO_BUILD)/changes.log; exit 1; }
	@grep -v "^  " $(ECO_BUILD)/changes.log
