# Layer range of the ECO's nets, by laypnr's own command
# The routers keep these nets to the ECO's layers, so that the masks above
# them stay as release 1.2 drew them.
set_net_routing -layers $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER) \
    [lmap name $eco_route_nets {get_nets $name}]
