# The kit's whole DRC deck, extra rules included, on the top's GDS
include = "signoff/hussar_mgm.limits.toml"
name = "hussar_mgm_drc"
design = "design.json"

# The extra rules run on one core each and take hours on the 10.9 mm2 die.
patience = 20

# The top built by make layout; -D layout=FOLDER for another build
[vars]
layout = "build/hussar_mgm/final"

[files]
synth = "build/hussar_mgm/synth/hussar_mgm.v"
def = "$layout/hussar_mgm.def"
gds = "$layout/hussar_mgm.gds"

[[mode]]
name = "func"
sdc = ["constraints/hussar_mgm.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "mgm_tile"
lef = "build/mgm_tile/views/mgm_tile.lef"
gds = "build/mgm_tile/final/mgm_tile.gds"
lib = { slow = "build/mgm_tile/views/mgm_tile_slow.lib", typical = "build/mgm_tile/views/mgm_tile_typ.lib", fast = "build/mgm_tile/views/mgm_tile_fast.lib" }
