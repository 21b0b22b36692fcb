# Tile power grid

# Connect the cell supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the grid up to Metal5
# The Metal5 straps become the tile's supply pins. The top crosses them with
# TopMetal1 and drops vias where they meet.
define_pdn_grid -name tile_grid -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid tile_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid tile_grid -layer Metal4 -width 1.6 -spacing 2.0 -pitch 75.6 -offset 18.9
add_pdn_stripe -grid tile_grid -layer Metal5 -width 2.4 -spacing 2.4 -pitch 75.6 -offset 18.9
add_pdn_connect -grid tile_grid -layers {Metal1 Metal4}
add_pdn_connect -grid tile_grid -layers {Metal4 Metal5}
