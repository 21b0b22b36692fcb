# Top repair after the clock tree

# Hang the SRAMs on the tree first, so that repair sees their real clock
source [file join [file dirname [file normalize [info script]]] sram_clock_attach.tcl]
source [file join [file dirname [file normalize [info script]]] .. scripts post_cts.tcl]
