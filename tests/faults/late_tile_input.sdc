# Top constraints with one late tile input

source [file join [file dirname [file normalize [info script]]] ../../constraints/hussar_mgm.sdc]

# Delay the net into u_tile_upright/ctl_chunk[0] by 2.5 ns
set late_pin [get_pins {u_tile_upright/ctl_chunk[0]}]
set late_driver [get_pins -of_objects [get_nets -of_objects $late_pin] -filter "direction == output"]
set_assigned_delay -net -from $late_driver -to $late_pin 2.5
