# Release 1.1 ECO on the routed release 1.0 top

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

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_map [dict create {*}$::env(SCAN_FLOP_MAP)]

# Note the routed nets and the placement before any change
set start_wires {}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        dict set start_wires [$net getName] 1
    }
}
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] 1
}
puts "eco: start with [dict size $start_wires] routed nets and [dict size $start_cells] cells"

# Let the global router follow the edits
global_route -start_incremental

source $::env(ECO_PATCH)

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name in the layout"
    }
    return $inst
}

proc pin_net {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: no pin $pin on $inst_name"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "eco: pin $inst_name/$pin has no net"
    }
    return $net
}

# The nets that a driver reaches through buffers and inverter pairs, the
# driver's own first
proc buffered_nets {net {inverters 0}} {
    set nets [list [list $net 0]]
    set pattern [expr {$inverters ? {^sg13g2_(buf|inv)_\d+$} : {^sg13g2_buf_\d+$}}]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        lassign [lindex $nets $index] current parity
        foreach iterm [$current getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm getIoType] ne "INPUT" || ![regexp $pattern [$master getName]]} continue
            set next_parity [expr {[string match sg13g2_inv_* [$master getName]] ? 1 - $parity : $parity}]
            foreach output [[$iterm getInst] getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend nets [list [$output getNet] $next_parity]
                }
            }
        }
    }
    set same {}
    foreach entry $nets {
        if {[lindex $entry 1] == 0} { lappend same [lindex $entry 0] }
    }
    return $same
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [[$iterm getInst] getLocation]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    return {}
}

# Count the registers and gates that a clock net drives
proc clock_sinks {net} {
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "CLK"} {
            incr sinks
        }
    }
    return $sinks
}

proc load_count {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} { incr loads }
    }
    return $loads
}

# Tell whether a net drives registers alone, as the leaves of a tree do
proc leaf_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && ![[[$iterm getInst] getMaster] isSequential]} { return 0 }
    }
    return 1
}

# Pick the net of a buffer tree whose driver is nearest to a point
# With leaves_only, only leaves count, and those with room for one more load
# under the fanout limit come first, so that the new load sees the delay of
# its neighbours.
proc nearest_net {net x y {leaves_only 0}} {
    set candidates [buffered_nets $net 1]
    if {$leaves_only} {
        set leaves [lmap candidate $candidates {expr {[leaf_net $candidate] ? $candidate : [continue]}}]
        set roomy [lmap candidate $leaves {expr {[load_count $candidate] < $::env(FLOOR_MAX_FANOUT) ? $candidate : [continue]}}]
        set candidates [expr {[llength $roomy] > 0 ? $roomy : $leaves}]
    }
    set best $net
    set best_distance -1
    foreach candidate $candidates {
        set location [driver_location $candidate]
        if {$location eq ""} continue
        set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    return $best
}

# Make the new nets and cells of the patch
set new_nets {}
proc new_net {name} {
    global new_nets
    if {![dict exists $new_nets $name]} {
        set net [odb::dbNet_create [ord::get_db_block] "eco_$name"]
        if {$net eq "NULL"} {
            error "eco: net eco_$name exists already"
        }
        dict set new_nets $name $net
    }
    return [dict get $new_nets $name]
}

set added {}
set added_registers {}
set made {}
foreach entry $eco_registers {
    lassign $entry name cell pins
    set master [$db findMaster [dict get $scan_map $cell]]
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        error "eco: register $name exists already"
    }
    lappend added $inst
    lappend added_registers $inst
    dict set made $name $inst
}
foreach entry $eco_gates {
    lassign $entry name cell pins
    set inst [odb::dbInst_create $block [$db findMaster $cell] "eco_$name"]
    if {$inst eq "NULL"} {
        error "eco: cell eco_$name exists already"
    }
    lappend added $inst
    dict set made $name $inst
}
puts "eco: added [llength $added_registers] registers and [expr {[llength $added] - [llength $added_registers]}] gates"

# Connect the new cells
# Pins on existing nets move to the nearest branch of their buffer tree
# once the cells are placed.
set later {}
foreach entry [concat $eco_registers $eco_gates] {
    lassign $entry name cell pins
    set inst [dict get $made $name]
    foreach {pin reference} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: [$inst getName] has no pin $pin"
        }
        switch [lindex $reference 0] {
            new {
                $iterm connect [new_net [lindex $reference 1]]
            }
            pin {
                $iterm connect [pin_net {*}[lrange $reference 1 end]]
                lappend later [list $iterm {*}[lrange $reference 1 end]]
            }
            port {
                $iterm connect [[$block findBTerm [lindex $reference 1]] getNet]
                lappend later [list $iterm port [lindex $reference 1]]
            }
            default {
                error "eco: no rule for $reference on $name/$pin"
            }
        }
    }
}

# Move the changed register inputs onto the new logic
set old_drivers {}
set touched {}
foreach entry $eco_reconnect {
    lassign $entry name pin reference
    set iterm [[find_inst $name] findITerm $pin]
    set old_net [$iterm getNet]
    foreach driver [$old_net getITerms] {
        if {[$driver isOutputSignal]} {
            lappend old_drivers [$driver getInst]
        }
    }
    dict set touched [$old_net getName] 1
    $iterm disconnect
    if {[lindex $reference 0] ne "new"} {
        error "eco: $name/$pin must move to new logic"
    }
    $iterm connect [new_net [lindex $reference 1]]
    puts "eco: [[$iterm getInst] getName] $pin moves from [$old_net getName] to eco_[lindex $reference 1]"
}

# Sweep the gates that the change left without loads
set removed {}
proc sweep_unloaded {inst} {
    global removed touched
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} { return }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
        if {[llength [$net getBTerms]] > 0} { return }
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} { return }
        }
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
            dict set touched [$net getName] 1
        }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                sweep_unloaded [$iterm getInst]
            }
        }
    }
}
foreach inst [lsort -unique $old_drivers] {
    sweep_unloaded $inst
}
puts "eco: removed [llength $removed] cells: [lsort $removed]"
write_db $out_dir/1_netlist.odb

# Place the new cells near the cells that they connect to
set xs {}
set ys {}
foreach entry $later {
    set reference [lrange $entry 1 end]
    if {[lindex $reference 0] eq "port"} continue
    set location [[find_inst [lindex $reference 0]] getLocation]
    lappend xs [lindex $location 0]
    lappend ys [lindex $location 1]
}
set center_x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
set center_y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
puts "eco: new cells go near ([expr {$center_x / double($dbu)}], [expr {$center_y / double($dbu)}]) um"

remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
foreach inst $added {
    $inst setLocation $center_x $center_y
    $inst setPlacementStatus PLACED
}
global_connect
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $added {
    set location [$inst getLocation]
    puts [format "eco: placed %s at (%.2f, %.2f)" [$inst getName] \
        [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
}
check_placement

# Join the remaining pins to the nearest branch of their nets
set clock_pins {}
foreach entry $later {
    lassign $entry iterm inst_name pin
    set location [[$iterm getInst] getLocation]
    if {$inst_name eq "port"} {
        set net [nearest_net [[$block findBTerm $pin] getNet] {*}$location]
    } else {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend clock_pins $iterm
            set clock_root [pin_net $inst_name $pin]
            continue
        }
        set net [nearest_net [pin_net $inst_name $pin] {*}$location]
    }
    $iterm disconnect
    $iterm connect $net
}

# Give the new registers a leaf of the clock tree
# The nearest leaf takes them if it stays within the fanout limit. Otherwise
# a copy of that leaf's driver, on the same branch, drives them alone, so that
# the root's load and the other leaves stay as they were.
set xs {}
set ys {}
foreach iterm $clock_pins {
    lappend xs [lindex [[$iterm getInst] getLocation] 0]
    lappend ys [lindex [[$iterm getInst] getLocation] 1]
}
set clock_x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
set clock_y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
set leaf ""
set best_distance -1
foreach candidate [buffered_nets $clock_root 1] {
    if {[clock_sinks $candidate] == 0 || $candidate eq $clock_root} continue
    set location [driver_location $candidate]
    set distance [expr {abs([lindex $location 0] - $clock_x) + abs([lindex $location 1] - $clock_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
        set leaf $candidate
        set best_distance $distance
    }
}
if {$leaf eq ""} {
    error "eco: no leaf of [$clock_root getName] found"
}
if {[clock_sinks $leaf] + [llength $clock_pins] > $::env(FLOOR_MAX_FANOUT)} {
    foreach iterm [$leaf getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { set leaf_driver [$iterm getInst] }
    }
    set clock_cell [odb::dbInst_create $block [$leaf_driver getMaster] eco_clock_leaf]
    set leaf_net [odb::dbNet_create $block eco_clock_leaf_net]
    $leaf_net setSigType CLOCK
    foreach iterm [$leaf_driver getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm getIoType] eq "INPUT"} {
            [$clock_cell findITerm [[$iterm getMTerm] getName]] connect $net
        } else {
            [$clock_cell findITerm [[$iterm getMTerm] getName]] connect $leaf_net
        }
    }
    $clock_cell setLocation $clock_x $clock_y
    $clock_cell setPlacementStatus PLACED
    lappend added $clock_cell
    puts "eco: eco_clock_leaf copies [$leaf_driver getName] ([[$leaf_driver getMaster] getName]), whose leaf [$leaf getName] has [clock_sinks $leaf] registers"
    set leaf $leaf_net
}
foreach iterm $clock_pins {
    $iterm disconnect
    $iterm connect $leaf
}
puts "eco: [llength $clock_pins] registers join the clock leaf [$leaf getName]"

# Join the new registers to the scan enable and the chain
# They follow the changed register nearest to them whose output feeds a
# scan input, so that the chain's order stays local.
set registers_by_x [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}}} $added_registers]
set first [lindex $registers_by_x 0]
set first_location [$first getLocation]
set previous ""
set best_distance -1
foreach entry $eco_reconnect {
    set inst [find_inst [lindex $entry 0]]
    set q_net [[$inst findITerm Q] getNet]
    set feeds_chain 0
    foreach load [$q_net getITerms] {
        if {[[$load getMTerm] getName] eq $::env(SCAN_DATA_PIN)} { set feeds_chain 1 }
    }
    if {!$feeds_chain} continue
    set location [$inst getLocation]
    set distance [expr {abs([lindex $location 0] - [lindex $first_location 0]) + abs([lindex $location 1] - [lindex $first_location 1])}]
    if {$best_distance < 0 || $distance < $best_distance} {
        set previous $inst
        set best_distance $distance
    }
}
if {$previous eq ""} {
    error "eco: no changed register feeds a scan chain"
}
set previous_q [[$previous findITerm Q] getNet]
set next_scan_in ""
foreach load [$previous_q getITerms] {
    if {[[$load getMTerm] getName] eq $::env(SCAN_DATA_PIN)} { set next_scan_in $load }
}
set enable_root [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
set enable_nets {}
set chain_net $previous_q
foreach inst $registers_by_x {
    [$inst findITerm $::env(SCAN_DATA_PIN)] connect $chain_net
    set enable_net [nearest_net $enable_root {*}[$inst getLocation] 1]
    [$inst findITerm $::env(SCAN_ENABLE_PIN)] connect $enable_net
    lappend enable_nets $enable_net
    set chain_net [[$inst findITerm Q] getNet]
}
$next_scan_in disconnect
$next_scan_in connect $chain_net
puts "eco: the new registers' scan enables join [lsort -unique [lmap net $enable_nets {$net getName}]]"
puts "eco: [llength $registers_by_x] registers join the chain after [$previous getName], before [[$next_scan_in getInst] getName]"

# Trace the chain that they joined, from its scan_out back to its scan_in
proc chain_source {iterm} {
    set net [$iterm getNet]
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { error "eco: chain net [$net getName] has no driver" }
        if {[[$driver getMaster] isSequential]} { return [list flop $driver] }
        set net [[$driver findITerm A] getNet]
    }
}
set length 0
set iterm [$first findITerm $::env(SCAN_DATA_PIN)]
set source [list flop $first]
set count 1
while {1} {
    set source [chain_source $iterm]
    if {[lindex $source 0] eq "port"} break
    incr count
    set iterm [[lindex $source 1] findITerm $::env(SCAN_DATA_PIN)]
}
set chain_in [lindex $source 1]
# Count forward from the first new register to scan_out
# Hold buffers and delay cells may stand between two flops of a chain.
proc chain_next {inst} {
    set nets [list [[$inst findITerm Q] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set cell [$load getInst]
            if {[[$load getMTerm] getName] eq $::env(SCAN_DATA_PIN)} { return $cell }
            if {![[$cell getMaster] isSequential] && [[$load getMTerm] getName] eq "A"} {
                foreach output [$cell getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return ""
}
set inst $first
while {[set next [chain_next $inst]] ne ""} {
    incr count
    set inst $next
}
regexp {\[(\d+)\]} $chain_in -> chain_index
puts "Scan chain scan_in\[$chain_index\] -> scan_out\[$chain_index\]: $count flops"
write_db $out_dir/2_place.odb

# Buffer the new loads of nets that would pass the fanout limit
set max_fanout $::env(FLOOR_MAX_FANOUT)
set buffer_index 0
foreach net [lsort -unique [concat [lmap entry $later {[lindex $entry 0] getNet}] $enable_nets]] {
    set loads {}
    set new_loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend loads $iterm
        if {![dict exists $start_cells [[$iterm getInst] getName]]} {
            lappend new_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {[llength $loads] <= $max_fanout} continue
    if {[$net getSigType] eq "CLOCK" || [llength $new_loads] == 0} {
        error "eco: net [$net getName] has [llength $loads] loads"
    }
    # The buffer itself loads the net, so it also takes as many old loads as
    # keep the net within the limit.
    set spill [expr {[llength $loads] - [llength $new_loads] + 1 - $max_fanout}]
    foreach iterm $loads {
        if {$spill <= 0} break
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[lsearch -exact $new_loads $name] < 0} {
            lappend new_loads $name
            incr spill -1
        }
    }
    incr buffer_index
    set location [[[lindex $loads end] getInst] getLocation]
    insert_buffer -buffer_cell $::env(ECO_BUFFER) -net [$net getName] -load_pins $new_loads \
        -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
        -buffer_name eco_buffer_$buffer_index -net_name eco_buffered_$buffer_index
    lappend added [$block findInst eco_buffer_$buffer_index]
    puts "eco: [$net getName] had [llength $loads] loads; eco_buffer_$buffer_index takes the [llength $new_loads] new ones"
}

# Legalize the buffers among the locked cells
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        lappend new_cells [$inst getName]
    }
}
puts "eco: [llength $new_cells] new cells"
foreach entry $later {
    set iterm [lindex $entry 0]
    puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] joins [[$iterm getNet] getName]"
}
write_db $out_dir/3_buffer.odb

# Route the nets whose pins changed, and repair their antennas
proc route_changed {out_dir} {
    global start_wires start_cells touched
    set block [ord::get_db_block]
    set changed_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {![dict exists $start_wires [$net getName]] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} {
            lappend changed_nets $net
            continue
        }
        foreach iterm [$net getITerms] {
            if {![dict exists $start_cells [[$iterm getInst] getName]]} {
                lappend changed_nets $net
                break
            }
        }
    }
    foreach net [lsort -unique $changed_nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [llength [lsort -unique $changed_nets]] nets to route"
    global_route -end_incremental
    write_db $out_dir/4_global_route.odb

    detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer TopMetal2 -verbose 1
    for {set round 1} {$round <= 3} {incr round} {
        set violations [check_antennas]
        puts "eco: antenna round $round, $violations violations"
        if {$violations == 0} break
        repair_antennas
        detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer TopMetal2 -verbose 1
    }
    write_db $out_dir/5_route.odb
}

# Time the routed result on extracted wires
proc time_routed {out_dir} {
    set spef $out_dir/5_route.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
    set worst {}
    foreach corner {slow fast} {
        set setup [sta::worst_slack -max -corner [sta::find_corner $corner]]
        set hold [sta::worst_slack -min -corner [sta::find_corner $corner]]
        puts [format "eco: %s corner, worst setup slack %.3f ns, hold %.3f ns" $corner $setup $hold]
        lappend worst $setup $hold
    }
    return $worst
}

# The pins whose paths the ECO made or changed
set endpoints {}
foreach inst $added_registers {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] ne "CLK" && [$iterm getNet] ne "NULL"} {
            lappend endpoints "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
foreach entry $eco_reconnect {
    lappend endpoints "[lindex $entry 0]/[lindex $entry 1]"
}
lappend endpoints "[[$next_scan_in getInst] getName]/[[$next_scan_in getMTerm] getName]"

route_changed $out_dir
set worst [time_routed $out_dir]

# Delay the ECO's own paths that miss the hold margin
# Only the pins that the ECO made or moved are repaired, one delay cell each
# in front of the pin, because the 1.0 layout met hold everywhere else.
set hold_margin $::env(ECO_HOLD_MARGIN)
set short {}
foreach name $endpoints {
    set slack [get_property [get_pins $name] slack_min]
    if {$slack < $hold_margin} {
        lappend short $name
        puts [format "eco: %s misses the hold margin, slack %.3f ns" $name $slack]
    }
}
if {[llength $short] > 0} {
    global_route -start_incremental
    set index 0
    foreach name $short {
        incr index
        regexp {^(.*)/([^/]+)$} $name -> inst_name pin
        set location [[find_inst $inst_name] getLocation]
        insert_buffer -buffer_cell $::env(ECO_DELAY_CELL) -load_pins [list $name] \
            -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
            -buffer_name eco_hold_$index -net_name eco_hold_net_$index
        puts "eco: a delay cell named eco_hold_$index and a number delays $name"
    }

    # Legalize the delay cells among the locked cells
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    route_changed $out_dir
    set worst [time_routed $out_dir]
    foreach name $short {
        puts [format "eco: %s hold slack now %.3f ns" $name [get_property [get_pins $name] slack_min]]
    }
}

# Stop on any miss, which this stage does not repair further
foreach slack $worst {
    if {$slack < 0} {
        error "eco: timing missed on the routed result"
    }
}
set new_outputs [get_pins -quiet {eco_*/Y eco_*/X u_selector.next_column*/Q}]
report_checks -through $new_outputs -path_delay max -format end -group_path_count 10
report_checks -through $new_outputs -path_delay min -format end -group_path_count 10
report_checks -to [get_pins $endpoints] -path_delay min -format end -group_path_count 30

# Fill the rows again
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $out_dir/6_fill.odb
write_sdc $out_dir/6_fill.sdc
set new_cells [lmap inst [$block getInsts] {expr {[dict exists $start_cells [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER" ? [continue] : [$inst getName]}}]
puts "eco: [llength $new_cells] new cells at the end: [lsort $new_cells]"
