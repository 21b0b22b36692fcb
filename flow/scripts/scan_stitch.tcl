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
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[[$inst getMaster] getName] ni $scan_masters} continue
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
