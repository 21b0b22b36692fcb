# Macro placement of hussar_mgm

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# Find the macros by master and hierarchy
set tiles [dict create]
set row_srams [dict create]
set line_srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "mgm_tile"} {
    dict set tiles $name $inst
  } elseif {[string match RM_IHPSG13_1P_1024x64_* $master]} {
    if {![regexp {(?:^|[./])u_rb_(left|up|upleft|upright)[./]} $name -> path]} {
      error "SRAM $name lies in no row buffer"
    }
    dict lappend row_srams $path $inst
  } elseif {[string match RM_IHPSG13_1P_1024x32_* $master]} {
    lappend line_srams $inst
  }
}

set paths {left up upleft upright}
foreach path $paths {
  if {![dict exists $tiles u_tile_$path]} {
    error "tile u_tile_$path not found"
  }
  if {![dict exists $row_srams $path] || [llength [dict get $row_srams $path]] != 3} {
    error "row buffer u_rb_$path needs three 1024x64 SRAMs"
  }
}
if {[llength $line_srams] != 2} {
  error "the census feeder needs two 1024x32 SRAMs, found [llength $line_srams]"
}

proc size_of {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc sort_by_name {insts} {
  set pairs {}
  foreach inst $insts {
    lappend pairs [list [$inst getName] $inst]
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $pairs] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

# Snap x to the site grid and y to the row grid of the core
set site_width 0.48
set row_height 3.78

proc snap {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macro %-44s %-6s at %9.2f %9.2f" [$inst getName] $orientation $x $y]
}

lassign [size_of [dict get $tiles u_tile_left]] tile_width tile_height
lassign [size_of [lindex [dict get $row_srams left] 0]] sram_width sram_height
lassign [size_of [lindex $line_srams 0]] line_width line_height

# Keep neighbouring tiles at most 30 um apart, and SRAM columns at least 5 um apart
set tile_gap_max 30.0
set sram_gap_min 5.0
set tile_pitch [expr {floor(($tile_width + $tile_gap_max) / $site_width) * $site_width}]
set sram_pitch [expr {max($tile_pitch, ceil(($sram_width + $sram_gap_min) / $site_width) * $site_width)}]
set sram_band [expr {3 * $sram_pitch + $sram_width}]
set tile_band [expr {3 * $tile_pitch + $tile_width}]

# Give the east band its set width and the channel east of the line buffers the rest
set east_band $::env(FLOOR_EAST_BAND)
set free_width [expr {$core_x1 - $core_x0 - $line_width - $sram_band}]
set feeder_width [expr {$free_width - $east_band}]
if {$feeder_width < 100.0} {
  error [format "core leaves %.1f um for the census feeder's channel, under 100 um" $feeder_width]
}
set band_x0 [snap [expr {$core_x0 + $line_width + $feeder_width}] $core_x0 $site_width]
set tile_x0 [snap [expr {$band_x0 + 0.5 * ($sram_band - $tile_band)}] $core_x0 $site_width]

# Stack each column from the south: SRAM .0, south channel, tile, spine, SRAM .1, strip, SRAM .2
set south_channel $::env(FLOOR_SOUTH_CHANNEL)
set strip_channel $::env(FLOOR_STRIP_CHANNEL)
set sram0_y [snap $core_y0 $core_y0 $row_height]
set tile_y [snap [expr {$sram0_y + $sram_height + $south_channel + $row_height - 1e-3}] $core_y0 $row_height]
set sram2_y [snap [expr {$core_y1 - $sram_height}] $core_y0 $row_height]
set sram1_y [snap [expr {$sram2_y - $strip_channel - $sram_height}] $core_y0 $row_height]
set spine [expr {$sram1_y - $tile_y - $tile_height}]
if {$spine < $::env(FLOOR_MIN_SPINE)} {
  error [format "spine channel of %.1f um is under %s um: the core is too low" $spine $::env(FLOOR_MIN_SPINE)]
}

# Place the line buffers at the west edge, pins facing the census logic
set line_srams [sort_by_name $line_srams]
foreach inst $line_srams {
  if {[regexp -nocase {right} [$inst getName]]} {
    set line_right $inst
  } else {
    set line_left $inst
  }
}
if {![info exists line_left] || ![info exists line_right]} {
  lassign $line_srams line_left line_right
}
place $line_left $core_x0 [snap [expr {$core_y1 - $line_height}] $core_y0 $row_height] R0
place $line_right $core_x0 $sram0_y MX

# Place each column's tile and SRAMs, west to east
set column 0
foreach path $paths {
  set sram_x [expr {$band_x0 + $column * $sram_pitch}]
  set tile_x [expr {$tile_x0 + $column * $tile_pitch}]
  set srams [sort_by_name [dict get $row_srams $path]]
  place [lindex $srams 0] $sram_x $sram0_y MX
  place [dict get $tiles u_tile_$path] $tile_x $tile_y R0
  place [lindex $srams 1] $sram_x $sram1_y R0
  place [lindex $srams 2] $sram_x $sram2_y R0
  incr column
}

# Report the plan
puts [format "floorplan: core %.2f x %.2f um, south channel %.1f um, spine %.1f um, strip %.1f um" \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] \
  [expr {$tile_y - $sram0_y - $sram_height}] $spine [expr {$sram2_y - $sram1_y - $sram_height}]]
puts [format "floorplan: tile gap %.2f um, SRAM column gap %.2f um, feeder channel %.1f um, selector %.1f um" \
  [expr {$tile_pitch - $tile_width}] [expr {$sram_pitch - $sram_width}] \
  [expr {$band_x0 - $core_x0 - $line_width}] [expr {$core_x1 - $band_x0 - $sram_band}]]
