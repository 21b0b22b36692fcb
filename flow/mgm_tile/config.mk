# Aggregation tile layout

TILE_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(TILE_DIR)/../..)
FLOW_SCRIPTS := $(PROJECT_DIR)/flow/scripts

export DESIGN_NAME = mgm_tile
export DESIGN_NICKNAME = mgm_tile
export PLATFORM = ihp-sg13g2

# Netlist and constraints
# The synthesized netlist is handed in by the caller as SYNTH_NETLIST_FILES.
export SDC_FILE = $(PROJECT_DIR)/constraints/mgm_tile.sdc
export FLOW_SDC = $(SDC_FILE)
export CORNERS = slow fast

# Floorplan
# The outline is release 1.0's, fixed so that a change of the logic can't
# move it. The tile sits under a 784.48 um SRAM column, so the die stays
# within 780 um. CORE_UTILIZATION is the starting utilization that the
# floorplan check expects.
export FLOOR_DIE_AREA = 0 0 773.76 495.18
export FLOOR_CORE_AREA = 4.8 7.56 768.96 487.62
export CORE_UTILIZATION = 58
export PRE_FLOORPLAN_TCL = $(TILE_DIR)/floorplan.tcl
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export ROUTING_LAYER_ADJUSTMENT = 0.3

# Scan replacement
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export SCAN_ENABLE = scan_en
export SCAN_FLOP_MAP = sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
                       sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
                       sg13g2_dfrbp_1 sg13g2_sdfrbp_1 \
                       sg13g2_dfrbp_2 sg13g2_sdfrbp_2
export SCAN_DATA_PIN = SCD
export SCAN_ENABLE_PIN = SCE

# Power grid
# Supplies leave the tile as Metal5 straps, which the top reaches from
# TopMetal1.
export PDN_TCL = $(TILE_DIR)/pdn.tcl

# Pins
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export PRE_IO_PLACEMENT_TCL = $(TILE_DIR)/pins.tcl

# Placement
export PLACE_DENSITY = 0.72
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = {scan_in[0] scan_out[0] clk} {scan_in[1] scan_out[1] clk}
export SCAN_OUT_BUFFER = sg13g2_buf_2
export SCAN_RESET_PIN = RESET_B

# Spare cells, about 1% of the placed cells
# Seven clusters of 20 cells and their tie cells, four of them among the lanes.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/spare_cells.tcl
export SPARE_MIX = sg13g2_inv_2 5 sg13g2_buf_2 2 sg13g2_nand2_1 3 sg13g2_nor2_1 3 \
                   sg13g2_a21oi_1 2 sg13g2_a22oi_1 2 sg13g2_mux2_1 2 sg13g2_sdfrbpq_1 1
export SPARE_CLUSTERS = {near g_lane[2].} {near g_lane[13].} {near g_lane[5].} {near g_lane[8].} \
                        {at 0.15 0.2} {at 0.5 0.45} {at 0.85 0.2}
export SPARE_CLOCK = clk
export SPARE_TIE_LOW = sg13g2_tielo L_LO
export SPARE_TIE_HIGH = sg13g2_tiehi L_HI
export SPARE_HIGH_PINS = RESET_B
export SPARE_TIE_FANOUT = 8
export SPARE_ROWS = 3
export SPARE_MARGIN = 2
export SPARE_SEARCH_STEP = 5

# Clock tree
# The IHP Liberty limits fanout to 8, which binds the tree's leaves too.
# Timing is repaired after the tree, once the port budgets can count from
# the mean clock arrival.
# The tree is built of inverters, which take about a third of a buffer's
# internal energy for the same drive. Its leaves aim at a 160 ps slew and the
# gated branches may arrive up to 0.7 ns apart from the rest, so that no
# delay cells are spent on balancing them. Together these took the tree from
# 2.19 to 1.30 mW at the workload (runs/power/02_fixes.rst).
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) \
                  -buf_list {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16} -max_slew 0.16 -max_skew 0.7
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05

# Global routing
# Crowding on Metal2 slows the detailed router down most, so the lower
# layers keep more of their capacity in reserve than the upper ones.
export PRE_GLOBAL_ROUTE_TCL = $(TILE_DIR)/global_route.tcl
export LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15

# Fill
# Decap cells break rule M1.b next to some cells, so fill uses fill cells only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Reports
export PLACED_WNS_TARGET = -0.49
export REGFILE_CELLS = u_register_file?g_vector*entries*

# Floorplan targets
export FLOOR_MAX_WIDTH = 780
export FLOOR_MAX_UTILIZATION = 75
export FLOOR_PIN_SIDES = {* north}
export FLOOR_PIN_LANES = {cost_data 5} {rb_data 6} {agg_data 6}
export FLOOR_PIN_CENTER = clk
export FLOOR_MACROS = 0
export FLOOR_MAX_FANOUT = 8
export FLOOR_LIMITS = $(PROJECT_DIR)/signoff/mgm_tile.limits.toml
