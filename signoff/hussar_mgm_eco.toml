# hussar-mgm top level after the release 1.1 ECO
include = ["signoff/hussar_mgm.limits.toml", "signoff/hussar_mgm.common.toml"]
name = "hussar_mgm_eco"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/hussar_mgm.v"
def = "build/eco/final/hussar_mgm.def"
gds = "build/eco/final/hussar_mgm.gds"

# The routed release 1.0 top is the start of the ECO.
[frozen]
start = "build/hussar_mgm/final/hussar_mgm.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The old gates of the threshold compare lose their loads to the new compare
# and are removed. The six new registers hang on a copy of the leaf driver
# next to them, because the nearest leaf already drives eight registers.
except = ["_14242_", "_14243_", "_14244_", "_14245_", "_14246_", "_14247_",
          "u_selector.next_column*", "eco_clock_leaf"]
reason = "an all-layer ECO on the routed release 1.0 top: new cells go into free rows and no other cell moves; the excepted cells are the compare gates that the ECO removed, its new registers and their clock leaf"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 0

# The first trial rerouted 86 nets: the new cells' nets, the inputs of the
# removed gates and the neighbours that the router moved. The bound leaves
# room for the router's choice of neighbours, not for a larger patch.
[[goal]]
figure = "nets_rerouted"
max = 120

# Planted faults of the project's own checks on the patched top
[[fault]]
name = "scan_chain_broken"
build = "python3 tests/scan/break_chain.py build/eco/final/hussar_mgm.v build/eco/final/hussar_mgm.v"
command = "make --no-print-directory eco-scan"
says = "scan: FAIL"
needs = ["build/eco/final/hussar_mgm.v", "build/eco/layout/eco.log", "build/mgm_tile/final/mgm_tile.v"]

[[fault]]
name = "fourstate_reset_tied"
build = "python3 tests/fourstate/tie_reset.py build/eco/final/hussar_mgm.v build/eco/final/hussar_mgm.v u_config_sync.primed"
command = "make --no-print-directory eco-fourstate"
says = "unknown in"
needs = ["build/eco/final/hussar_mgm.v", "build/mgm_tile/final/mgm_tile.v"]

[[fault]]
name = "floorplan_pin_moved"
build = "python3 tests/faults/move_pin.py build/eco/final/hussar_mgm.def ring_in"
command = "make --no-print-directory eco-check"
says = "is on the south edge"
needs = ["build/eco/final/hussar_mgm.def"]

[[fault]]
name = "flat_parasitics_missing"
build = "rm build/hussar_mgm_eco/extracted/parasitics/fast_1p32V_m40C.spef"
command = "make --no-print-directory eco-flat-timing"
says = "flat: ERROR missing"
needs = ["build/hussar_mgm_eco/extracted/parasitics/slow_1p08V_125C.spef",
         "build/hussar_mgm_eco/extracted/parasitics/fast_1p32V_m40C.spef",
         "build/hussar_mgm_eco/extracted/layout/final.v",
         "build/mgm_tile/extracted/parasitics/slow_1p08V_125C.spef",
         "build/mgm_tile/extracted/parasitics/fast_1p32V_m40C.spef",
         "build/mgm_tile/extracted/layout/final.v",
         "build/mgm_tile/extracted/layout/final.def"]

# The kit's extra DRC rules are left out, as in the 1.0 top's runs, for
# their length; they run alone with signoff/hussar_mgm_drc.toml.
[decks]
extra_rules = false
