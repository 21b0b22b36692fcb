# Top preparation for global routing

source [file join [file dirname [file normalize [info script]]] route_keepouts.tcl]
source [file join [file dirname [file normalize [info script]]] tile_antennas.tcl]
source [file join [file dirname [file normalize [info script]]] sram_antennas.tcl]
