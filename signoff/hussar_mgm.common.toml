# hussar-mgm top level: modes, macros, scan and crossings of every configuration

[[mode]]
name = "func"
sdc = ["constraints/hussar_mgm.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hussar_mgm.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

# the hardened tile, four copies, with the views its own flow wrote
[[macro]]
name = "mgm_tile"
lef = "build/mgm_tile/views/mgm_tile.lef"
gds = "build/mgm_tile/final/mgm_tile.gds"
lib = { slow = "build/mgm_tile/views/mgm_tile_slow.lib", typical = "build/mgm_tile/views/mgm_tile_typ.lib", fast = "build/mgm_tile/views/mgm_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# The block places pixels by counting to the configured width and takes no
# notice of end of line, as the interface's framing rules say.
[[allow]]
what = "unread_input"
names = ["in_tlast"]
reason = "pixels are placed by counting to the configured width; in_tlast is not used"

# Ring to core: the update toggle is synchronized, and the held register is
# copied only on a change of the synchronized toggle.
[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.toggle"]
reason = "one bit that flips at a ring update or after a ring reset is released and falls when a ring reset is asserted; the core reads it only through its two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_ring.held"]
to = ["u_config_sync.config_copy"]
reason = "an update changes the held register with the toggle, at least two core cycles before the copy on a change of the synchronized toggle; a ring reset clears it at any time, and a copy is passed on to the pending configuration only three core cycles later and only while the synchronized ring reset stays high, so a copy torn by the reset is replaced by the defaults"

# Reset pins: asserted at once, released through two flops. In the test modes
# scan_mode passes the pins straight through, so these hold in func only.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stages"]
modes = ["func"]
reason = "core reset pin, released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stages"]
modes = ["func"]
reason = "ring reset pin, released through the ring reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_ring_reset_sync.stages[1]"]
reason = "the ring's synchronized reset is synchronized again into the core, where its assertion counts as a configuration change"
