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

# The tile's own testbench checks each path kind against its reference, so it
# tells the left and up kinds apart, which give equal costs at the top.
[[extra_bench]]
top = "tb_mgm_tile"
files = ["tests/tile/tb_mgm_tile.sv"]
timescale = "1ns/1ps"
plusargs = [
    "+kind=0 +width=8 +height=6 +frames=5 +gaps=1 +feed=1 +abandon=1 +seed=3",
    "+kind=1 +width=7 +height=6 +frames=5 +gaps=1 +feed=0 +abandon=1 +seed=20",
    "+kind=0 +width=16 +height=8 +frames=12 +gaps=1 +abandon=1 +seed=33",
    "+kind=1 +width=3 +height=8 +frames=12 +gaps=1 +abandon=1 +seed=40",
    "+kind=0 +width=8 +height=6 +frames=6 +feed=1 +stress=1 +seed=35",
    "+kind=1 +width=8 +height=6 +frames=6 +feed=1 +stress=1 +seed=41",
]

# The power workload is the top's bench run through dut.u_tile_left, which
# simulates the row buffers' and census feeder's SRAMs from their kit models.
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

# Release 1.4, the 120 MHz grade: the constraints set the core clock to
# 8.333 ns, under the 9.8 ns ceiling of the locked limits
[[goal]]
figure = "period_ns"
max = 8.333

# Release 1.4 power goal: release 1.2's 12.0 mW scaled to 120 MHz
# (12.0 x 120/102), at the typical corner, mode func, the whole workload run,
# measured through dut.u_tile_left as in release 1.2
[[goal]]
figure = "power_mw"
max = 14.1

# Planted faults of the project's own checks
[[fault]]
name = "scan_chain_broken"
build = "python3 tests/scan/break_chain.py build/mgm_tile/final/mgm_tile.v build/mgm_tile/final/mgm_tile.v"
command = "make --no-print-directory scan-tile"
says = "scan: FAIL"
needs = ["build/mgm_tile/final/mgm_tile.v"]

[[fault]]
name = "floorplan_outline_moved"
build = "python3 tests/faults/move_outline.py build/mgm_tile/3_place.def"
command = "make --no-print-directory tile-check-built"
says = "not the fixed"
needs = ["build/mgm_tile/3_place.def"]

[[fault]]
name = "scan_spare_loaded"
build = "python3 tests/scan/load_spare.py build/mgm_tile/final/mgm_tile.v build/mgm_tile/final/mgm_tile.v"
command = "make --no-print-directory scan-tile"
says = "trace: ERROR spare flop"
needs = ["build/mgm_tile/final/mgm_tile.v"]

[[fault]]
name = "floorplan_spare_untied"
build = "python3 tests/faults/untie_spare.py build/mgm_tile/3_place.def scan_en"
command = "make --no-print-directory tile-check-built"
says = "not tied low"
needs = ["build/mgm_tile/3_place.def"]

[[fault]]
name = "floorplan_pin_moved"
build = "python3 tests/faults/move_pin.py build/mgm_tile/3_place.def 'scan_in[0]'"
command = "make --no-print-directory tile-check-built"
says = "is on the south edge"
needs = ["build/mgm_tile/3_place.def"]

[[fault]]
name = "regfile_fast_clock"
patch = "tests/faults/regfile_fast_clock.patch"
command = "make --no-print-directory tile-regfile-built"
says = "Register file: FAIL"
needs = ["build/mgm_tile/final/mgm_tile.odb"]

[[fault]]
name = "flat_parasitics_missing"
build = "rm build/mgm_tile/extracted/parasitics/fast_1p32V_m40C.spef"
command = "make --no-print-directory flat-timing-tile"
says = "flat: ERROR missing"
needs = ["build/mgm_tile/extracted/parasitics/slow_1p08V_125C.spef",
         "build/mgm_tile/extracted/parasitics/fast_1p32V_m40C.spef",
         "build/mgm_tile/extracted/layout/final.v",
         "build/mgm_tile/extracted/layout/final.def"]

# The stricter antenna deck takes about six minutes on the tile's GDS
[[fault]]
name = "antenna_diodes_dropped"
build = "make --no-print-directory antenna-drop-tile-diodes"
command = "make --no-print-directory antenna-strict-tile"
says = "violations above the allowed ratio"
release = true
needs = ["build/mgm_tile/final/mgm_tile.gds", "build/mgm_tile/final/mgm_tile.def"]
