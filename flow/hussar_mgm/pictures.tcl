# Pictures of the hussar_mgm layout

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

proc draw_pictures {stem} {
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  set resolution [expr {$height / 1200.0}]
  if {[info exists ::env(IMAGE_RESOLUTION)]} {
    set resolution $::env(IMAGE_RESOLUTION)
  }

  # Draw macros, cells, pins and the supply grid
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Nets/Signal" visible false

  # Hide the pin markers, which the grid's own pins would stack down the middle
  gui::set_display_controls "Shape Types/Pins" visible false
  save_image -resolution $resolution ${stem}.png
  puts "picture: ${stem}.png"

  # Draw the cells alone, without the grid
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  save_image -resolution $resolution ${stem}_cells.png
  puts "picture: ${stem}_cells.png"

  # Draw the estimated routing congestion once the cells are placed
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![$inst isPlaced]} {
      return
    }
  }
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  gui::set_heatmap RUDY ShowLegend 1
  save_image -resolution $resolution ${stem}_congestion.png
  puts "picture: ${stem}_congestion.png"
}

# Draw in a window of its own, which closes again
gui::show "draw_pictures $::env(IMAGE_STEM)" false
