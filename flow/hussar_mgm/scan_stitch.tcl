# Top scan chain stitch

# Place once without the chains
# Every pin is placed by hand, so the flow skips its first global placement,
# and the stitch would find every flop at the origin.
global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

source [file join [file dirname [file normalize [info script]]] .. scripts scan_stitch.tcl]
