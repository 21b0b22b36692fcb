# Floorplan and scan check

# Stop at once outside a layout tool
if {[info commands ord::get_db] eq "" || [info commands read_def] eq ""} {
    puts "FAIL: this check runs in a layout tool with OpenROAD's commands"
    exit 1
}

set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL: $message"
}

proc pass {message} {
    puts "ok:   $message"
}

# Read a required setting
proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        puts "FAIL: setting $name is missing"
        exit 1
    }
    return $::env($name)
}

# Read a required file
proc input_file {path} {
    if {![file isfile $path]} {
        puts "FAIL: input $path is missing"
        exit 1
    }
    return $path
}

puts "Checking [setting CHECK_DEF]"

# Load the layout
foreach lef [concat [setting TECH_LEF] [setting SC_LEF] [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]] {
    read_lef [input_file $lef]
}
foreach lib [setting SLOW_LIB_FILES] {
    read_liberty [input_file $lib]
}
read_def [input_file $::env(CHECK_DEF)]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc microns {value} {
    expr {$value / $::dbu}
}

# ---------------------------------------------------------------------------
puts "\n== Constraints"

# Refuse any query that matches nothing
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::${query}_unchecked
    proc ::$query {args} [format {
        set found [%1$s_unchecked {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            error "%1$s $args matches nothing"
        }
        return $found
    } $query]
}
if {[catch {read_sdc [input_file [setting FLOW_SDC]]} message]} {
    fail "constraints do not read cleanly: $message"
} else {
    pass "every query of [file tail $::env(FLOW_SDC)] matches"
}

# Count unconstrained endpoints
# A warning that the timer prints on the way names no endpoint, so it is shown
# and set aside.
with_output_to_variable report {
    set clean [check_setup -verbose -unconstrained_endpoints]
}
set unconstrained {}
foreach line [split $report "\n"] {
    if {[string match {\[WARNING *} $line]} {
        puts "note: $line"
    } else {
        lappend unconstrained $line
    }
}
set unconstrained [join $unconstrained "\n"]
if {!$clean || [string trim $unconstrained] ne ""} {
    fail "constraints leave endpoints open:\n[string range $unconstrained 0 2000]"
} else {
    pass "no unconstrained endpoint"
}

# ---------------------------------------------------------------------------
puts "\n== Die and utilization"

set die [$block getDieArea]
set core [$block getCoreArea]
set width [microns [$die dx]]
set height [microns [$die dy]]

# Compare the outline with the fixed one, to the database unit
foreach {name box expected} [list die $die [setting FLOOR_DIE_AREA] core $core [setting FLOOR_CORE_AREA]] {
    set actual [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    set moved 0
    foreach have $actual want $expected {
        if {abs($have - $want) * $dbu > 0.5} { set moved 1 }
    }
    set shown [join [lmap value $actual {format %.2f $value}] " "]
    if {$moved} {
        fail "$name is $shown, not the fixed $expected"
    } else {
        pass "$name $shown as fixed"
    }
}
if {$width > [setting FLOOR_MAX_WIDTH]} {
    fail [format "die is %.2f um wide, more than %s" $width $::env(FLOOR_MAX_WIDTH)]
} elseif {[info exists ::env(FLOOR_MAX_HEIGHT)] && $height > $::env(FLOOR_MAX_HEIGHT)} {
    fail [format "die is %.2f um high, more than %s" $height $::env(FLOOR_MAX_HEIGHT)]
} else {
    pass [format "die %.2f x %.2f um" $width $height]
}

set cell_area 0.0
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
set lowest [expr {[setting CORE_UTILIZATION] - 5.0}]
if {$utilization < $lowest || $utilization > [setting FLOOR_MAX_UTILIZATION]} {
    fail [format "utilization %.1f%% lies outside %.0f%% to %s%%" $utilization $lowest $::env(FLOOR_MAX_UTILIZATION)]
} else {
    pass [format "utilization %.1f%% (%.0f um2 of cells and macros in %.0f um2 of core)" $utilization $cell_area $core_area]
}

# ---------------------------------------------------------------------------
puts "\n== Placement and keep-outs"

set unplaced 0
set outside 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    } elseif {![[$inst getMaster] isBlock] && ![$core contains [[$inst getBBox] getBox]]} {
        incr outside
    }
}
if {$unplaced > 0 || $outside > 0} {
    fail "$unplaced cells unplaced, $outside cells outside the core"
} else {
    pass "[llength [$block getInsts]] cells placed inside the core"
}

if {[catch {check_placement -verbose} message]} {
    fail "placement is not legal: $message"
} else {
    pass "placement is legal"
}

set blocked 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [[$blockage getBBox] getBox]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {[$box overlaps [[$inst getBBox] getBox]]} {
            incr blocked
        }
    }
}
if {$blocked > 0} {
    fail "$blocked cells sit on hard placement blockages"
} else {
    pass "[llength [$block getBlockages]] placement blockages kept clear"
}

# ---------------------------------------------------------------------------
puts "\n== Macros"

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != [setting FLOOR_MACROS]} {
    fail "[llength $macros] macros, expected $::env(FLOOR_MACROS)"
} else {
    pass "[llength $macros] macros"
}
set orientations [expr {[info exists ::env(FLOOR_MACRO_ORIENTATIONS)] ? $::env(FLOOR_MACRO_ORIENTATIONS) : "R0 MX"}]
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach macro $macros {
    set name [$macro getName]
    set box [[$macro getBBox] getBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is not fixed ([$macro getPlacementStatus])"
    }
    if {[$macro getOrient] ni $orientations} {
        fail "macro $name faces [$macro getOrient], allowed: $orientations"
    }
    if {![$core contains $box]} {
        fail "macro $name lies outside the core"
    }
    lassign [$macro getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other ne $macro && [$box overlaps [[$other getBBox] getBox]]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
}

# ---------------------------------------------------------------------------
puts "\n== Pins"

proc pin_side {box} {
    global die
    set gaps [list \
        north [expr {[$die yMax] - [$box yMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] \
        west [expr {[$box xMin] - [$die xMin]}] \
        east [expr {[$die xMax] - [$box xMax]}]]
    set side ""
    set nearest ""
    foreach {name gap} $gaps {
        if {$nearest eq "" || $gap < $nearest} {
            set side $name
            set nearest $gap
        }
    }
    return $side
}

set top_layer [[[ord::get_db_tech] findLayer [setting MAX_ROUTING_LAYER]] getRoutingLevel]
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ni {NONE UNPLACED}} {
            lappend boxes {*}[$bpin getBoxes]
        }
    }
    if {[llength $boxes] == 0} {
        fail "pin $name is not placed"
        continue
    }
    set box [lindex $boxes 0]
    set side [pin_side $box]
    set wanted ""
    foreach rule [setting FLOOR_PIN_SIDES] {
        lassign $rule pattern rule_side
        if {$wanted eq "" && [string match $pattern $name]} {
            set wanted $rule_side
        }
    }
    if {$side ne $wanted} {
        fail "pin $name is on the $side edge, wanted $wanted"
    }
    if {[[$box getTechLayer] getRoutingLevel] > $top_layer} {
        fail "pin $name is on [[$box getTechLayer] getName], above $::env(MAX_ROUTING_LAYER)"
    }
    set pin_x($name) [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
if {$signal_pins == 0} {
    fail "the design has no signal pins"
} else {
    pass "$signal_pins signal pins checked against [llength $::env(FLOOR_PIN_SIDES)] side rules"
}

# Hold the lanes in order, west to east
set lanes {}
foreach pair [expr {[info exists ::env(FLOOR_PIN_LANES)] ? $::env(FLOOR_PIN_LANES) : ""}] {
    lassign $pair bus bits
    set found 0
    foreach name [array names pin_x "$bus\\\[*\\\]"] {
        regexp {\[(\d+)\]$} $name -> bit
        dict lappend lanes [expr {$bit / $bits}] $pin_x($name)
        incr found
    }
    if {$found == 0} {
        fail "no pins of lane bus $bus"
    }
}
set previous_east ""
foreach lane [lsort -integer [dict keys $lanes]] {
    set xs [lsort -real [dict get $lanes $lane]]
    if {$previous_east ne "" && [lindex $xs 0] <= $previous_east} {
        fail [format "lane %d starts at %.1f um, west of lane %d's last pin" $lane [lindex $xs 0] [expr {$lane - 1}]]
    }
    set previous_east [lindex $xs end]
}
if {[dict size $lanes] > 0} {
    pass "[dict size $lanes] lanes in order from west to east"
}

# Keep the center pin near the middle
set center_pin [setting FLOOR_PIN_CENTER]
if {![info exists pin_x($center_pin)]} {
    fail "pin $center_pin is missing"
} else {
    set offset [expr {abs($pin_x($center_pin) - $width / 2.0)}]
    if {$offset > 0.02 * $width} {
        fail [format "pin %s lies %.1f um from the middle" $center_pin $offset]
    } else {
        pass [format "pin %s %.1f um from the middle" $center_pin $offset]
    }
}

# ---------------------------------------------------------------------------
puts "\n== Routing layers and supplies"

# Hold the layers to the design's routing limits
set channel [open [input_file [setting FLOOR_LIMITS]]]
set limits [read $channel]
close $channel
set limit_layer ""
set supply_layer ""
regexp {\[routing\][^\[]*top_layer\s*=\s*"(\w+)"} $limits -> limit_layer
regexp {\[routing\][^\[]*top_supply_layer\s*=\s*"(\w+)"} $limits -> supply_layer
if {$limit_layer eq "" || $supply_layer eq ""} {
    fail "[file tail $::env(FLOOR_LIMITS)] has no \[routing\] top_layer and top_supply_layer"
} elseif {$::env(MAX_ROUTING_LAYER) ne $limit_layer} {
    fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), the limit is $limit_layer"
} else {
    pass "signals route up to $limit_layer, supplies up to $supply_layer"
}

if {$supply_layer ne ""} {
    set supply_level [[[ord::get_db_tech] findLayer $supply_layer] getRoutingLevel]
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                set layer [$wire getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
                    fail "[$net getName] has a wire on [$layer getName], above $supply_layer"
                    break
                }
            }
        }
    }
}

foreach net_type {POWER GROUND} {
    set supply ""
    foreach net [$block getNets] {
        if {[$net getSigType] eq $net_type} {
            set supply $net
        }
    }
    if {$supply eq ""} {
        fail "no $net_type net"
        continue
    }
    set name [$supply getName]
    set pins 0
    foreach bterm [$supply getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq $supply_layer} {
                    incr pins
                }
            }
        }
    }
    if {$pins == 0} {
        fail "$name has no pins on the top supply layer"
    }
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq $net_type && [$iterm getNet] ne $supply} {
                incr open
            }
        }
    }
    if {$open > 0} {
        fail "$open $net_type pins of cells are not on $name"
    } elseif {[catch {check_power_grid -net $name} message]} {
        fail "$name grid: $message"
    } else {
        pass "$name: $pins pins, every cell connected"
    }
}

# ---------------------------------------------------------------------------
puts "\n== Scan"

set twins [dict create {*}[setting SCAN_FLOP_MAP]]
set scan_masters [dict values $twins]
set data_pin [setting SCAN_DATA_PIN]
set enable_pin [setting SCAN_ENABLE_PIN]

# Follow a net through buffers and inverters
# Repair builds trees of inverter pairs as well as of buffers, so each branch
# carries its parity and only even branches count as the same signal.
proc repeater_kind {inst} {
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    if {$cell eq ""} {
        return ""
    }
    set cell [lindex $cell 0]
    if {[get_property $cell is_buffer]} {
        return buffer
    }
    if {[get_property $cell is_inverter]} {
        return inverter
    }
    return ""
}

proc repeater_tree {net {parity 0}} {
    set branches [list [list $net $parity]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set kind [repeater_kind [$iterm getInst]]
        if {$kind eq ""} continue
        set next [expr {$kind eq "inverter" ? 1 - $parity : $parity}]
        foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend branches {*}[repeater_tree [$out getNet] $next]
            }
        }
    }
    return $branches
}

# List the cell pins and ports that a net reaches with its own polarity
proc reached_pins {net} {
    set found {}
    foreach branch [repeater_tree $net] {
        lassign $branch branch_net parity
        if {$parity} continue
        foreach iterm [$branch_net getITerms] {
            if {[$iterm isInputSignal] && [repeater_kind [$iterm getInst]] eq ""} {
                lappend found $iterm
            }
        }
        lappend found {*}[$branch_net getBTerms]
    }
    return $found
}

# Read the list of used spares
# Without SPARES_USED no spare is used, but a list that is named must be read.
set used_spares {}
if {[info exists ::env(SPARES_USED)] && [string trim $::env(SPARES_USED)] ne ""} {
    if {[catch {
        set channel [open $::env(SPARES_USED)]
        set text [read $channel]
        close $channel
    } message]} {
        fail "list of used spares $::env(SPARES_USED) cannot be read: $message"
    } else {
        foreach line [split $text "\n"] {
            regsub {#.*} $line {} line
            if {[string trim $line] ne ""} {
                lappend used_spares [string trim $line]
            }
        }
        puts "      [llength $used_spares] used spares listed in $::env(SPARES_USED)"
    }
} else {
    puts "      no list of used spares, so every spare must be tied and unloaded"
}

# Sort the flops into working and spare ones
# Spare flops, named spare_*, stand off the chains for later ECOs. A spare
# flop that an ECO took into use is a working flop and joins a chain.
set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    set spare [expr {[string match spare_* $name] && $name ni $used_spares}]
    if {[dict exists $twins $master]} {
        incr plain
    } elseif {$master in $scan_masters && !$spare} {
        lappend scan_flops $inst
    }
}
if {$plain > 0} {
    fail "$plain flops were not swapped for scan flops"
}
if {[llength $scan_flops] == 0} {
    fail "no scan flops"
}

# Trace the scan enable tree
set enable_term [$block findBTerm [setting SCAN_ENABLE]]
if {$enable_term eq "NULL" || [$enable_term getNet] eq "NULL"} {
    fail "no scan enable port $::env(SCAN_ENABLE)"
} else {
    set enabled 0
    foreach iterm [reached_pins [$enable_term getNet]] {
        if {[string match *dbITerm* $iterm] && [[$iterm getMTerm] getName] eq $enable_pin
            && [[[$iterm getInst] getMaster] getName] in $scan_masters} {
            incr enabled
        }
    }
    set fanout 0
    foreach branch [repeater_tree [$enable_term getNet]] {
        set net [lindex $branch 0]
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        set fanout [expr {max($fanout, $loads)}]
    }
    if {$enabled < [llength $scan_flops]} {
        fail "$enabled of [llength $scan_flops] scan enables reach $::env(SCAN_ENABLE)"
    } elseif {$fanout > [setting FLOOR_MAX_FANOUT]} {
        fail "a net of the scan enable tree has $fanout loads"
    } else {
        pass "$enabled scan enables on a tree of at most $fanout loads a net"
    }
}

# Walk each chain from its input to its output
set chained {}
set lengths {}
foreach chain [setting SCAN_CHAINS] {
    lassign $chain scan_in scan_out clock
    set in_term [$block findBTerm $scan_in]
    set out_term [$block findBTerm $scan_out]
    if {$in_term eq "NULL" || $out_term eq "NULL" || [$in_term getNet] eq "NULL"} {
        fail "chain $scan_in to $scan_out has no ports"
        continue
    }
    set net [$in_term getNet]
    set length 0
    set ended 0
    while {1} {
        set next ""
        foreach pin [reached_pins $net] {
            if {[string match *dbBTerm* $pin]} {
                if {[$pin getName] eq $scan_out} {
                    set ended 1
                }
            } elseif {[[$pin getMTerm] getName] eq $data_pin} {
                if {$next ne ""} {
                    fail "chain $scan_in forks at [[$pin getInst] getName]"
                }
                set next [$pin getInst]
            }
        }
        if {$ended || $next eq ""} break
        if {[dict exists $chained [$next getName]]} {
            fail "flop [$next getName] sits in two chains or a loop"
            break
        }
        dict set chained [$next getName] $scan_in
        incr length
        set net [[$next findITerm Q] getNet]
        if {$net eq "NULL"} break
    }
    if {!$ended} {
        fail "chain $scan_in stops after $length flops short of $scan_out"
    }
    dict lappend lengths $clock $length
    puts "      chain $scan_in -> $scan_out: $length flops"
}
if {[llength $scan_flops] > 0 && [dict size $chained] != [llength $scan_flops]} {
    fail "[dict size $chained] of [llength $scan_flops] scan flops are in chains"
}

# Hold every spare cell to the spare rule
# A listed spare needs a load and an input driven by logic. Every other
# spare_ cell has each input on a tie net and its outputs open, where a
# flop's RESET_B is high and its other inputs low. The spare tie cells drive
# spare inputs alone, at most SPARE_TIE_FANOUT of them.
set tie_cells [dict create [lindex [setting SPARE_TIE_LOW] 0] low [lindex [setting SPARE_TIE_HIGH] 0] high]
set tie_fanout [setting SPARE_TIE_FANOUT]
set reset_pin [setting SCAN_RESET_PIN]

proc tie_level {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return open }
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set master [[[$pin getInst] getMaster] getName]
            return [expr {[dict exists $::tie_cells $master] ? [dict get $::tie_cells $master] : "on [$net getName]"}]
        }
    }
    return "on [$net getName]"
}

proc driven_by_logic {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] && ![dict exists $::tie_cells [[[$pin getInst] getMaster] getName]]} {
            return 1
        }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} { return 1 }
    }
    return 0
}

proc loads_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    set found {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            lappend found "[[$pin getInst] getName] pin [[$pin getMTerm] getName]"
        }
    }
    foreach port [$net getBTerms] {
        lappend found "port [$port getName]"
    }
    return $found
}

# Collect the nets of the spare clock's tree
# Before the tree is built the flops sit on the port's net, after it on a
# leaf that buffers or inverters reach from the port.
set clock_nets [dict create]
set clock_term [$block findBTerm [setting SPARE_CLOCK]]
if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} {
    fail "no spare clock port $::env(SPARE_CLOCK)"
} else {
    foreach branch [repeater_tree [$clock_term getNet]] {
        dict set clock_nets [[lindex $branch 0] getName] 1
    }
}

set spare_counts [dict create used 0 flops 0 gates 0 broken 0 ties 0]
set spare_names {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    set master [$inst getMaster]
    set faults {}

    # Check the tie cells
    if {[dict exists $tie_cells [$master getName]]} {
        dict incr spare_counts ties
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set loads [loads_of $iterm]
            foreach load $loads {
                if {![regexp {^(spare_\S+) pin } $load -> load_name]
                    || [dict exists $tie_cells [[[$block findInst $load_name] getMaster] getName]]} {
                    lappend faults "drives $load, which is no spare input"
                }
            }
            if {[llength $loads] > $tie_fanout} {
                lappend faults "drives [llength $loads] inputs, more than $tie_fanout"
            }
        }
        foreach fault $faults {
            fail "spare tie cell $name $fault"
        }
        if {[llength $faults] > 0} {
            dict incr spare_counts broken
        }
        continue
    }
    lappend spare_names $name

    # Sort the pins of a spare flop or gate
    set flop [expr {[$master getName] in $scan_masters || [$master isSequential]}]
    set kind [expr {$flop ? "flop" : "gate"}]
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        if {$flop && [$mterm getName] eq "CLK"} continue
        if {[$mterm getIoType] eq "INPUT"} {
            lappend inputs $iterm
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            lappend outputs $iterm
        }
    }
    if {$flop} {
        set clock_net [[$inst findITerm CLK] getNet]
        if {$clock_net eq "NULL" || ![dict exists $clock_nets [$clock_net getName]]} {
            lappend faults "CLK is not on the $::env(SPARE_CLOCK) tree"
        }
    }

    # Check a used spare
    if {$name in $used_spares} {
        set loaded 0
        foreach iterm $outputs {
            if {[llength [loads_of $iterm]] > 0} { set loaded 1 }
        }
        set driven 0
        foreach iterm $inputs {
            if {[driven_by_logic $iterm]} { set driven 1 }
        }
        if {!$loaded} {
            lappend faults "is listed as used, but its output drives nothing"
        }
        if {!$driven} {
            lappend faults "is listed as used, but no input is driven by logic"
        }
        if {$flop && ![dict exists $chained $name]} {
            lappend faults "is listed as used, but is on no chain"
        }

    # Check a tied spare
    } else {
        if {[dict exists $chained $name]} {
            lappend faults "is on the chain from [dict get $chained $name]"
        }
        foreach iterm $inputs {
            set pin [[$iterm getMTerm] getName]
            set found [tie_level $iterm]
            if {$flop} {
                set wanted [expr {$pin eq $reset_pin ? "high" : "low"}]
                if {$found ne $wanted} {
                    lappend faults "$pin is $found, not tied $wanted"
                }
            } elseif {$found ni {low high}} {
                lappend faults "$pin is $found, not tied"
            }
        }
        foreach iterm $outputs {
            foreach load [loads_of $iterm] {
                lappend faults "[[$iterm getMTerm] getName] drives $load"
            }
        }
    }

    foreach fault $faults {
        fail "spare $kind $name $fault"
    }
    if {[llength $faults] > 0} {
        dict incr spare_counts broken
    } elseif {$name in $used_spares} {
        dict incr spare_counts used
    } else {
        dict incr spare_counts ${kind}s
    }
}

# Refuse listed names that are no spare gate or flop
foreach name $used_spares {
    if {$name in $spare_names} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "listed spare $name is no cell of [$block getName]"
    } else {
        fail "listed spare $name is a [[$inst getMaster] getName], not a spare gate or flop"
    }
}

set tied [expr {[dict get $spare_counts flops] + [dict get $spare_counts gates]}]
set spare_summary [format "spares of %s: %d used, %d tied and unloaded (%d flops, %d gates), %d breaking the rule, %d tie cells" \
    [$block getName] [dict get $spare_counts used] $tied [dict get $spare_counts flops] [dict get $spare_counts gates] \
    [dict get $spare_counts broken] [dict get $spare_counts ties]]
if {[dict get $spare_counts broken] == 0 && $tied + [dict get $spare_counts used] > 0} {
    pass $spare_summary
} else {
    puts "      $spare_summary"
}

# Balance the chains of each clock
# The clock is the chain's third field, and chains of one clock share its
# scan flops evenly.
set walked 0
dict for {clock clock_lengths} $lengths {
    incr walked [llength $clock_lengths]
}
if {$walked == [llength $::env(SCAN_CHAINS)] && $walked > 0} {
    set balanced 1
    dict for {clock clock_lengths} $lengths {
        set total 0
        foreach length $clock_lengths {
            incr total $length
        }
        set share [expr {double($total) / [llength $clock_lengths]}]
        foreach length $clock_lengths {
            if {abs($length - $share) > 0.1 * $share} {
                set balanced 0
                fail "chain lengths $clock_lengths of clock $clock are not balanced"
                break
            }
        }
    }
    if {$balanced} {
        pass "$walked chains hold [dict size $chained] flops"
    }
}

# ---------------------------------------------------------------------------
puts ""
if {[llength $failures] > 0} {
    puts "Floorplan check: [llength $failures] failures"
    exit 1
}
puts "Floorplan check: passed"
