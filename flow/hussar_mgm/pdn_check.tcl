# Power grid checks of hussar_mgm

# Check that every supply shape is joined
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# Count the TopMetal1 tracks that the straps leave free over each SRAM and tile
# of a column: the outer SRAM's 141 signals cross the inner SRAM on them, and
# the south SRAM's cross the tile
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal1]
set half_width [expr {[$layer getWidth] / 2}]
set spacing [$layer getSpacing]
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set tracks [[$block findTrackGrid $layer] getGridX]

set needed 141
set fewest 1000000
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne "mgm_tile" && ![string match RM_IHPSG13_1P_1024x64_* $master]} {
    continue
  }
  set box [$inst getBBox]
  set free 0
  foreach x $tracks {
    if {$x - $half_width < [$box xMin] || $x + $half_width > [$box xMax]} {
      continue
    }
    set blocked 0
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$y1 <= [$box yMin] || $y0 >= [$box yMax]} {
        continue
      }
      if {$x + $half_width + $spacing > $x0 && $x - $half_width - $spacing < $x1} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      incr free
    }
  }
  set fewest [expr {min($fewest, $free)}]
  puts [format "grid: %4d free TopMetal1 tracks over %s" $free [$inst getName]]
}
if {$fewest < $needed} {
  error "grid: only $fewest free TopMetal1 tracks over a column, $needed needed"
}
