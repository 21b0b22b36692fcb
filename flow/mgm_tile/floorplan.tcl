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

# Find the row height
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set row_height [expr {[$site getHeight] / double($dbu)}]

# Size the core at CORE_UTILIZATION with a fixed width
# The flow's own sizing would count the flops before the scan swap and leave
# the core a tenth too small, so die and core are given outright. The height
# is rounded up to whole rows.
lassign $::env(CORE_MARGIN) bottom top left right
set width $::env(CORE_WIDTH)
set height [expr {ceil($cell_area * 100.0 / $::env(CORE_UTILIZATION) / $width / $row_height) * $row_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$left + $width + $right}] [expr {$bottom + $height + $top}]]
unset ::env(CORE_UTILIZATION)
puts [format "Tile core: %.0f um2 of cells after the scan swap, core %.2f x %.2f um, die %s" \
    $cell_area $width $height $::env(DIE_AREA)]
