# Spare cells

namespace eval spare {}
set spare::block [ord::get_db_block]
set block $spare::block
set dbu [$block getDbUnitsPerMicron]
set spare::dbu $dbu

# Refuse a database that has spares already
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        error "spare cells: [$inst getName] already exists"
    }
}

# Look up the masters of the mix and the tie cells
proc spare::master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spare cells: no master $name"
    }
    return $master
}

set mix {}
foreach {name count} $::env(SPARE_MIX) {
    lappend mix [spare::master $name] $count
}
lassign $::env(SPARE_TIE_LOW) low_cell low_port
lassign $::env(SPARE_TIE_HIGH) high_cell high_port
set high_pins $::env(SPARE_HIGH_PINS)
set spare::tie_fanout $::env(SPARE_TIE_FANOUT)

set clock_net [$block findNet $::env(SPARE_CLOCK)]
if {$clock_net eq "NULL" || [llength [$clock_net getBTerms]] == 0} {
    error "spare cells: no port net $::env(SPARE_CLOCK)"
}

# Count the tied inputs of one cluster
set low_inputs 0
set high_inputs 0
foreach {master count} $mix {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
        if {[$master isSequential] && [$mterm getName] eq "CLK"} continue
        if {[$mterm getName] in $high_pins} {
            incr high_inputs $count
        } else {
            incr low_inputs $count
        }
    }
}
set tie_fanout $spare::tie_fanout
set low_ties [expr {($low_inputs + $tie_fanout - 1) / $tie_fanout}]
set high_ties [expr {($high_inputs + $tie_fanout - 1) / $tie_fanout}]

# List the cells of one cluster, widest first
set cells {}
foreach {master count} $mix {
    regsub {^sg13g2_} [$master getName] {} function
    regsub {_\d+$} $function {} function
    for {set index 0} {$index < $count} {incr index} {
        lappend cells [list ${function}_$index $master]
    }
}
for {set index 0} {$index < $low_ties} {incr index} {
    lappend cells [list tielo_$index [spare::master $low_cell]]
}
for {set index 0} {$index < $high_ties} {incr index} {
    lappend cells [list tiehi_$index [spare::master $high_cell]]
}
set cells [lsort -command {apply {{a b} {
    expr {[[lindex $b 1] getWidth] - [[lindex $a 1] getWidth]}
}}} $cells]

# Lay them out in a few rows
set site [[lindex [$block getRows] 0] getSite]
set spare::site_width [$site getWidth]
set spare::row_height [$site getHeight]
set spare::row_count $::env(SPARE_ROWS)
set total 0
foreach cell $cells {
    incr total [[lindex $cell 1] getWidth]
}
set row_width [expr {($total / $spare::row_count / $spare::site_width + 4) * $spare::site_width}]

set layout {}
set row 0
set x 0
foreach cell $cells {
    set width [[lindex $cell 1] getWidth]
    if {$x + $width > $row_width && $row < $spare::row_count - 1} {
        incr row
        set x 0
    }
    lappend layout [list {*}$cell $x $row]
    incr x $width
}
set spare::width $row_width
foreach item $layout {
    lassign $item name master x row
    set spare::width [expr {max($spare::width, $x + [$master getWidth])}]
}
set spare::height [expr {$spare::row_count * $spare::row_height}]

# Collect the free standard-cell area
# A cluster must sit on rows over its whole width, away from macros and from
# every blockage, soft ones included, since those cover the narrow channels.
set spare::rows [dict create]
foreach db_row [$block getRows] {
    set box [$db_row getBBox]
    dict lappend spare::rows [$box yMin] [list [$box xMin] [$box xMax] [$db_row getOrient]]
}
set spare::keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend spare::keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend spare::keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set spare::margin [expr {round($::env(SPARE_MARGIN) * $dbu)}]
set spare::step [expr {round($::env(SPARE_SEARCH_STEP) * $dbu)}]
set spare::core [$block getCoreArea]
set spare::first_row [lindex [lsort -integer [dict keys $spare::rows]] 0]

proc spare::row_orient {y x0 x1} {
    variable rows
    if {![dict exists $rows $y]} { return "" }
    foreach span [dict get $rows $y] {
        lassign $span low high orient
        if {$low <= $x0 && $x1 <= $high} { return $orient }
    }
    return ""
}

proc spare::spot_free {x0 y0} {
    variable width
    variable height
    variable margin
    variable row_count
    variable row_height
    variable keepouts
    set x1 [expr {$x0 + $width}]
    set y1 [expr {$y0 + $height}]
    for {set row 0} {$row < $row_count} {incr row} {
        if {[row_orient [expr {$y0 + $row * $row_height}] [expr {$x0 - $margin}] [expr {$x1 + $margin}]] eq ""} {
            return 0
        }
    }
    foreach box $keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$x0 - $margin < $bx1 && $bx0 < $x1 + $margin && $y0 - $margin < $by1 && $by0 < $y1 + $margin} {
            return 0
        }
    }
    return 1
}

# Find the free spot nearest a point, on the row and site grid
proc spare::find_spot {x y} {
    variable width
    variable height
    variable step
    variable core
    variable site_width
    variable row_height
    variable first_row
    variable dbu
    set x [expr {$x - $width / 2}]
    set y [expr {$y - $height / 2}]
    for {set ring 0} {$ring <= 60} {incr ring} {
        set best ""
        for {set i -$ring} {$i <= $ring} {incr i} {
            for {set j -$ring} {$j <= $ring} {incr j} {
                if {max(abs($i), abs($j)) != $ring} continue
                set cx [expr {$x + $i * $step}]
                set cy [expr {$y + $j * $step}]
                set cx [expr {[$core xMin] + (($cx - [$core xMin]) / $site_width) * $site_width}]
                set cy [expr {$first_row + round(double($cy - $first_row) / $row_height) * $row_height}]
                if {![spot_free $cx $cy]} continue
                set distance [expr {abs($cx - $x) + abs($cy - $y)}]
                if {$best eq "" || $distance < [lindex $best 2]} {
                    set best [list $cx $cy $distance]
                }
            }
        }
        if {$best ne ""} { return [lrange $best 0 1] }
    }
    error [format "spare cells: no free spot within %.0f um of (%.1f, %.1f)" \
        [expr {60.0 * $step / $dbu}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Find the mean place of a unit's registers
# The database escapes the brackets of bus bits, which the prefix does not.
proc spare::unit_anchor {prefix} {
    variable block
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        set name [string map {\\ {}} [$inst getName]]
        if {![string equal -length [string length $prefix] $prefix $name]} continue
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {$count == 0} {
        error "spare cells: no register starts with $prefix"
    }
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] $count]
}

# Tie an input, moving to the next tie cell once one is full
proc spare::tie_input {iterm level} {
    variable ties
    variable tie_fanout
    lassign [dict get $ties $level] nets loads
    set net [lindex $nets [expr {$loads / $tie_fanout}]]
    if {$net eq ""} {
        error "spare cells: too few tie cells for [[$iterm getInst] getName]"
    }
    $iterm connect $net
    dict set ties $level [list $nets [expr {$loads + 1}]]
}

puts "Spare cells: [llength $layout] cells a cluster, $low_ties $low_cell and $high_ties $high_cell among them"
set cluster_index 0
set created 0
set flops 0
foreach cluster $::env(SPARE_CLUSTERS) {
    incr cluster_index
    set prefix [format spare_c%02d $cluster_index]

    # Find the anchor
    lassign $cluster kind first second
    switch $kind {
        near {
            lassign [spare::unit_anchor $first] anchor_x anchor_y registers
            set where "next to $first* ($registers registers)"
        }
        at {
            set anchor_x [expr {round([$spare::core xMin] + $first * [$spare::core dx])}]
            set anchor_y [expr {round([$spare::core yMin] + $second * [$spare::core dy])}]
            set where "at $first, $second of the core"
        }
        default {
            error "spare cells: cluster {$cluster} is neither near nor at"
        }
    }

    # Take the nearest free spot and keep later clusters off it
    lassign [spare::find_spot $anchor_x $anchor_y] origin_x origin_y
    lappend spare::keepouts [list $origin_x $origin_y [expr {$origin_x + $spare::width}] \
        [expr {$origin_y + $spare::height}]]

    # Create and place the cells
    set made [dict create]
    foreach item $layout {
        lassign $item name master x row
        set inst [odb::dbInst_create $block $master ${prefix}_$name]
        set y [expr {$origin_y + $row * $spare::row_height}]
        $inst setOrient [spare::row_orient $y $origin_x [expr {$origin_x + $spare::width}]]
        $inst setLocation [expr {$origin_x + $x}] $y
        $inst setPlacementStatus PLACED
        dict set made $name $inst
        incr created
    }

    # Give every tie cell a net of its own
    set spare::ties [dict create]
    foreach level {low high} cell_name {tielo tiehi} port [list $low_port $high_port] {
        set nets {}
        for {set index 0} {[dict exists $made ${cell_name}_$index]} {incr index} {
            set net [odb::dbNet_create $block ${prefix}_${level}_$index]
            [[dict get $made ${cell_name}_$index] findITerm $port] connect $net
            lappend nets $net
        }
        dict set spare::ties $level [list $nets 0]
    }

    # Tie the inputs and clock the flops
    # The flops stay free of dont_touch, because the tree builder must move
    # their clock pins onto its leaves (ODB-0370 otherwise).
    dict for {name inst} $made {
        set master [$inst getMaster]
        if {[$master getName] in [list $low_cell $high_cell]} {
            $inst setDoNotTouch 1
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
            if {[$master isSequential] && [$mterm getName] eq "CLK"} {
                $iterm connect $clock_net
            } elseif {[$mterm getName] in $high_pins} {
                spare::tie_input $iterm high
            } else {
                spare::tie_input $iterm low
            }
        }
        if {[$master isSequential]} {
            if {[[$inst findITerm CLK] getNet] ne $clock_net} {
                error "spare cells: [$inst getName] is not on $::env(SPARE_CLOCK)"
            }
            incr flops
        } else {
            $inst setDoNotTouch 1
        }
    }

    # Hold the tie nets once every input is on them
    dict for {level ties} $spare::ties {
        foreach net [lindex $ties 0] {
            $net setDoNotTouch 1
        }
    }

    puts [format "Spare cluster %s %s: %d cells at (%.1f, %.1f) um, %.0f um from the anchor" \
        $prefix $where [dict size $made] [expr {$origin_x / double($dbu)}] [expr {$origin_y / double($dbu)}] \
        [expr {(abs($origin_x + $spare::width / 2 - $anchor_x) + abs($origin_y + $spare::height / 2 - $anchor_y)) / double($dbu)}]]
}

# Join the supplies
global_connect

puts "Spare cells: $created cells in $cluster_index clusters, $flops of them flops on $::env(SPARE_CLOCK)"
