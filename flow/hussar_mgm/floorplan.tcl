# Top floorplan outline

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set twins [dict create {*}$::env(SCAN_FLOP_MAP)]

# Sum cells, SRAMs and tiles, flops at the size of their scan twins
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $twins [$master getName]]} {
        set master [$db findMaster [dict get $twins [$master getName]]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Take the fixed outline
# The flow's own sizing would count the flops before the scan swap, and any
# sizing from the area would move the outline with the logic.
set ::env(DIE_AREA) $::env(FLOOR_DIE_AREA)
set ::env(CORE_AREA) $::env(FLOOR_CORE_AREA)
unset ::env(CORE_UTILIZATION)

# Report the starting utilization
lassign $::env(CORE_AREA) x0 y0 x1 y1
set width [expr {$x1 - $x0}]
set height [expr {$y1 - $y0}]
puts [format "floorplan: %.0f um2 of cells after the scan swap, %.0f um2 of macros" $cell_area $macro_area]
puts [format "floorplan: core %.2f x %.2f um at %.1f%%, die %s" $width $height \
    [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}] $::env(DIE_AREA)]
