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

# Find the site
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Size the core at CORE_UTILIZATION and CORE_ASPECT_RATIO
# The flow's own sizing would count the flops before the scan swap. Die and
# core are given outright instead, in whole sites and rows.
set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
set width [expr {ceil(sqrt($core_area / $::env(CORE_ASPECT_RATIO)) / $site_width) * $site_width}]
set height [expr {ceil($core_area / $width / $row_height) * $row_height}]
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]
unset ::env(CORE_UTILIZATION)

puts [format "floorplan: %.0f um2 of cells after the scan swap, %.0f um2 of macros" $cell_area $macro_area]
puts [format "floorplan: core %.2f x %.2f um at %.1f%%, die %s" $width $height \
    [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}] $::env(DIE_AREA)]
