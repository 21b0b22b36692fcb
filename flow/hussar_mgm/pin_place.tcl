# Pin placement of hussar_mgm

set block [ord::get_db_block]
set die_x1 [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_y1 [ord::dbu_to_microns [[$block getDieArea] yMax]]

proc bits {name count} {
  set names {}
  for {set bit 0} {$bit < $count} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Place a row of pins centred at one point of an edge, west to east or south to north
proc place_row {pins edge center pitch layer} {
  set die [[ord::get_db_block] getDieArea]
  set start [expr {$center - 0.5 * $pitch * ([llength $pins] - 1)}]
  set start [expr {round($start / $pitch) * $pitch}]
  foreach pin $pins {
    switch $edge {
      west  { set location [list 0 $start] }
      east  { set location [list [ord::dbu_to_microns [$die xMax]] $start] }
      north { set location [list $start [ord::dbu_to_microns [$die yMax]]] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    set start [expr {$start + $pitch}]
  }
  puts [format "pins: %3d on the %s edge around %.1f um, %s" [llength $pins] $edge $center $layer]
}

proc macro_span {pattern} {
  set x0 1e12
  set x1 -1e12
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] || [string match $pattern [[$inst getMaster] getName]]} {
      set x0 [expr {min($x0, [ord::dbu_to_microns [[$inst getBBox] xMin]])}]
      set x1 [expr {max($x1, [ord::dbu_to_microns [[$inst getBBox] xMax]])}]
    }
  }
  if {$x0 > $x1} {
    error "no macro matches $pattern"
  }
  return [list $x0 $x1]
}

# Stream pins at the middle of the west and east edges
set west_pins [concat [bits in_tdata 16] in_tvalid in_tuser in_tlast in_phase in_tready]
place_row $west_pins west [expr {0.5 * $die_y1}] 4.2 Metal3
set east_pins [concat [bits out_tdata 16] out_tvalid out_tuser out_tlast]
place_row $east_pins east [expr {0.5 * $die_y1}] 4.2 Metal3

# Clock, reset and test pins that reach the whole block at the middle of the north edge
place_row {scan_mode rst_n clk scan_en} north [expr {0.5 * $die_x1}] 9.6 Metal4

# Ring and top-level scan chains above the channel east of the line buffers
lassign [macro_span RM_IHPSG13_1P_1024x32_*] line_x0 line_x1
lassign [macro_span RM_IHPSG13_1P_1024x64_*] column_x0 column_x1
set ring_pins {ring_clk ring_rst_n ring_in ring_shift ring_update ring_out}
foreach chain {8 9 10 11 12 13} {
  lappend ring_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_row $ring_pins north [expr {0.5 * ($line_x1 + $column_x0)}] 4.8 Metal4

# Each tile's scan chains above its own column
set chain 0
foreach path {left up upleft upright} {
  lassign [macro_span u_tile_$path] tile_x0 tile_x1
  set tile_pins {}
  foreach offset {0 1} {
    lappend tile_pins "scan_in\[[expr {$chain + $offset}]\]" "scan_out\[[expr {$chain + $offset}]\]"
  }
  place_row $tile_pins north [expr {0.5 * ($tile_x0 + $tile_x1)}] 4.8 Metal4
  incr chain 2
}

# Check that no port was left out
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    error "port [$bterm getName] has no place in the pin plan"
  }
}
