# Scan chain stitch

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_masters [dict values [dict create {*}$::env(SCAN_FLOP_MAP)]]

# Remove a cell that no longer drives anything, and what fed only it
proc sweep_unloaded {inst} {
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
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend nets [$iterm getNet]
        }
    }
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

# Find a port's net, making one where the port has none
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Tell whether a net's value is known from reset on
# A net is known when logic alone joins it to ports, tie cells and flops in
# ::scan_known_flops. SRAMs and hardened blocks give unknown data until
# written, so they count as unknown.
proc net_known {net} {
    if {$net eq "NULL"} { return 0 }
    set name [$net getName]
    if {[dict exists $::scan_net_state $name]} { return [dict get $::scan_net_state $name] }
    dict set ::scan_net_state $name 1
    set known 1
    if {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} {
            set known 0
        } elseif {[[$driver getMaster] isBlock] || ![string match CORE* [[$driver getMaster] getType]]} {
            set known 0
        } elseif {[[$driver getMaster] isSequential]} {
            set known [dict exists $::scan_known_flops [$driver getName]]
        } else {
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && ![net_known [$iterm getNet]]} {
                    set known 0
                    break
                }
            }
        }
    }
    dict set ::scan_net_state $name $known
    return $known
}

# Tell whether a flop's reset pin is driven by a tie cell
proc reset_tied {inst} {
    set net [[$inst findITerm $::env(SCAN_RESET_PIN)] getNet]
    if {$net eq "NULL"} { return 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach pin [[$iterm getInst] getITerms] {
            if {[$pin isInputSignal]} { return 0 }
        }
        return 1
    }
    return 0
}

# Find the scan flops whose value is known from reset on
# Start from every flop with a reset and drop those whose data input depends
# on an unknown source, until none is dropped.
set ::scan_known_flops [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters && ![reset_tied $inst]} {
        dict set ::scan_known_flops [$inst getName] $inst
    }
}
set reset_flops [dict size $::scan_known_flops]
while 1 {
    set ::scan_net_state [dict create]
    set dropped {}
    dict for {name inst} $::scan_known_flops {
        if {![net_known [[$inst findITerm D] getNet]]} { lappend dropped $name }
    }
    if {[llength $dropped] == 0} break
    foreach name $dropped { dict unset ::scan_known_flops $name }
}
puts "Scan stitch: [dict size $::scan_known_flops] of $reset_flops flops with reset are known from reset on"

# Tell whether a flop may end a chain
# The scan output then follows a value that reset defines, and a clock gate
# could hold an unknown value on it, so the flop must be on the ungated clock.
# A synchronizer's first stage must never drive a scan output.
proc tail_allowed {inst} {
    if {![dict exists $::scan_known_flops [$inst getName]]} { return 0 }
    if {[info exists ::env(SCAN_NOT_LAST)] && [regexp -- $::env(SCAN_NOT_LAST) [$inst getName]]} { return 0 }
    set clock_net [[$inst findITerm CLK] getNet]
    return [expr {$clock_net ne "NULL" && [llength [$clock_net getBTerms]] > 0}]
}

# Group the chains by clock
set chains_of {}
foreach chain $::env(SCAN_CHAINS) {
    lassign $chain scan_in scan_out clock
    dict lappend chains_of $clock [list $scan_in $scan_out]
}

set buffer_master [$db findMaster $::env(SCAN_OUT_BUFFER)]
set buffer_in ""
set buffer_out ""
foreach mterm [$buffer_master getMTerms] {
    switch [$mterm getIoType] {
        INPUT { set buffer_in [$mterm getName] }
        OUTPUT { set buffer_out [$mterm getName] }
    }
}

set chain_index 0
dict for {clock chains} $chains_of {

    # Collect the clock's scan flops with their places
    # Spare flops stay off the chains. They are made after this step, and are
    # passed over here in case that order ever changes.
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[[$inst getMaster] getName] ni $scan_masters} continue
        if {[string match spare_* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        lappend flops [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $inst]
    }
    if {[llength $flops] == 0} {
        error "scan stitch: clock $clock reaches no scan flop"
    }

    # Cut the flops into one vertical slab for each chain
    set flops [lsort -real -index 0 $flops]
    set total [llength $flops]
    set count [llength $chains]
    for {set slab 0} {$slab < $count} {incr slab} {
        lassign [lindex $chains $slab] scan_in scan_out
        set members [lrange $flops [expr {$slab * $total / $count}] [expr {($slab + 1) * $total / $count - 1}]]

        # Order the slab as a serpentine of columns
        # An even number of columns about 40 um wide makes the chain start and
        # end on the same edge, next to its ports.
        set west [lindex $members 0 0]
        set east [lindex $members end 0]
        set columns [expr {2 * max(1, round(($east - $west) / 80.0))}]
        set column_width [expr {max(1.0, ($east - $west) / $columns)}]
        set keyed {}
        foreach flop $members {
            lassign $flop x y inst
            set column [expr {min($columns - 1, int(($x - $west) / $column_width))}]
            set key [expr {$column % 2 == 0 ? -$y : $y}]
            lappend keyed [list $column $key $x $y $inst]
        }
        set ordered [lsort -integer -index 0 [lsort -real -index 1 $keyed]]

        # End the chain on the allowed flop nearest the serpentine's end
        lassign [lindex $ordered end] end_column end_key end_x end_y
        set tail_index -1
        set tail_distance 0.0
        for {set index 0} {$index < [llength $ordered]} {incr index} {
            lassign [lindex $ordered $index] column key x y inst
            if {![tail_allowed $inst]} continue
            set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
            if {$tail_index < 0 || $distance < $tail_distance} {
                set tail_index $index
                set tail_distance $distance
            }
        }
        if {$tail_index < 0} {
            error "scan stitch: no flop known from reset can end the chain to $scan_out"
        }
        set tail [lindex $ordered $tail_index]
        set ordered [lreplace $ordered $tail_index $tail_index]
        lappend ordered $tail
        puts [format "Scan chain %s ends on %s, %.0f um from the serpentine's end" \
            $scan_out [[lindex $tail 4] getName] $tail_distance]

        # Thread the chain through the flops
        set previous [port_net $block $scan_in]
        set length 0.0
        set last_x ""
        foreach flop $ordered {
            lassign $flop column key x y inst
            [$inst findITerm $::env(SCAN_DATA_PIN)] connect $previous
            set q [$inst findITerm Q]
            set previous [$q getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
                $q connect $previous
            }
            if {$last_x ne ""} {
                set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
            }
            set last_x $x
            set last_y $y
        }

        # Drive the scan output from the last flop
        # The RTL ties the scan outputs low, so the old driver and its tie
        # cell are removed first.
        set out_net [port_net $block $scan_out]
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                $iterm disconnect
                sweep_unloaded $driver
            }
        }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain_index"]
        [$buffer findITerm $buffer_in] connect $previous
        [$buffer findITerm $buffer_out] connect $out_net
        $buffer setLocation [expr {round($last_x * $dbu)}] [expr {round($last_y * $dbu)}]
        $buffer setPlacementStatus PLACED

        puts [format "Scan chain %s -> %s: %d flops, %.0f um" $scan_in $scan_out [llength $ordered] $length]
        incr chain_index
    }
}
