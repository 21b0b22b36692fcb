# Cell groups of a layout database

# Check the inputs
# CELLS_ODB is counted. CELLS_BASE_ODB, if given, is an earlier stage whose
# names are read in a second session of the same tool, because a session
# holds one database only.
if {![info exists ::env(CELLS_ODB)] || ![file readable $::env(CELLS_ODB)]} {
    puts "cells: ERROR no readable database in CELLS_ODB"
    exit 1
}
set odb_file $::env(CELLS_ODB)
set names_out [expr {[info exists ::env(CELLS_NAMES)] ? $::env(CELLS_NAMES) : ""}]
set base_file [expr {[info exists ::env(CELLS_BASE_ODB)] ? $::env(CELLS_BASE_ODB) : ""}]
if {$base_file ne "" && ![file readable $base_file]} {
    puts "cells: ERROR no readable database $base_file"
    exit 1
}

read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    puts "cells: ERROR $odb_file holds no instances"
    exit 1
}

# Name the group of an instance
# Tie cells keep the name of the pin they were made for, so they go by
# master. Synthesis names are _N_ or hierarchical RTL names.
proc cell_group {inst} {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isFiller]} { return filler }
    if {[$master getType] eq "CORE_WELLTAP"} { return tap }
    if {[$master isBlock]} { return macro }
    if {[string match {sg13g2_tie*} [$master getName]]} { return tie }
    foreach {pattern group} {
        rebuffer*        rebuffer
        hold*            hold
        clkbuf_*         clock_tree
        clkload*         clock_tree
        sram_clock_*     sram_clock
        input*           port_buffer
        output*          port_buffer
        max_cap*         max_cap
        fanout*          fanout
        load_slew*       load_slew
        tile_antenna_*   tile_antenna
        ANTENNA_*        router_antenna
        scan_out_buffer_* scan_out
        remap*           remap
        spare_*          spare
    } {
        if {[string match $pattern $name]} { return $group }
    }
    if {[regexp {^_[0-9]+_$} $name] || [regexp {[.$\\]} $name]} { return synthesis }
    return other
}

proc is_repeater {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 0 }
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { incr inputs }
        if {[$iterm isOutputSignal]} { incr outputs }
    }
    return [expr {$inputs == 1 && $outputs == 1 && [cell_group $inst] ne "synthesis"}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc net_driver {net} {
    if {$net eq "NULL"} { return NULL }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Count by group and master
set groups [dict create]
set masters [dict create]
set areas [dict create]
set fillers 0
set filler_area 0.0
set names {}
foreach inst [$block getInsts] {
    set group [cell_group $inst]
    set master [$inst getMaster]
    if {$group eq "filler"} {
        incr fillers
        set filler_area [expr {$filler_area + [master_area $master]}]
        continue
    }
    dict incr groups $group
    dict incr masters "$group [$master getName]"
    if {![dict exists $areas $group]} { dict set areas $group 0.0 }
    dict set areas $group [expr {[dict get $areas $group] + [master_area $master]}]
    lappend names "[$inst getName] $group"
}

# Write the names alone when called for a base database
if {$names_out ne ""} {
    set channel [open $names_out w]
    puts $channel [join $names \n]
    close $channel
    puts "cells: wrote [llength $names] names of $odb_file"
    exit 0
}

if {[info exists ::env(CELLS_REPORT)]} {
    file mkdir [file dirname $::env(CELLS_REPORT)]
    set report [open $::env(CELLS_REPORT) w]
} else {
    set report ""
}
proc note {text} {
    puts $text
    if {$::report ne ""} { puts $::report $text }
}

note "cells: [$block getName] from $odb_file"
# Count standard cells as sign-off does, without fillers, taps and macros
set placed 0
set placed_area 0.0
dict for {group count} $groups {
    if {$group ni {tap macro}} {
        incr placed $count
        set placed_area [expr {$placed_area + [dict get $areas $group]}]
    }
}
set kept [expr {[dict exists $groups synthesis] ? [dict get $groups synthesis] : 0}]
set macros [expr {[dict exists $groups macro] ? [dict get $groups macro] : 0}]
set taps [expr {[dict exists $groups tap] ? [dict get $groups tap] : 0}]
note [format "cells: %d standard cells, %d from the netlist, %d added by layout, %d macros, %d fillers" \
    $placed $kept [expr {$placed - $kept}] $macros $fillers]
note [format "cells: standard cell area %.0f um2, without %d fillers (%.0f um2), %d tap cells (%.0f um2) and %d macros (%.0f um2)" \
    $placed_area $fillers $filler_area $taps [expr {$taps ? [dict get $areas tap] : 0}] \
    $macros [expr {$macros ? [dict get $areas macro] : 0}]]
if {$placed_area <= 0} {
    puts "cells: ERROR no standard cell area in $odb_file"
    exit 1
}

# Share is of the standard cell area, so taps and macros get none
note "\nGroup            Cells   Area um2  Share"
foreach group [lsort [dict keys $groups]] {
    set area [dict get $areas $group]
    set share [expr {$group in {tap macro} ? "-" : [format "%.1f%%" [expr {100.0 * $area / $placed_area}]]}]
    note [format "%-16s %6d %10.0f %6s" $group [dict get $groups $group] $area $share]
}
note [format "%-16s %6d %10.0f %6s" "standard cells" $placed $placed_area 100.0%]

note "\nGroup            Master                          Cells"
foreach key [lsort [dict keys $masters]] {
    lassign $key group master
    if {$group in {synthesis macro}} continue
    note [format "%-16s %-30s %6d" $group $master [dict get $masters $key]]
}

if {[dict exists $groups other]} {
    set examples {}
    foreach entry $names {
        if {[lindex $entry 1] eq "other"} { lappend examples [lindex $entry 0] }
        if {[llength $examples] == 5} break
    }
    note "\ncells: [dict get $groups other] cells of no known group, such as $examples"
}

# Name the unit of a cell from its RTL hierarchy prefix
# Only synthesis cells and macros have one. Unnamed synthesis cells (_N_)
# return nothing and are placed by their cone below.
proc name_unit {inst} {
    set group [cell_group $inst]
    set name [$inst getName]
    if {$group ni {synthesis macro} || [regexp {^_[0-9]+_$} $name]} { return "" }
    if {[string first . $name] < 0} {
        return [expr {$group eq "macro" ? "" : "top level"}]
    }
    return [lindex [split $name .] 0]
}

# Collect the units of the named cells that a cell reaches
# The walk goes through unnamed synthesis cells and repair buffers, and
# skips clock nets, whose loads belong to every unit.
set unit_index [dict create]
proc unit_bit {inst} {
    set unit [name_unit $inst]
    if {$unit eq ""} { return 0 }
    if {![dict exists $::unit_index $unit]} {
        dict set ::unit_index $unit [dict size $::unit_index]
    }
    return [expr {1 << [dict get $::unit_index $unit]}]
}

proc passes {inst} {
    set group [cell_group $inst]
    if {$group eq "synthesis"} { return [regexp {^_[0-9]+_$} [$inst getName]] }
    return [expr {$group in {rebuffer hold fanout max_cap load_slew port_buffer remap}}]
}

proc cone_mask {inst direction} {
    set key "$direction [$inst getName]"
    if {[info exists ::cone($key)]} { return $::cone($key) }
    set ::cone($key) 0
    set mask 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL RESET SCAN}} continue
        if {$direction eq "out" && [$iterm isOutputSignal]} {
            foreach other [$net getITerms] {
                if {![$other isInputSignal]} continue
                set next [$other getInst]
                set bit [unit_bit $next]
                set mask [expr {$mask | ($bit ? $bit : ([passes $next] ? [cone_mask $next out] : 0))}]
            }
        } elseif {$direction eq "in" && [$iterm isInputSignal]} {
            set next [net_driver $net]
            if {$next eq "NULL"} continue
            set bit [unit_bit $next]
            set mask [expr {$mask | ($bit ? $bit : ([passes $next] ? [cone_mask $next in] : 0))}]
        }
    }
    set ::cone($key) $mask
    return $mask
}

proc single_unit {mask} {
    dict for {unit index} $::unit_index {
        if {$mask == (1 << $index)} { return $unit }
    }
    return ""
}

# Count standard cells by unit
# Layout's own cells stay out of the units, as the table by group gives them.
foreach inst [$block getInsts] { unit_bit $inst }
set unit_cells [dict create]
set unit_area [dict create]
foreach inst [$block getInsts] {
    set group [cell_group $inst]
    if {$group in {filler tap macro}} continue
    set unit [name_unit $inst]
    set how named
    if {$group ne "synthesis"} {
        set unit "added by layout"
        set how layout
    } elseif {$unit eq ""} {
        set how cone
        set unit [single_unit [cone_mask $inst out]]
        if {$unit eq ""} { set unit [single_unit [cone_mask $inst in]] }
        if {$unit eq ""} { set unit "several or no units" }
    }
    dict incr unit_cells "$unit $how"
    dict incr unit_cells "$unit all"
    if {![dict exists $unit_area $unit]} { dict set unit_area $unit 0.0 }
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + [master_area [$inst getMaster]]}]
}

note "\nUnit                  Named   Cone  Cells   Area um2  Share"
set unit_total 0
foreach unit [concat [lsort [dict keys $unit_index]] {{several or no units} {added by layout}}] {
    if {![dict exists $unit_area $unit]} continue
    set counts {}
    foreach how {named cone all} {
        lappend counts [expr {[dict exists $unit_cells "$unit $how"] ? [dict get $unit_cells "$unit $how"] : 0}]
    }
    incr unit_total [lindex $counts end]
    set area [dict get $unit_area $unit]
    note [format "%-20s %6d %6d %6d %10.0f %5.1f%%" $unit {*}$counts $area [expr {100.0 * $area / $placed_area}]]
}
if {$unit_total != $placed} {
    puts "cells: ERROR $unit_total cells by unit against $placed standard cells"
    exit 1
}

# Classify hold buffers by the pins they lead to
# Walk forward through repeaters to the first pins that are not repeaters.
# SCD is the scan data pin, so a buffer that reaches SCD alone serves shift.
proc endpoint_kind {iterm} {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
        if {[string match mgm_tile [[$inst getMaster] getName]]} {
            if {[string match scan_in* $pin]} { return shift }
            if {$pin eq "scan_en"} { return scan_en }
            return func_tile
        }
        return func_sram
    }
    if {$pin eq "SCD"} { return shift }
    if {$pin eq "SCE"} { return scan_en }
    if {[[$inst getMaster] isSequential]} { return func_flop }
    return func_logic
}

set hold_kinds [dict create]
foreach inst [$block getInsts] {
    if {[cell_group $inst] ne "hold"} continue
    set kinds {}
    set queue [list [output_net $inst]]
    set seen [dict create]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            lappend kinds port
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[is_repeater $load]} {
                lappend queue [output_net $load]
            } else {
                lappend kinds [endpoint_kind $iterm]
            }
        }
    }
    set kinds [lsort -unique $kinds]
    if {[llength $kinds] == 0} { set kinds none }
    dict incr hold_kinds [join $kinds +]
}
if {[dict size $hold_kinds]} {
    note "\nHold buffers by the pins they lead to"
    dict for {kind count} $hold_kinds {
        note [format "  %-30s %6d" $kind $count]
    }
}

# Count the loads of each tie cell
set tie_fanout [dict create]
set tie_loads [dict create]
foreach inst [$block getInsts] {
    if {[cell_group $inst] ne "tie"} continue
    set net [output_net $inst]
    set loads 0
    set kind none
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set load [$iterm getInst]
            if {[[$load getMaster] isBlock]} {
                set kind "[[$load getMaster] getName] pins"
            } elseif {[[$load getMaster] isSequential]} {
                set kind "flop [[$iterm getMTerm] getName]"
            } else {
                set kind "cell [[$iterm getMTerm] getName]"
            }
        }
    }
    dict incr tie_fanout "[[$inst getMaster] getName] $loads"
    dict incr tie_loads "[[$inst getMaster] getName] $kind"
}
if {[dict size $tie_fanout]} {
    note "\nTie cells by load count"
    foreach key [lsort -dictionary [dict keys $tie_fanout]] {
        note [format "  %-14s %2s loads %6d" {*}$key [dict get $tie_fanout $key]]
    }
    note "Tie cells by what they hold"
    foreach key [lsort [dict keys $tie_loads]] {
        note [format "  %-50s %6d" $key [dict get $tie_loads $key]]
    }
}

# Trace rebuffer trees back to their first driver that is no rebuffer
set trees [dict create]
foreach inst [$block getInsts] {
    if {[cell_group $inst] ne "rebuffer"} continue
    set depth 1
    set driver [net_driver [input_net $inst]]
    set last $inst
    while {$driver ne "NULL" && [cell_group $driver] eq "rebuffer"} {
        set last $driver
        set driver [net_driver [input_net $driver]]
        incr depth
    }
    if {$driver ne "NULL"} {
        set root [$driver getName]
    } else {
        set root "port [[input_net $last] getName]"
    }
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [$box xMin]]
    set y [ord::dbu_to_microns [$box yMin]]
    set master [$inst getMaster]
    set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[dict exists $trees $root]} {
        lassign [dict get $trees $root] count deepest x0 y0 x1 y1 tree_area
        dict set trees $root [list [incr count] [expr {max($deepest, $depth)}] \
            [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}] \
            [expr {$tree_area + $cell_area}]]
    } else {
        dict set trees $root [list 1 $depth $x $y $x $y $cell_area]
    }
}
if {[dict size $trees]} {
    set depths [dict create]
    set rows {}
    dict for {root entry} $trees {
        lassign $entry count deepest x0 y0 x1 y1 tree_area
        dict incr depths [expr {$deepest > 10 ? "11+" : $deepest}]
        lappend rows [list $root $count $deepest [expr {$x1 - $x0}] [expr {$y1 - $y0}] $tree_area]
    }
    note "\nRebuffer trees: [dict size $trees] drivers"
    note "  Depth   Trees"
    foreach depth [lsort -dictionary [dict keys $depths]] {
        note [format "  %-5s %7d" $depth [dict get $depths $depth]]
    }
    note "  Largest trees: driver, cells, depth, span x and y in um, area in um2"
    set sorted [lsort -integer -decreasing -index 1 $rows]
    foreach row [lrange $sorted 0 14] {
        note [format "  %-50s %5d %3d %7.0f %7.0f %8.0f" {*}$row]
    }
    set rest_area 0.0
    set rest_count 0
    foreach row [lrange $sorted 1 end] {
        set rest_area [expr {$rest_area + [lindex $row 5]}]
        incr rest_count [lindex $row 1]
    }
    note [format "  Largest tree %d cells in %.0f um2, the other trees %d cells in %.0f um2" \
        [lindex $sorted 0 1] [lindex $sorted 0 5] $rest_count $rest_area]

    # Write every tree when asked
    if {[info exists ::env(CELLS_TREES)] && $::env(CELLS_TREES) ne ""} {
        set channel [open $::env(CELLS_TREES) w]
        foreach row $sorted {
            puts $channel [format "%s %d %d %.1f %.1f %.1f" {*}$row]
        }
        close $channel
    }

    # Sum the trees by the unit of their driver
    set by_unit [dict create]
    foreach row $sorted {
        set root [lindex $row 0]
        if {[regexp {^(u_[a-z_]+)[.\\]} $root -> unit] || [regexp {^(u_tile_[a-z]+)$} $root -> unit]} {
        } elseif {[regexp {^port } $root]} {
            set unit port
        } elseif {[regexp {^_[0-9]+_$} $root]} {
            set unit "unnamed logic"
        } else {
            set unit [regsub {\d+$} $root ""]
        }
        lassign [expr {[dict exists $by_unit $unit] ? [dict get $by_unit $unit] : {0 0 0.0}}] trees cells unit_area
        dict set by_unit $unit [list [incr trees] [expr {$cells + [lindex $row 1]}] [expr {$unit_area + [lindex $row 5]}]]
    }
    note "  Trees by the unit or kind of their driver: trees, cells, area in um2"
    foreach unit [lsort [dict keys $by_unit]] {
        note [format "  %-30s %5d %6d %8.0f" $unit {*}[dict get $by_unit $unit]]
    }
}

# Compare with the earlier stage
if {$base_file ne ""} {
    set names_file [file join [file dirname $odb_file] cells_base_[pid].txt]
    if {[info exists ::env(CELLS_REPORT)]} {
        set names_file [file rootname $::env(CELLS_REPORT)]_base.txt
    }
    set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
    set saved_env [array get ::env CELLS_*]
    unset -nocomplain ::env(CELLS_BASE_ODB) ::env(CELLS_REPORT)
    set ::env(CELLS_ODB) $base_file
    set ::env(CELLS_NAMES) $names_file
    if {[catch {exec [info nameofexecutable] -exit -no_init -threads $threads [info script] >@ stdout 2>@ stderr} message]} {
        puts "cells: ERROR reading $base_file: $message"
        exit 1
    }
    array set ::env $saved_env
    unset ::env(CELLS_NAMES)

    set before [dict create]
    set channel [open $names_file]
    foreach line [split [read -nonewline $channel] \n] {
        if {[llength $line] != 2} {
            puts "cells: ERROR unparsed line in $names_file: $line"
            exit 1
        }
        dict set before {*}$line
    }
    close $channel
    if {[dict size $before] == 0} {
        puts "cells: ERROR no names read from $base_file"
        exit 1
    }

    set added [dict create]
    set removed [dict create]
    set now [dict create]
    foreach entry $names {
        lassign $entry name group
        dict set now $name 1
        if {![dict exists $before $name]} { dict incr added $group }
    }
    dict for {name group} $before {
        if {![dict exists $now $name]} { dict incr removed $group }
    }
    note "\nChanges from $base_file"
    note "Group             Added Removed"
    foreach group [lsort -unique [concat [dict keys $added] [dict keys $removed]]] {
        note [format "%-16s %6d %7d" $group \
            [expr {[dict exists $added $group] ? [dict get $added $group] : 0}] \
            [expr {[dict exists $removed $group] ? [dict get $removed $group] : 0}]]
    }
}

if {$report ne ""} { close $report }
