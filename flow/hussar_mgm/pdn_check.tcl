# Power grid checks of hussar_mgm

# Check that every supply shape is joined
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# Count the TopMetal1 wires that fit between the straps over each SRAM and
# tile of a column, against the wires that cross it: the outer SRAM's buses
# cross the inner SRAM, and the south SRAM's cross the tile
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

# Refuse tracks closer than a wire and a space, which would count wires that don't fit
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
if {$pitch < 2 * $half_width + $spacing} {
  error [format "grid: TopMetal1 tracks are %.2f um apart, under the layer's %.2f um of width and spacing" \
    [ord::dbu_to_microns $pitch] [ord::dbu_to_microns [expr {2 * $half_width + $spacing}]]]
}

# Count the crossing wires from the outer SRAM's connected signal pins, plus
# the channel's own clock, reset, scan enable and scan chain wires
proc crossing_wires {sram} {
  set count 8
  foreach iterm [$sram getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm getSigType] in {POWER GROUND} || [regexp {^A_(BIST|BM|DLY)} $name] || [$iterm getNet] eq "NULL"} {
      continue
    }
    incr count
  }
  return $count
}

# Leave 15% of the layer for detours and pin access
set usable 0.85
set failed {}
foreach path {left up upleft upright} {
  foreach {inner outer} [list u_rb_$path.u_sram_1.u_macro u_rb_$path.u_sram_2.u_macro \
                              u_tile_$path u_rb_$path.u_sram_0.u_macro] {
    set inst [$block findInst $inner]
    set source [$block findInst $outer]
    if {$inst eq "NULL" || $source eq "NULL"} {
      error "grid: $inner or $outer not found"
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
    set needed [crossing_wires $source]
    set share [expr {100.0 * $needed / $free}]
    puts [format "grid: %4d TopMetal1 wires fit over %-28s %4d cross it (%.0f%%)" $free $inner $needed $share]
    if {$needed > $usable * $free} {
      lappend failed $inner
    }
  }
}
if {[llength $failed] > 0} {
  error "grid: the crossing wires take more than [expr {round(100 * $usable)}]% of TopMetal1 over [join $failed {, }]"
}
