# Top scan flop swap

source [file join [file dirname [file normalize [info script]]] .. scripts scan_swap.tcl]

# Read the constraints again
# The swap makes each flop anew, which drops the crossing exceptions that
# name flops, so they are read back before the floorplan's SDC is written.
read_sdc $::env(FLOW_SDC)
