# hussar-mgm top level after the release 1.3 ECO
include = ["signoff/hussar_mgm.limits.toml", "signoff/hussar_mgm.common.toml"]
name = "hussar_mgm_eco"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/hussar_mgm.v"
def = "build/eco/final/hussar_mgm.def"
gds = "build/eco/final/hussar_mgm.gds"

# The routed release 1.2 top is the start of the ECO. The change rewires two
# spare cells of cluster spare_c01 and three existing nets on Metal1 to
# Metal3, so every cell, the clock tree and the masks from Via3 up must stay
# as release 1.2 drew them.
[frozen]
start = "build/hussar_mgm/final/hussar_mgm.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only ECO on the routed release 1.2 top, so that its base-layer masks are used again"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The first trial rerouted the five nets whose pins changed and routed the two
# new ones, and no neighbour. The bound leaves room for the router to move a
# few neighbours on a later change of the same size, not for a larger patch.
[[goal]]
figure = "nets_rerouted"
max = 12

# Release 1.2's power goal, measured the same way: the typical corner, mode
# func, the whole workload run, each tile at its own run's power
[[goal]]
figure = "power_mw"
max = 177.0

# Planted faults of the project's own checks on the patched top
[[fault]]
name = "scan_chain_broken"
build = "python3 tests/scan/break_chain.py build/eco/final/hussar_mgm.v build/eco/final/hussar_mgm.v"
command = "make --no-print-directory eco-scan"
says = "scan: FAIL"
needs = ["build/eco/final/hussar_mgm.v", "build/eco/layout/spares_used.txt", "build/hussar_mgm/final/hussar_mgm.v", "build/mgm_tile/final/mgm_tile.v"]

[[fault]]
name = "scan_spare_gate_loaded"
build = "python3 tests/scan/load_spare.py --fault gate-load --spare spare_c02_inv_0 --load spare_c02_nand2_1 build/eco/final/hussar_mgm.v build/eco/final/hussar_mgm.v"
command = "make --no-print-directory eco-scan"
says = "trace: ERROR spare gate spare_c02_inv_0 Y drives"
needs = ["build/eco/final/hussar_mgm.v", "build/eco/layout/spares_used.txt", "build/hussar_mgm/final/hussar_mgm.v", "build/mgm_tile/final/mgm_tile.v"]

[[fault]]
name = "scan_spare_gate_untied"
build = "python3 tests/scan/load_spare.py --fault gate-untie --spare spare_c03_nor2_0 --net scan_en build/eco/final/hussar_mgm.v build/eco/final/hussar_mgm.v"
command = "make --no-print-directory eco-scan"
says = "trace: ERROR spare gate spare_c03_nor2_0 A is on scan_en, not tied"
needs = ["build/eco/final/hussar_mgm.v", "build/eco/layout/spares_used.txt", "build/hussar_mgm/final/hussar_mgm.v", "build/mgm_tile/final/mgm_tile.v"]

[[fault]]
name = "scan_spare_listed_tied"
build = "python3 tests/faults/list_spare.py build/eco/layout/spares_used.txt spare_c16_nand2_0"
command = "make --no-print-directory eco-scan"
says = "spare_c16_nand2_0 is listed as used, but Y drives nothing"
needs = ["build/eco/final/hussar_mgm.v", "build/eco/layout/spares_used.txt", "build/hussar_mgm/final/hussar_mgm.v", "build/mgm_tile/final/mgm_tile.v"]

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
needs = ["build/eco/final/hussar_mgm.def", "build/eco/layout/spares_used.txt"]

[[fault]]
name = "floorplan_spare_gate_loaded"
build = "python3 tests/faults/load_spare_gate.py build/eco/final/hussar_mgm.def spare_c02_inv_0 Y spare_c02_nand2_1 A"
command = "make --no-print-directory eco-check"
says = "spare gate spare_c02_inv_0 Y drives"
needs = ["build/eco/final/hussar_mgm.def", "build/eco/layout/spares_used.txt"]

[[fault]]
name = "floorplan_spare_listed_tied"
build = "python3 tests/faults/list_spare.py build/eco/layout/spares_used.txt spare_c16_nand2_0"
command = "make --no-print-directory eco-check"
says = "spare gate spare_c16_nand2_0 is listed as used, but its output drives nothing"
needs = ["build/eco/final/hussar_mgm.def", "build/eco/layout/spares_used.txt"]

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

# The kit's extra DRC rules are left out of the top's whole runs, as in
# release 1.2, and run alone with signoff/hussar_mgm_drc.toml.
[decks]
extra_rules = false
