# Place each SRAM's capture flops at its data pins
#
# An SRAM's read data arrives 7.3 ns after its clock at the slow corner
# (7.67 ns with the 5% derate), which leaves about half a nanosecond of wire
# at 8.333 ns. The row buffers' lower SRAMs face their pins north, across the
# tile from the registers that feed the tile, and the placer drew their
# capture flops 730 um away, next to the tile's pins. Every flop whose D pin
# an SRAM's read data drives is therefore held in a region beside that SRAM's
# data pins, and the full cycle after it carries the data across. The gates
# that read two or more of an SRAM's capture flops, the first level of the row
# buffer's chunk multiplexer, join them, so that one wire per bit leaves the
# region.
#
# CAPTURE_REGION_DEPTH is the region's depth in um, CAPTURE_REGION_GAP its
# distance from the macro's edge, beyond the macro halo.

set block [ord::get_db_block]
set depth [ord::microns_to_dbu [expr {[info exists ::env(CAPTURE_REGION_DEPTH)] ? $::env(CAPTURE_REGION_DEPTH) : 30.0}]]
set gap [ord::microns_to_dbu [expr {[info exists ::env(CAPTURE_REGION_GAP)] ? $::env(CAPTURE_REGION_GAP) : 6.0}]]
set core [$block getCoreArea]

set regions 0
set members 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match RM_IHPSG13_1P_* [$master getName]]} {
    continue
  }

  # Find the read data pins and the flops they drive
  set flops {}
  set x_min ""
  set x_max ""
  set pin_y {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x_min eq "" || $x < $x_min} { set x_min $x }
    if {$x_max eq "" || $x > $x_max} { set x_max $x }
    lappend pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if {$load_inst eq $inst || [[$load getMTerm] getName] ne "D"} {
        continue
      }
      if {![[$load_inst getMaster] isSequential]} {
        continue
      }
      lappend flops $load_inst
    }
  }
  if {[llength $flops] == 0} {
    error "capture regions: [$inst getName] drives no flop from its read data pins"
  }
  set flops [lsort -unique $flops]

  # Take along each gate that reads two or more of these flops, the first
  # level of the row buffer's chunk multiplexer, so that one wire per bit
  # leaves the region
  set outputs {}
  foreach flop $flops {
    set q [$flop findITerm Q]
    if {$q ne "NULL" && [$q getNet] ne "NULL"} {
      lappend outputs [$q getNet]
    }
  }
  set readers [dict create]
  foreach net $outputs {
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if {![$load isInputSignal] || [[$load_inst getMaster] isSequential] || [[$load_inst getMaster] isBlock]} {
        continue
      }
      dict incr readers [$load_inst getName]
    }
  }
  set gates {}
  dict for {name count} $readers {
    if {$count >= 2} {
      lappend gates [$block findInst $name]
    }
  }

  # Put the region on the side of the macro where its data pins lie
  set macro [$inst getBBox]
  set pins_at [lindex [lsort -integer $pin_y] 0]
  set halo [ord::microns_to_dbu 5.0]
  if {abs($pins_at - [$macro yMax]) < abs($pins_at - [$macro yMin])} {
    set y0 [expr {[$macro yMax] + $halo + $gap}]
    set y1 [expr {$y0 + $depth}]
    set side north
  } else {
    set y1 [expr {[$macro yMin] - $halo - $gap}]
    set y0 [expr {$y1 - $depth}]
    set side south
  }
  set x0 [expr {max([$core xMin], $x_min - $gap)}]
  set x1 [expr {min([$core xMax], $x_max + $gap)}]
  if {$y0 < [$core yMin] || $y1 > [$core yMax]} {
    error "capture regions: the region of [$inst getName] leaves the core"
  }

  set name "capture_[string map {. _ / _} [$inst getName]]"
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach member [concat $flops $gates] {
    $group addInst $member
    incr members
  }
  incr regions
  puts [format "capture regions: %s, %d flops and %d gates, %s of the macro, %.1f to %.1f x %.1f to %.1f um" \
    [$inst getName] [llength $flops] [llength $gates] $side \
    [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $y1]]
}
if {$regions != 14} {
  error "capture regions: found $regions SRAMs, expected 14"
}
puts "capture regions: $members cells in $regions regions"
