include = "signoff/mgm_tile.limits.toml"
design = "designs/mgm_tile.json"

[files]
synth = "build/mgm_tile/synth/mgm_tile.v"
def = "build/mgm_tile/final/mgm_tile.def"
gds = "build/mgm_tile/final/mgm_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/mgm_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mgm_tile.sdc"]

# tile port budgets: every data port has 6.0 ns outside the tile
[[timing.port]]
name = "*"
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# The power workload is the top's bench run through dut.u_tile_left, which
# simulates the row buffers' and census feeder's SRAMs from their kit models.
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
