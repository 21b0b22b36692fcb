# Placeholder views of mgm_tile

# Read the output folder and the outline, 760 x 660 um unless given
set output_dir [lindex $argv 0]
set width [expr {[llength $argv] > 1 ? [lindex $argv 1] : 760.0}]
set height [expr {[llength $argv] > 2 ? [lindex $argv 2] : 660.0}]
file mkdir $output_dir

# Tile ports as {name direction bits}
set ports {
  {clk input 1} {rst_n input 1} {path_kind input 1}
  {cost_data input 80} {cost_valid input 1} {ctl_chunk input 2}
  {ctl_first_col input 1} {ctl_last_col input 1} {ctl_first_row input 1}
  {cfg_p1 input 6} {cfg_p2 input 6}
  {rb_data input 96} {rb_valid input 1}
  {agg_data output 96} {agg_valid output 1}
  {scan_en input 1} {scan_in input 2} {scan_out output 2}
}

# Give each tile port the tile's own share of the period (8.333 ns less the
# 6.0 ns outside and 0.3 ns of uncertainty), so that the top sees its real
# budget.
set inside_ns 2.0

proc bit_names {name bits} {
  if {$bits == 1} {
    return [list $name]
  }
  set names {}
  for {set bit 0} {$bit < $bits} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Order pins west to east: lanes 0 to 7, the control pins, lanes 8 to 15
set lane_pins {}
for {set lane 0} {$lane < 16} {incr lane} {
  set group {}
  for {set bit 0} {$bit < 5} {incr bit} {
    lappend group "cost_data\[[expr {5 * $lane + $bit}]\]"
  }
  foreach bus {rb_data agg_data} {
    for {set bit 0} {$bit < 6} {incr bit} {
      lappend group "$bus\[[expr {6 * $lane + $bit}]\]"
    }
  }
  lappend lane_pins $group
}
set control_pins {}
foreach port $ports {
  lassign $port name direction bits
  if {$name ni {cost_data rb_data agg_data}} {
    lappend control_pins {*}[bit_names $name $bits]
  }
}
set pin_order [concat {*}[lrange $lane_pins 0 7] $control_pins {*}[lrange $lane_pins 8 15]]

# Put pins on Metal4 tracks along the north edge
set pitch 0.48
set spacing [expr {floor(($width - 40.0) / [llength $pin_order] / $pitch) * $pitch}]
set first_x [expr {round(($width - $spacing * ([llength $pin_order] - 1)) / 2.0 / $pitch) * $pitch}]

set direction_of [dict create]
foreach port $ports {
  lassign $port name direction bits
  foreach bit_name [bit_names $name $bits] {
    dict set direction_of $bit_name $direction
  }
}

# Write the LEF
set lef [open [file join $output_dir mgm_tile.lef] w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO mgm_tile\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN mgm_tile 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;\n  SYMMETRY X Y ;" $width $height]
set x $first_x
foreach pin $pin_order {
  set direction [string toupper [dict get $direction_of $pin]]
  set use [expr {$pin eq "clk" ? "CLOCK" : "SIGNAL"}]
  puts $lef "  PIN $pin\n    DIRECTION $direction ;\n    USE $use ;"
  puts $lef "    PORT\n      LAYER Metal4 ;"
  puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" [expr {$x - 0.1}] [expr {$height - 0.6}] [expr {$x + 0.1}] $height]
  puts $lef "    END\n  END $pin"
  set x [expr {$x + $spacing}]
}

# Bring the supplies out as Metal5 straps, a VSS and VDD pair every 75.6 um
foreach {net use offset} {VSS GROUND 18.9 VDD POWER 23.7} {
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;"
  puts $lef "    PORT"
  for {set y $offset} {$y < $height - 2.0} {set y [expr {$y + 75.6}]} {
    puts $lef "      LAYER Metal5 ;"
    puts $lef [format "        RECT 2.000 %.3f %.3f %.3f ;" [expr {$y - 1.2}] [expr {$width - 2.0}] [expr {$y + 1.2}]]
  }
  puts $lef "    END\n  END $net"
}
puts $lef "  OBS"
foreach layer {Metal1 Metal2 Metal3 Metal4} {
  puts $lef [format "    LAYER %s ;\n      RECT 0 0 %.3f %.3f ;" $layer $width [expr {$height - 0.8}]]
}
puts $lef [format "    LAYER Metal5 ;\n      RECT 0 0 %.3f %.3f ;" $width $height]
puts $lef "  END\nEND mgm_tile\n\nEND LIBRARY"
close $lef

# Write the Liberty views, alike at every corner
foreach corner {slow fast typ} {
  set lib [open [file join $output_dir mgm_tile_$corner.lib] w]
  puts $lib "library (mgm_tile_$corner) \{"
  foreach line {
    {delay_model : table_lookup ;}
    {time_unit : "1ns" ;}
    {voltage_unit : "1V" ;}
    {current_unit : "1mA" ;}
    {pulling_resistance_unit : "1kohm" ;}
    {capacitive_load_unit (1, pf) ;}
    {leakage_power_unit : "1nW" ;}
    {nom_process : 1.0 ;}
    {nom_voltage : 1.08 ;}
    {nom_temperature : 125.0 ;}
    {default_max_transition : 1.0 ;}
    {input_threshold_pct_rise : 50 ;}
    {input_threshold_pct_fall : 50 ;}
    {output_threshold_pct_rise : 50 ;}
    {output_threshold_pct_fall : 50 ;}
    {slew_lower_threshold_pct_rise : 20 ;}
    {slew_lower_threshold_pct_fall : 20 ;}
    {slew_upper_threshold_pct_rise : 80 ;}
    {slew_upper_threshold_pct_fall : 80 ;}
  } {
    puts $lib "  $line"
  }
  foreach port $ports {
    lassign $port name direction bits
    if {$bits > 1} {
      puts $lib "  type (${name}_type) \{"
      puts $lib "    base_type : array ;\n    data_type : bit ;\n    bit_width : $bits ;"
      puts $lib "    bit_from : [expr {$bits - 1}] ;\n    bit_to : 0 ;\n    downto : true ;\n  \}"
    }
  }
  puts $lib "  cell (mgm_tile) \{"
  puts $lib "    area : [format %.1f [expr {$width * $height}]] ;\n    interface_timing : true ;"
  foreach port $ports {
    lassign $port name direction bits
    if {$bits > 1} {
      puts $lib "    bus ($name) \{\n      bus_type : ${name}_type ;"
    } else {
      puts $lib "    pin ($name) \{"
    }
    puts $lib "      direction : $direction ;"
    if {$name eq "clk"} {
      puts $lib "      clock : true ;\n      capacitance : 0.010 ;\n    \}"
      continue
    }
    if {$direction eq "input"} {
      puts $lib "      capacitance : 0.005 ;"
      if {$name ne "rst_n"} {
        foreach {kind value} [list setup_rising $inside_ns hold_rising 0.0] {
          puts $lib "      timing () \{\n        related_pin : \"clk\" ;\n        timing_type : $kind ;"
          puts $lib "        rise_constraint (scalar) \{ values (\"$value\") ; \}"
          puts $lib "        fall_constraint (scalar) \{ values (\"$value\") ; \}\n      \}"
        }
      }
    } else {
      puts $lib "      max_capacitance : 0.2 ;"
      puts $lib "      timing () \{\n        related_pin : \"clk\" ;\n        timing_type : rising_edge ;"
      puts $lib "        cell_rise (scalar) \{ values (\"$inside_ns\") ; \}"
      puts $lib "        cell_fall (scalar) \{ values (\"$inside_ns\") ; \}"
      puts $lib "        rise_transition (scalar) \{ values (\"0.2\") ; \}"
      puts $lib "        fall_transition (scalar) \{ values (\"0.2\") ; \}\n      \}"
    }
    puts $lib "    \}"
  }
  puts $lib "  \}\n\}"
  close $lib
}

puts "tile placeholder: [llength $pin_order] pins, $width x $height um, in $output_dir"
