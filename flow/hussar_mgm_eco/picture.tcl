# Picture of the ECO's cells in the routed top

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

proc draw_eco {stem} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Frame the new cells with 20 um around them
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[regexp {^eco_|next_column} [$inst getName]]} {
      set box [$inst getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  set margin [expr {20 * $dbu}]
  set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($dbu)}] \
      [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($dbu)}] \
      [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($dbu)}] \
      [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($dbu)}]]

  # Draw the cells and signal wires, the new cells highlighted
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Inst -name "eco_*" -highlight 0
  select -type Inst -name "*next_column*" -highlight 0
  save_image -area $area -resolution 0.05 ${stem}.png
  puts "picture: ${stem}.png, area $area um"
}

# Draw in a window of its own, which closes again
gui::show "draw_eco $::env(IMAGE_STEM)" false
