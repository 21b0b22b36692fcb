# Picture of the ECO's cells and nets in the routed top

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

proc draw_eco {stem} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Frame the rewired cells with 15 um around them
  set xs {}
  set ys {}
  foreach name $::env(ECO_PICTURE_CELLS) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "picture: no cell $name"
    }
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set margin [expr {15 * $dbu}]
  set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($dbu)}] \
      [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($dbu)}] \
      [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($dbu)}] \
      [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($dbu)}]]

  # Draw the cells and signal wires, the rewired cells and nets highlighted
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $::env(ECO_PICTURE_CELLS) {
    select -type Inst -name $name -highlight 0
  }
  foreach name $::env(ECO_PICTURE_NETS) {
    select -type Net -name $name -highlight 1
  }
  save_image -area $area -resolution 0.02 ${stem}.png
  puts "picture: ${stem}.png, area $area um"
}

# Draw in a window of its own, which closes again
gui::show "draw_eco $::env(IMAGE_STEM)" false
