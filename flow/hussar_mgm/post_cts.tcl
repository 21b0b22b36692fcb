# Top repair after the clock tree

# Hang the SRAMs on the tree first, so that repair sees their real clock
source [file join [file dirname [file normalize [info script]]] sram_clock_attach.tcl]
source [file join [file dirname [file normalize [info script]]] .. scripts post_cts.tcl]

# Repair the reset bypass of the test modes
# With scan_mode high both reset pins reach every reset pin of the core
# straight through the bypass, bounded by one core period. The flow's
# constraints hold scan_mode low, so these 4 mm paths are repaired here with
# scan_mode high and recovery timed (10.3 ns against 9.6 without), and the
# margin covers the detailed routes.
set ::sta_recovery_removal_checks_enabled 1
set_case_analysis 1 [get_ports scan_mode]
repair_timing -setup -setup_margin 0.5 -verbose
set_case_analysis 0 [get_ports scan_mode]
set ::sta_recovery_removal_checks_enabled 0
detailed_placement
check_placement -verbose
