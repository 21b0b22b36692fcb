include = ["signoff/hussar_mgm.limits.toml", "signoff/hussar_mgm.common.toml"]
design = "design.json"

[files]
synth = "build/hussar_mgm/synth/hussar_mgm.v"
def = "build/hussar_mgm/final/hussar_mgm.def"
gds = "build/hussar_mgm/final/hussar_mgm.gds"

# Release 1.4, the 120 MHz grade: the constraints set the core clock to
# 8.333 ns, under the 9.8 ns ceiling of the locked limits
[[goal]]
figure = "period_ns"
max = 8.333

# Release 1.4 power goal: release 1.2's 177.0 mW scaled to 120 MHz
# (177.0 x 120/102), at the typical corner, mode func, the whole workload run,
# with each tile counted at its own run's power as in release 1.2
[[goal]]
figure = "power_mw"
max = 208.2

# Release 1.5 outline: the chip's slot of at most 4,040 x 2,020 um
[[goal]]
figure = "die_area_um2"
max = 8160800

# Planted faults of the project's own checks
[[fault]]
name = "scan_chain_broken"
build = "python3 tests/scan/break_chain.py build/hussar_mgm/final/hussar_mgm.v build/hussar_mgm/final/hussar_mgm.v"
command = "make --no-print-directory scan-top"
says = "scan: FAIL"
needs = ["build/hussar_mgm/final/hussar_mgm.v", "build/mgm_tile/final/mgm_tile.v"]

[[fault]]
name = "scan_spare_gate_loaded"
build = "python3 tests/scan/load_spare.py --fault gate-load --spare spare_c02_inv_0 --load spare_c02_nand2_1 build/hussar_mgm/final/hussar_mgm.v build/hussar_mgm/final/hussar_mgm.v"
command = "make --no-print-directory scan-top"
says = "trace: ERROR spare gate spare_c02_inv_0 Y drives"
needs = ["build/hussar_mgm/final/hussar_mgm.v", "build/mgm_tile/final/mgm_tile.v"]

[[fault]]
name = "scan_spare_gate_untied"
build = "python3 tests/scan/load_spare.py --fault gate-untie --spare spare_c03_nor2_0 --net scan_en build/hussar_mgm/final/hussar_mgm.v build/hussar_mgm/final/hussar_mgm.v"
command = "make --no-print-directory scan-top"
says = "trace: ERROR spare gate spare_c03_nor2_0 A is on scan_en, not tied"
needs = ["build/hussar_mgm/final/hussar_mgm.v", "build/mgm_tile/final/mgm_tile.v"]

[[fault]]
name = "fourstate_reset_tied"
build = "python3 tests/fourstate/tie_reset.py build/hussar_mgm/final/hussar_mgm.v build/hussar_mgm/final/hussar_mgm.v u_config_sync.primed"
command = "make --no-print-directory fourstate"
says = "unknown in"
needs = ["build/hussar_mgm/final/hussar_mgm.v", "build/mgm_tile/final/mgm_tile.v"]

# One penalty flop of the tile without its reset leaves every result's data
# unknown in the four-state run, which the check must fail
[[fault]]
name = "fourstate_tile_penalty_unreset"
build = "python3 tests/fourstate/tie_reset.py build/mgm_tile/final/mgm_tile.v build/mgm_tile/final/mgm_tile.v p1_in"
command = "make --no-print-directory fourstate"
says = "results with unknown data bits, FAIL"
needs = ["build/hussar_mgm/final/hussar_mgm.v", "build/mgm_tile/final/mgm_tile.v"]

[[fault]]
name = "floorplan_outline_moved"
build = "python3 tests/faults/move_outline.py build/hussar_mgm/3_place.def"
command = "make --no-print-directory top-check-built"
says = "not the fixed"
needs = ["build/hussar_mgm/3_place.def"]

[[fault]]
name = "floorplan_pin_moved"
build = "python3 tests/faults/move_pin.py build/hussar_mgm/3_place.def ring_in"
command = "make --no-print-directory top-check-built"
says = "is on the south edge"
needs = ["build/hussar_mgm/3_place.def"]

[[fault]]
name = "floorplan_spare_gate_loaded"
build = "python3 tests/faults/load_spare_gate.py build/hussar_mgm/3_place.def spare_c02_inv_0 Y spare_c02_nand2_1 A"
command = "make --no-print-directory top-check-built"
says = "spare gate spare_c02_inv_0 Y drives"
needs = ["build/hussar_mgm/3_place.def"]

[[fault]]
name = "flat_parasitics_missing"
build = "rm build/hussar_mgm/extracted/parasitics/fast_1p32V_m40C.spef"
command = "make --no-print-directory flat-timing-top"
says = "flat: ERROR missing"
needs = ["build/hussar_mgm/extracted/parasitics/slow_1p08V_125C.spef",
         "build/hussar_mgm/extracted/parasitics/fast_1p32V_m40C.spef",
         "build/hussar_mgm/extracted/layout/final.v",
         "build/mgm_tile/extracted/parasitics/slow_1p08V_125C.spef",
         "build/mgm_tile/extracted/parasitics/fast_1p32V_m40C.spef",
         "build/mgm_tile/extracted/layout/final.v",
         "build/mgm_tile/extracted/layout/final.def"]

# The row buffer's two power changes alter its registers and SRAM pins, so
# the equivalence check lists it as changed, and the testbench must catch a
# fault in each
[[fault]]
name = "row_buffer_read_margin"
patch = "tests/faults/row_buffer_read_margin.patch"
command = "make --no-print-directory bench"
says = "0 passed, 12 failed"

[[fault]]
name = "row_buffer_low_swap"
patch = "tests/faults/row_buffer_low_swap.patch"
command = "make --no-print-directory bench"
says = "0 passed, 12 failed"

# The kit's extra DRC rules are left out of the top's whole runs, as sign-off
# does at a release of over 10,000 cells, because their slowest decks run for
# more than four hours on one core each on the 10.9 mm2 die. They run alone
# with signoff/hussar_mgm_drc.toml; the tile's runs keep them.
[decks]
extra_rules = false
