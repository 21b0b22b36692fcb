# Tile timing check

# Read the netlist
read_liberty $::env(LIBERTY)
read_verilog $::env(NETLIST)
link_design mgm_tile
read_sdc $::env(CONSTRAINTS)

# Count cells and registers
puts "tile: [llength [get_cells -hierarchical *]] cells, [llength [all_registers]] registers"

# Report the latest paths
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3
report_checks -path_delay min -format end
report_worst_slack -max
report_worst_slack -min
report_tns
