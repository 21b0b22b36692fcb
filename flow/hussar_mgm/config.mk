# hussar_mgm top level

export DESIGN_NAME = hussar_mgm
export DESIGN_NICKNAME = hussar_mgm
export PLATFORM = ihp-sg13g2

TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/hussar_mgm/synth/hussar_mgm.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/hussar_mgm.sdc

# SRAMs from the kit, and the tile's abstract once its flow has written one
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist
TILE_LEF_FOUND := $(firstword $(wildcard $(PROJECT_DIR)/build/mgm_tile/mgm_tile.lef \
    $(PROJECT_DIR)/build/mgm_tile/*/results/ihp-sg13g2/mgm_tile/*/mgm_tile.lef))
export TILE_VIEWS_DIR ?= $(if $(TILE_LEF_FOUND),$(patsubst %/,%,$(dir $(TILE_LEF_FOUND))),$(PROJECT_DIR)/build/hussar_mgm/placeholder)

export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) $(TILE_VIEWS_DIR)/mgm_tile.lef
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) $(TILE_VIEWS_DIR)/mgm_tile_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) $(TILE_VIEWS_DIR)/mgm_tile_fast.lib
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib) $(wildcard $(TILE_VIEWS_DIR)/mgm_tile_typ.lib)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds) $(wildcard $(TILE_VIEWS_DIR)/6_final.gds)
export CORNERS = slow fast

# Floorplan: macros count into the utilization
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 0.5
export CORE_MARGIN = 20
export MAKE_TRACKS = $(PROJECT_DIR)/flow/scripts/tracks.tcl
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2

# Macro and pin placement
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/pin_place.tcl
export MACRO_PLACE_HALO = 5 5

# Rows, keep-outs and power grid
export TAPCELL_TCL = $(TOP_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/pdn_check.tcl

# Placement
export PLACE_DENSITY = 0.60

# Clock tree: the SRAMs' clock pins join the register tree, and the kit's
# fanout limit of 8 holds for its leaves too
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/sram_clock_detach.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/sram_clock_attach.tcl
export CTS_CLUSTER_SIZE = 8

# Leave 0.1 ns of hold margin, which the SRAMs' data inputs need after routing
export HOLD_SLACK_MARGIN = 0.1

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_keepouts.tcl

