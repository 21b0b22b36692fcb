# Aggregation tile measured through an up-left copy (path kind 1)
# A measuring variant for power only: the tile's own configuration measures
# through dut.u_tile_left (path kind 0), and its levels and sign-off stay as
# they are. Run it with --only power and an --out folder of its own.
include = "signoff/mgm_tile.limits.toml"
name = "mgm_tile_upleft"
design = "designs/mgm_tile_upleft.json"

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

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
