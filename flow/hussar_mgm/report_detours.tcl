# Detoured nets of a routed top

# Check the inputs
if {![info exists ::env(DETOURS_ODB)] || ![file readable $::env(DETOURS_ODB)]} {
    puts "detours: ERROR no readable database in DETOURS_ODB"
    exit 1
}
set odb_file $::env(DETOURS_ODB)
set ratio_limit [expr {[info exists ::env(DETOURS_RATIO)] ? $::env(DETOURS_RATIO) : 2.0}]
if {![string is double -strict $ratio_limit] || $ratio_limit <= 1.0} {
    puts "detours: ERROR DETOURS_RATIO must be a number above 1, not '$ratio_limit'"
    exit 1
}

read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    puts "detours: ERROR $odb_file holds no instances"
    exit 1
}
set dbu [$block getDbUnitsPerMicron]

if {[info exists ::env(DETOURS_REPORT)]} {
    file mkdir [file dirname $::env(DETOURS_REPORT)]
    set report [open $::env(DETOURS_REPORT) w]
} else {
    set report ""
}
proc note {text} {
    puts $text
    if {$::report ne ""} { puts $::report $text }
}

# Gather the nets of each row buffer
# Every net on a pin of a cell or SRAM under the row buffer's instance
# counts, clock, scan and reset nets included.
set row_buffers {u_rb_left u_rb_up u_rb_upleft u_rb_upright}
set members [dict create]
foreach unit $row_buffers {
    dict set members $unit {}
}
foreach inst [$block getInsts] {
    if {![regexp {^(u_rb_[a-z]+)\.} [$inst getName] -> unit] || $unit ni $row_buffers} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set members $unit [$net getName] $net
    }
}

# Gather the cost broadcast from each register to the tiles
# The walk follows the register's output through the buffers and inverters
# that layout added, and keeps each net that leads on to a tile pin.
set broadcast_pattern {^u_cost_unit\.(cost_data|cost_valid|ctl_chunk|ctl_first_col|ctl_last_col|ctl_first_row|cfg_p1|cfg_p2)(\\\[|\$)}

proc is_layout_repeater {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} { return 0 }
    if {[regexp {^_[0-9]+_$|[.$\\]} [$inst getName]]} { return 0 }
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { incr inputs }
        if {[$iterm isOutputSignal]} { incr outputs }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

proc reaches_tile {net} {
    set name [$net getName]
    if {[dict exists $::walked $name]} { return [dict get $::walked $name] }
    dict set ::walked $name 0
    set found 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[[$load getMaster] getName] eq "mgm_tile"} {
            set found 1
        } elseif {[is_layout_repeater $load]} {
            foreach out [$load getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_tile [$out getNet]]} {
                    set found 1
                }
            }
        }
    }
    dict set ::walked $name $found
    if {$found} { dict set ::members broadcast $name $net }
    return $found
}

dict set members broadcast {}
set walked [dict create]
set registers 0
foreach inst [$block getInsts] {
    if {![regexp $broadcast_pattern [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    incr registers
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { reaches_tile [$iterm getNet] }
    }
}

note "detours: [$block getName] from $odb_file, nets over $ratio_limit times their pin box's half-perimeter"
note "detours: $registers cost broadcast registers"
set groups [concat $row_buffers broadcast]
foreach group $groups {
    if {[dict size [dict get $members $group]] == 0} {
        puts "detours: ERROR no nets matched in group $group"
        exit 1
    }
}

# Outline the tiles and SRAMs, to tell the nets that cross them
# The outlines are taken 10 um in from each edge, so that the wires and pins
# at a macro's own edge do not count as crossing it.
set macros {}
set tile_count 0
set margin [expr {10 * $dbu}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] getName] eq "mgm_tile"} { incr tile_count }
    set box [$inst getBBox]
    lappend macros [list [regsub -all {(^|\.)u_} [regsub {\.u_macro$} [$inst getName] ""] {\1}] \
        [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
        [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]]
}
if {$tile_count == 0} {
    puts "detours: ERROR no mgm_tile instance in $odb_file"
    exit 1
}

# Measure each net once
# The routed length is the centre-line length of the wire segments, vias
# not counted. The pin box spans the pins' shape centres and the ports.
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set measured [dict create]
set unrouted {}
foreach group $groups {
    dict for {name net} [dict get $members $group] {
        if {[dict exists $measured $name]} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                set box [[$iterm getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set pins [llength $xs]
        if {$pins < 2} {
            dict set measured $name [list $pins 0 0 - -]
            continue
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set crossed [dict create]
        foreach macro $macros {
            lassign $macro macro_name x0 y0 x1 y1
            if {[lindex $xs end] > $x0 && [lindex $xs 0] < $x1 && [lindex $ys end] > $y0 && [lindex $ys 0] < $y1} {
                dict set crossed $macro_name 0
            }
        }
        set half_perimeter [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]

        set wire [$net getWire]
        if {$wire eq "NULL" || [$wire isGlobalWire]} {
            lappend unrouted $name
            continue
        }
        # Add up the wire, and the part of it over each macro
        set length 0
        set layers [dict create]
        set over $crossed
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} continue
            incr length [$shape getLength]
            dict set layers [[$shape getTechLayer] getName] 1
            set width [expr {min([$shape getDX], [$shape getDY])}]
            foreach macro $macros {
                lassign $macro macro_name x0 y0 x1 y1
                set dx [expr {min([$shape xMax], $x1) - max([$shape xMin], $x0)}]
                set dy [expr {min([$shape yMax], $y1) - max([$shape yMin], $y0)}]
                if {$dx <= 0 || $dy <= 0} continue
                dict incr over $macro_name [expr {max(max($dx, $dy) - $width, 0)}]
            }
        }
        set layer_names [lsort -dictionary [dict keys $layers]]
        set macro_names {}
        dict for {macro_name inside} $over {
            set star [expr {[dict exists $crossed $macro_name] ? "" : "*"}]
            lappend macro_names [format "%s%s:%.0f" $macro_name $star [expr {double($inside) / $dbu}]]
        }
        set macro_names [expr {[llength $macro_names] ? [join $macro_names ,] : "-"}]
        dict set measured $name [list $pins $half_perimeter [expr {double($length) / $dbu}] \
            [join $layer_names ,] $macro_names [dict keys $crossed] $over]
    }
}

# Stop where the database holds no routing for the nets
set examined [expr {[dict size $measured] + [llength $unrouted]}]
if {[llength $unrouted]} {
    puts "detours: ERROR [llength $unrouted] of $examined nets have two or more pins and no routed wire,\
        such as [join [lrange $unrouted 0 2] {, }], so $odb_file is not routed"
    exit 1
}

# List the nets over the limit, longest extra wire first
set rows {}
dict for {name entry} $measured {
    lassign $entry pins half_perimeter length layer_names macro_names
    if {$pins < 2 || $length <= $ratio_limit * $half_perimeter} continue
    set ratio -
    if {$half_perimeter > 0} { set ratio [format %.2f [expr {$length / $half_perimeter}]] }
    set in {}
    foreach group $groups {
        if {[dict exists $members $group $name]} { lappend in $group }
    }
    lappend rows [list $name [expr {$length - $half_perimeter}] $length $half_perimeter $ratio $pins \
        $layer_names $macro_names [join $in ,] [lrange $entry 5 6]]
}
set rows [lsort -real -decreasing -index 1 $rows]

# The macros column gives each macro that the pin box crosses, with the um
# of wire over it. A star marks a macro that only the wire crosses.
set line_format "%-48s %8s %8s %6s %5s  %-47s %-12s %s"
note "\nNets over the limit: routed and half-perimeter lengths in um"
note [format $line_format Net Routed Box Ratio Pins Layers Group "Macros crossed: um of wire over them"]
foreach row $rows {
    lassign $row name extra length half_perimeter ratio pins layer_names macro_names in
    note [format $line_format $name [format %.1f $length] [format %.1f $half_perimeter] $ratio $pins \
        $layer_names $in $macro_names]
}

# Sum up each group
note "\nGroup           Nets  Single-pin  Over  Extra um  Routed um"
foreach group $groups {
    set nets 0
    set single 0
    set over 0
    set extra 0.0
    set routed 0.0
    dict for {name net} [dict get $members $group] {
        lassign [dict get $measured $name] pins half_perimeter length
        incr nets
        if {$pins < 2} {
            incr single
            continue
        }
        set routed [expr {$routed + $length}]
        if {$length > $ratio_limit * $half_perimeter} {
            incr over
            set extra [expr {$extra + $length - $half_perimeter}]
        }
    }
    note [format "%-14s %5d %11d %5d %9.0f %10.0f" $group $nets $single $over $extra $routed]
}
set total_extra 0.0
foreach row $rows {
    set total_extra [expr {$total_extra + [lindex $row 1]}]
}
note [format "detours: %d distinct nets examined, %d over %s times their half-perimeter, %.0f um routed beyond their boxes" \
    $examined [llength $rows] $ratio_limit $total_extra]

# Sort the nets over the limit by the macros that their pin box crosses
set kinds [dict create]
foreach row $rows {
    lassign [lindex $row end] crossed over
    set tiles_crossed [lsearch -all -inline -glob $crossed tile_*]
    set kind "no macro"
    if {[llength $tiles_crossed]} {
        set kind tile
        set crossed $tiles_crossed
    } elseif {[llength $crossed]} {
        set kind SRAM
    }
    set inside 0
    foreach macro_name $crossed {
        incr inside [dict get $over $macro_name]
    }
    dict incr kinds "$kind nets"
    if {[llength $crossed] && $inside == 0} { dict incr kinds "$kind round" }
}
foreach kind {tile SRAM {no macro}} {
    if {![dict exists $kinds "$kind nets"]} continue
    set text "detours: [dict get $kinds "$kind nets"] of them with a pin box across"
    if {$kind eq "no macro"} {
        note "$text no macro"
    } else {
        set round [expr {[dict exists $kinds "$kind round"] ? [dict get $kinds "$kind round"] : 0}]
        note "$text [expr {$kind eq "tile" ? "a tile" : "an SRAM and no tile"}], $round of them with no wire over it"
    }
}

note "\nWorst ten by extra length"
foreach row [lrange $rows 0 9] {
    lassign $row name extra length half_perimeter ratio pins layer_names macro_names in
    note [format "  %-40s %-12s %7.1f um against %6.1f um, ratio %s, macros %s" $name $in $length $half_perimeter \
        $ratio $macro_names]
}

if {$report ne ""} { close $report }
