# hussar_mgm top level

export DESIGN_NAME = hussar_mgm
export DESIGN_NICKNAME = hussar_mgm
export PLATFORM = ihp-sg13g2

TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/hussar_mgm/synth/hussar_mgm.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/hussar_mgm.sdc
export FLOW_SDC = $(SDC_FILE)

# SRAMs from the kit, and the tile's views once its flow has written them
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist
TILE_BUILD_DIR = $(PROJECT_DIR)/build/mgm_tile
export TILE_VIEWS_DIR ?= $(if $(wildcard $(TILE_BUILD_DIR)/views/mgm_tile.lef),$(TILE_BUILD_DIR)/views,$(PROJECT_DIR)/build/hussar_mgm/placeholder)
TILE_GDS = $(wildcard $(TILE_BUILD_DIR)/final/mgm_tile.gds)

export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) $(TILE_VIEWS_DIR)/mgm_tile.lef
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) $(TILE_VIEWS_DIR)/mgm_tile_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) $(TILE_VIEWS_DIR)/mgm_tile_fast.lib
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib) $(wildcard $(TILE_VIEWS_DIR)/mgm_tile_typ.lib)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds) $(TILE_GDS)
export CORNERS = slow fast

# Floorplan
# The outline is the chip's slot of 4,040 x 2,020 um at most, on the site and
# row grids, with the 20 um ring margins. The macros alone take 63% of its
# core, so CORE_UTILIZATION is the 70% that they and the cells start at, not
# the 52% of the first outline. Cells, SRAMs and tiles count into the
# utilization, flops at the size of their scan twins.
export FLOOR_DIE_AREA = 0 0 4039.68 2018.52
export FLOOR_CORE_AREA = 20.16 22.68 4019.52 1995.84
export CORE_UTILIZATION = 70
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS = $(TOP_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2

# Scan replacement, before the power grid
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_swap.tcl
export SCAN_ENABLE = scan_en
export SCAN_FLOP_MAP = sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
                       sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
                       sg13g2_dfrbp_1 sg13g2_sdfrbp_1 \
                       sg13g2_dfrbp_2 sg13g2_sdfrbp_2
export SCAN_DATA_PIN = SCD
export SCAN_ENABLE_PIN = SCE

# Macro and pin placement
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/pin_place.tcl
export MACRO_PLACE_HALO = 5 5
# Channels of each column and the east band, sized in doc/plan.rst
export FLOOR_SOUTH_CHANNEL = 60
export FLOOR_STRIP_CHANNEL = 60
export FLOOR_MIN_SPINE = 300
export FLOOR_EAST_BAND = 40

# Rows, keep-outs and power grid
export TAPCELL_TCL = $(TOP_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/pdn_check.tcl

# Repair
# Keep drivers 30% under their capacitance limit. With no margin, the flops
# that drive the SRAMs' data pins across a tile came out up to 10% over the
# limit once extracted at maximum RC, and with 20% one of the row buffers'
# pair multiplexers that drive a tile crossing came out 3% over at 8.333 ns.
export CAP_MARGIN = 30

# Placement and scan chains
# Bits 0 to 7 of the scan ports belong to the tiles' own chains.
export PLACE_DENSITY = 0.60
# Hold each SRAM's capture flops beside its data pins (capture_regions.tcl)
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/capture_regions.tcl
export CAPTURE_REGION_DEPTH = 30
export CAPTURE_REGION_GAP = 6
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = {scan_in[8] scan_out[8] clk} {scan_in[9] scan_out[9] clk} \
                     {scan_in[10] scan_out[10] clk} {scan_in[11] scan_out[11] clk} \
                     {scan_in[12] scan_out[12] clk} {scan_in[13] scan_out[13] ring_clk}
export SCAN_OUT_BUFFER = sg13g2_buf_2
export SCAN_RESET_PIN = RESET_B
export SCAN_NOT_LAST = first_stage|reset_sync.stages\W+0

# Spare cells, about 1% of the placed cells
# Sixteen clusters of 20 cells and their tie cells: one beside each control
# unit and twelve on a grid, each moved to the nearest free rows.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/spare_cells.tcl
export SPARE_MIX = sg13g2_inv_2 5 sg13g2_buf_2 2 sg13g2_nand2_1 3 sg13g2_nor2_1 3 \
                   sg13g2_a21oi_1 2 sg13g2_a22oi_1 2 sg13g2_mux2_1 2 sg13g2_sdfrbpq_1 1
export SPARE_CLUSTERS = {near u_selector.} {near u_sequencer.} {near u_config_sync.} {near u_config_ring.} \
                        {at 0.1 0.15} {at 0.37 0.15} {at 0.63 0.15} {at 0.9 0.15} \
                        {at 0.1 0.5} {at 0.37 0.5} {at 0.63 0.5} {at 0.9 0.5} \
                        {at 0.1 0.85} {at 0.37 0.85} {at 0.63 0.85} {at 0.9 0.85}
export SPARE_CLOCK = clk
export SPARE_TIE_LOW = sg13g2_tielo L_LO
export SPARE_TIE_HIGH = sg13g2_tiehi L_HI
export SPARE_HIGH_PINS = RESET_B
export SPARE_TIE_FANOUT = 8
export SPARE_ROWS = 3
export SPARE_MARGIN = 2
export SPARE_SEARCH_STEP = 10

# Clock tree: the SRAMs' clock pins join the register tree, and the kit's
# fanout limit of 8 holds for its leaves too
# Timing is repaired after the tree, once the port budgets can count from the
# mean clock arrival.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/sram_clock_detach.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# The tree is built of inverters, which take about a third of a buffer's
# internal energy for the same drive: the top's clock fell from 7.9 to
# 6.8 mW at the workload. A leaf slew aim of 120 ps instead of the default
# gained more in a trial but left the tree builder easing its limits eightfold
# on the final netlist, with 762 ps of slew (runs/power/02_fixes.rst).
export CTS_BUF_LIST = sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
export SKIP_CTS_REPAIR_TIMING = 1

# The SRAMs' clock pins hang on branches of their own that switch this many ns
# before the register leaves, which eases their read paths and the hold of
# their inputs. At 8.333 ns the capture flops sit at the SRAM pins on leaves
# that switch early themselves, so 0.5 ns left the read paths 0.05 ns in the
# flow; 0.8 ns gives them 0.2 ns, and the paths into the SRAMs, which give up
# the time, keep more than 1 ns (make top-clock). A branch's slew at the slow
# corner is held to 0.2 ns, near the 150 ps that sign-off allows at the
# typical corner.
# A branch has a buffer every 600 um. Each buffer costs about 0.15 ns and the
# wire between two of them a few ps, so at 250 um the census feeder's south
# SRAM, the farthest from the clock pin, reached no early net in time.
export SRAM_CLOCK_LEAD = 0.8
export SRAM_CLOCK_SLEW = 0.2
export SRAM_CLOCK_BUFFER = sg13g2_buf_8
export SRAM_CLOCK_SPACING = 600

# Leave 0.15 ns of hold margin, which the SRAMs' data inputs need after
# routing. With 0.1 the flat timing found -5 ps of hold from a tile's results
# into a row buffer, where the tile's own clock spread is wider than its view
# shows.
export HOLD_SLACK_MARGIN = 0.15

# Global routing, with keep-outs and antenna diodes at the tiles and the SRAMs
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl
# Repair slew and capacitance on the routed wires (route_eco.tcl), then put
# diodes beside the gates whose antenna ratio lies within ANTENNA_MARGIN
# percent of its limit (route_antennas.tcl)
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_eco.tcl
export ROUTE_ECO_MARGIN = 20
export ANTENNA_MARGIN = 30

# Fill
# Decap cells break rule M1.b next to some cells, so fill uses fill cells only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Floorplan targets
export FLOOR_MAX_WIDTH = 4040
export FLOOR_MAX_HEIGHT = 2020
export FLOOR_MAX_UTILIZATION = 75
export FLOOR_PIN_SIDES = {in_* west} {out_* east} {* north}
export FLOOR_PIN_CENTER = clk
export FLOOR_MACROS = 18
export FLOOR_MAX_FANOUT = 8
export FLOOR_LIMITS = $(PROJECT_DIR)/signoff/hussar_mgm.limits.toml

