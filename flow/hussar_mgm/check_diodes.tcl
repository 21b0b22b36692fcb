# Antenna diodes beside the macros of a routed top
#
# Every tile and SRAM input that no tie cell drives must have an
# sg13g2_antennanp on its net, and every gate on a tile's output must have
# one on its net within DIODES_REACH um (default 20). DIODES_FAULT=1 first
# removes the diode from one live SRAM input, which the check must catch.

proc fail_input {text} {
    puts "diodes: ERROR $text"
    puts "0 passed, 1 failed"
    exit 1
}

if {![info exists ::env(DIODES_ODB)] || ![file readable $::env(DIODES_ODB)]} {
    fail_input "no readable database in DIODES_ODB"
}
set reach_um [expr {[info exists ::env(DIODES_REACH)] ? $::env(DIODES_REACH) : 20.0}]
if {![string is double -strict $reach_um] || $reach_um <= 0} {
    fail_input "DIODES_REACH must be a positive number, not '$reach_um'"
}

read_db $::env(DIODES_ODB)
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    fail_input "$::env(DIODES_ODB) holds no instances"
}
set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]

proc is_diode {iterm} {
    return [expr {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"}]
}
proc tie_driven {net} {
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}
proc nearest_diode {net x y} {
    set best -1
    foreach iterm [$net getITerms] {
        if {![is_diode $iterm]} continue
        lassign [$iterm getAvgXY] found dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best < 0 || $distance < $best} { set best $distance }
    }
    return $best
}

# The macros
set tiles {}
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] eq "mgm_tile"} { lappend tiles $inst } else { lappend srams $inst }
}
if {[llength $tiles] != 4 || [llength $srams] != 14} {
    fail_input "expected 4 tiles and 14 SRAMs, found [llength $tiles] and [llength $srams]"
}

# The planted fault
if {[info exists ::env(DIODES_FAULT)] && $::env(DIODES_FAULT) eq "1"} {
    set removed ""
    foreach inst $srams {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$removed ne "" || $net eq "NULL" || ![$iterm isInputSignal] || [tie_driven $net]} continue
            foreach other [$net getITerms] {
                if {[is_diode $other]} {
                    set removed "[[$other getInst] getName] on [$net getName]"
                    odb::dbInst_destroy [$other getInst]
                    break
                }
            }
        }
    }
    if {$removed eq ""} { fail_input "no diode on a live SRAM input to remove" }
    puts "diodes: fault: removed $removed"
}

# Count
set failures 0
set counts [dict create tile_inputs 0 sram_inputs 0 tied_inputs 0 tile_loads 0]
proc miss {text} {
    incr ::failures
    if {$::failures <= 20} { puts "diodes: FAIL $text" }
}
foreach inst [concat $tiles $srams] {
    set kind [expr {[[$inst getMaster] getName] eq "mgm_tile" ? "tile" : "sram"}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isInputSignal]} {
            if {[tie_driven $net]} {
                dict incr counts tied_inputs
                continue
            }
            dict incr counts ${kind}_inputs
            if {[nearest_diode $net 0 0] < 0} { miss "$pin: no diode on [$net getName]" }
        } elseif {[$iterm isOutputSignal] && $kind eq "tile"} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [is_diode $load] || [[[$load getInst] getMaster] isBlock]} continue
                dict incr counts tile_loads
                lassign [$load getAvgXY] found x y
                set distance [nearest_diode $net $x $y]
                if {$distance < 0 || $distance > $reach} {
                    set load_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
                    set shown [expr {$distance < 0 ? "none on the net" : [format "nearest %.1f um" [expr {$distance / double([$block getDbUnitsPerMicron])}]]}]
                    miss "$load_pin on $pin: no diode within $reach_um um ($shown)"
                }
            }
        }
    }
}
puts "diodes: [dict get $counts tile_inputs] tile inputs and [dict get $counts sram_inputs] SRAM inputs not tied,\
    [dict get $counts tile_loads] gates on tile outputs; [dict get $counts tied_inputs] tied inputs left out"
if {[dict get $counts sram_inputs] == 0 || [dict get $counts tile_inputs] == 0 || [dict get $counts tile_loads] == 0} {
    fail_input "nothing to judge"
}
if {$failures > 0} {
    puts "diodes: FAIL, $failures pins without their diode"
    puts "0 passed, 1 failed"
    exit 1
}
puts "diodes: PASS"
puts "1 passed, 0 failed"
exit 0
