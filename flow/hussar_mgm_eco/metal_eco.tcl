# Release 1.3 metal-only ECO on the routed release 1.2 top

set out_dir $::env(ECO_DIR)
file mkdir $out_dir

# Load both corners and the routed database
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set cell_count [llength [$block getInsts]]
puts "eco: start with $cell_count cells"

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name in the layout"
    }
    return $inst
}

proc find_iterm {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: no pin $pin on $inst_name"
    }
    return $iterm
}

proc find_or_make_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        puts "eco: new net $name"
    }
    return $net
}

# Move one pin to a net and note both nets as changed
proc move_pin {inst_name pin net_name} {
    global touched
    set iterm [find_iterm $inst_name $pin]
    set old [$iterm getNet]
    set net [find_or_make_net $net_name]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    $net setDoNotTouch 0
    $iterm connect $net
    dict set touched [$net getName] 1
    puts "eco: $inst_name/$pin from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to $net_name"
}

# Let the global router follow the edits
# The new wires stay on Metal2 and Metal3, where the nets that they join
# already run, so that the masks from Via3 up keep release 1.2's drawing.
set_routing_layers -signal $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER)
global_route -start_incremental

# Rewire the spares and the existing pins
source $::env(ECO_REWIRE)
set touched {}
set used {}
foreach {inst_name pin net_name} $eco_connections {
    set inst [find_inst $inst_name]
    if {![string match spare_* $inst_name]} {
        error "eco: $inst_name is no spare cell"
    }
    $inst setDoNotTouch 0
    move_pin $inst_name $pin $net_name
    lappend used $inst_name
}
foreach {inst_name pin net_name} $eco_moves {
    move_pin $inst_name $pin $net_name
}
set used [lsort -unique $used]

# Hold the fanout limit on every changed net
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads > 8} {
        error "eco: net $name drives $loads inputs, over the limit of 8"
    }
    puts "eco: net $name drives $loads inputs"
}

# Keep the cell count
if {[llength [$block getInsts]] != $cell_count} {
    error "eco: the cell count changed"
}

# Route the changed nets again
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
        error "eco: $name is a supply or clock net"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets to route"
set eco_route_nets [lsort [dict keys $touched]]
source $::env(ECO_ROUTE_TCL)
global_route -end_incremental
write_db $out_dir/1_global_route.odb

# Route in detail within the flow's layers
# A lower top layer makes the router route every net with wire above it
# anew, so the changed nets get their own layer range instead.
detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Check the new wires' antennas
# No diode may be added, so a violation stops the stage.
set violations [check_antennas]
puts "eco: $violations antenna violations"
if {$violations > 0} {
    error "eco: antenna rule broken by the new wires"
}
write_db $out_dir/2_route.odb

# Time the routed result on extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out_dir/2_route.spef
read_spef $out_dir/2_route.spef
set worst {}
foreach corner {slow fast} {
    set setup [sta::worst_slack -max -corner [sta::find_corner $corner]]
    set hold [sta::worst_slack -min -corner [sta::find_corner $corner]]
    puts [format "eco: %s corner, worst setup slack %.3f ns, hold %.3f ns" $corner $setup $hold]
    lappend worst $setup $hold
}
set new_pins [get_pins {spare_c01_nor2_1/Y spare_c01_mux2_0/X}]
report_checks -through $new_pins -path_delay max -format full_clock_expanded -fields {slew cap}
report_checks -through $new_pins -path_delay min -format full_clock_expanded -fields {slew cap}
foreach slack $worst {
    if {$slack < 0} {
        error "eco: timing missed on the routed result"
    }
}

# Write the used spares for the checks
set list [open $out_dir/spares_used.txt w]
puts $list "# Spare cells that the release 1.3 ECO connects"
foreach name $used {
    puts $list $name
}
close $list
puts "eco: [llength $used] spares used: $used"

write_db $out_dir/3_eco.odb
write_sdc $out_dir/3_eco.sdc
