# Power grid of hussar_mgm

# Connect the cells', SRAMs' and tiles' supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails, TopMetal1 and TopMetal2 straps, ring on both
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 -core_offsets 4.5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

# Keep TopMetal1 straps 45 um apart
# Each outer SRAM's buses cross the inner SRAM, and each south SRAM's cross the
# tile, on TopMetal1 alone: about 150 wires, where straps 30 um apart leave
# room for about 175 at the layer's pitch. The static drop of release 1.4 was a
# tenth of its limit, so the straps give way.
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 90.0 -offset 15.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 60.0 -offset 15.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid: Metal5 straps across the Metal4 supply pins, joined to TopMetal1
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Tile grid: join the tiles' own Metal5 straps from TopMetal1
define_pdn_grid -name tile -macro -cells {mgm_tile} -voltage_domains CORE
add_pdn_connect -grid tile -layers {Metal5 TopMetal1}
