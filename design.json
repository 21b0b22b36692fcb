{
  "top": "hussar_mgm",
  "files": [
    "rtl/mgm_clock_gate.sv",
    "rtl/mgm_sync.sv",
    "rtl/mgm_reset_sync.sv",
    "rtl/mgm_sram_1024x32.sv",
    "rtl/mgm_sram_1024x64.sv",
    "rtl/mgm_config_ring.sv",
    "rtl/mgm_config_sync.sv",
    "rtl/mgm_sequencer.sv",
    "rtl/mgm_census_feeder.sv",
    "rtl/mgm_cost_unit.sv",
    "rtl/mgm_tile_read_port.sv",
    "rtl/mgm_tile_minimum.sv",
    "rtl/mgm_tile_lane.sv",
    "rtl/mgm_tile_register_file.sv",
    "rtl/mgm_tile.sv",
    "rtl/mgm_row_buffer.sv",
    "rtl/mgm_selector.sv",
    "rtl/hussar_mgm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "hussar_mgm_tb",
    "files": ["tb/hussar_mgm_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=odd_width",
      "+test=wide",
      "+test=blanking",
      "+test=config_change",
      "+test=ring_reset",
      "+test=core_reset",
      "+test=framing",
      "+test=gaps",
      "+test=phase",
      "+test=odd_gap",
      "+test=outside"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mgm_model.py",
  "macros": ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_1024x32_c2_bm_bist", "mgm_tile"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/hussar_mgm/config.mk", "sdc": ["constraints/hussar_mgm.sdc"]},
  "goal": {"figure": "bench_cycles_per_pixel", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
