# Tile floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set twins [dict create {*}$::env(SCAN_FLOP_MAP)]

# Sum the cell area, flops at the size of their scan twins
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $twins [$master getName]]} {
        set master [$db findMaster [dict get $twins [$master getName]]]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Take the fixed outline
# The flow's own sizing would count the flops before the scan swap, and any
# sizing from the area would move the outline with the logic.
set ::env(DIE_AREA) $::env(FLOOR_DIE_AREA)
set ::env(CORE_AREA) $::env(FLOOR_CORE_AREA)
unset ::env(CORE_UTILIZATION)

# Report the starting utilization
lassign $::env(CORE_AREA) x0 y0 x1 y1
set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
puts [format "Tile core: %.0f um2 of cells after the scan swap in %.0f um2 of core, %.1f%% at the start, die %s" \
    $cell_area $core_area [expr {100.0 * $cell_area / $core_area}] $::env(DIE_AREA)]
