# Attach the SRAM clock pins to the register tree

set block [ord::get_db_block]

# Tell a tree cell from a sink: buffers keep the clock's sense, inverters flip it
proc tree_cell_inverts {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  if {$cell eq ""} {
    return -1
  }
  if {[get_property $cell is_buffer]} {
    return 0
  }
  if {[get_property $cell is_inverter]} {
    return 1
  }
  return -1
}

# Collect one clock net and the tree nets below it that carry the clock in its own
# sense, through buffers and inverters only, so that no SRAM lands behind a
# clock gate. Each comes as {net leaf}, leaf being 1 where it drives registers.
# A tile's clock pin hangs early by its own insertion delay, and a clock gate
# a stage early, so neither makes a leaf.
proc tree_nets {root} {
  set found {}
  set pending [list [list $root 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    set leaf 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set inverts [tree_cell_inverts $inst]
      if {$inverts < 0} {
        set master [$inst getMaster]
        if {![$master isBlock] && ![string match *lgcp* [$master getName]]} {
          set leaf 1
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$inverted ^ $inverts}]]
        }
      }
    }
    if {!$inverted} {
      lappend found [list $net $leaf]
    }
  }
  return $found
}

proc driver_pin {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

# Take the clock port's own net by its port and its first load
proc driver_point {net} {
  set pin [driver_pin $net]
  if {$pin ne ""} {
    return [lrange [$pin getAvgXY] 1 2]
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_arrival {net} {
  set pin [driver_pin $net]
  if {$pin eq ""} {
    set pin [lindex [$net getITerms] 0]
  }
  set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  return [get_property [get_pins $name] arrival_max_rise]
}

# Build a branch of count buffers from a tree net to one SRAM clock pin, one
# at the net's driver and the rest spread evenly on the way
proc build_branch {net pin name count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
  lassign [driver_point $net] x0 y0
  lassign [lrange [$pin getAvgXY] 1 2] x1 y1
  set insts {}
  set nets {}
  set previous $net
  for {set step 0} {$step < $count} {incr step} {
    set inst [odb::dbInst_create $block $master "${name}_$step"]
    $inst setLocation [expr {round($x0 + ($x1 - $x0) * $step / double($count))}] \
      [expr {round($y0 + ($y1 - $y0) * $step / double($count))}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $previous
    set previous [odb::dbNet_create $block "${name}_net_$step"]
    $previous setSigType CLOCK
    [$inst findITerm X] connect $previous
    lappend insts $inst
    lappend nets $previous
  }
  $pin connect $previous
  return [list $insts $nets]
}

proc remove_branch {branch pin} {
  lassign $branch insts nets
  $pin disconnect
  foreach inst $insts {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}

# Hang each SRAM on the tree through a branch of its own, so that its clock
# pin switches SRAM_CLOCK_LEAD before the mean of the drivers of the register
# leaves
# The early clock gives the SRAM's read path and the hold of its inputs the
# time that its slow read (7.3 ns) and its long hold take, and its inputs'
# setup has several ns to spare. No leaf outside the clock gates lies near the
# SRAMs, and a long bare wire would blunt the edges of a leaf's registers, so
# the branch is buffered all the way. Every tree net with room under the
# kit's fanout limit of 8, the clock port's own net included, is a candidate.
# Each is given the buffers that its distance needs, or more where it switches
# early, so that the branch itself delays the clock to the aim, and the
# candidates are ranked by the arrival that a delay per buffer predicts. The
# best few are built and timed, and the best count of buffers for the winner
# is found from its own delay per buffer.
# Ranking by distance among the nets that switch before the aim left the
# census feeder's far SRAM 0.24 ns of its 0.8 ns lead in release 1.4: every
# early net with room lay far off, and its branch added more than it had to
# spare.
set fanout_limit 8
set tries 12
set max_buffers 12
set slew_limit $::env(SRAM_CLOCK_SLEW)
set lead $::env(SRAM_CLOCK_LEAD)
set attached 0
set stage_delays {}
set trees [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name net_name
  if {![dict exists $trees $net_name]} {
    set nets [tree_nets [$block findNet $net_name]]
    set sum 0.0
    set leaves 0
    foreach item $nets {
      lassign $item net leaf
      if {$leaf} {
        set sum [expr {$sum + [driver_arrival $net]}]
        incr leaves
      }
    }
    if {$leaves == 0} {
      error "clock: $net_name has no register leaves"
    }
    set aim [expr {$sum / $leaves - $lead}]
    dict set trees $net_name [list $aim [lmap item $nets {lindex $item 0}]]
    puts [format "clock: %d nets of %s, register leaves switch at %.3f ns on average, SRAMs aimed at %.3f ns" \
      [llength $nets] $net_name [expr {$sum / $leaves}] $aim]
  }
  lassign [dict get $trees $net_name] aim nets

  set inst [$block findInst $inst_name]
  set pin [$inst findITerm A_CLK]
  set pin_name "$inst_name/A_CLK"
  lassign [lrange [$pin getAvgXY] 1 2] pin_x pin_y
  set near {}
  foreach net $nets {
    if {[llength [$net getITerms]] - 1 >= $fanout_limit} {
      continue
    }
    lassign [driver_point $net] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set buffers [expr {max(1, int(ceil($distance / double([ord::microns_to_dbu $::env(SRAM_CLOCK_SPACING)]))))}]
    lappend near [list $distance $net [driver_arrival $net] $buffers]
  }
  if {[llength $near] == 0} {
    error "clock: no net of $net_name has room for $inst_name"
  }

  # Measure the delay per branch buffer once, on the nearest net
  if {$stage_delays eq ""} {
    lassign [lindex [lsort -real -index 0 $near] 0] distance net net_arrival buffers
    set branch [build_branch $net $pin "sram_clock_probe" $buffers]
    estimate_parasitics -placement
    lappend stage_delays [expr {([get_property [get_pins $pin_name] arrival_max_rise] - $net_arrival) / $buffers}]
    remove_branch $branch $pin
  }
  set stage_delay [expr {[tcl::mathop::+ {*}$stage_delays] / [llength $stage_delays]}]

  # Give a net that switches early more buffers than its distance needs, up to
  # the aim, so that the branch delays the clock instead of a far net
  set padded {}
  foreach item $near {
    lassign $item distance net net_arrival buffers
    set buffers [expr {max($buffers, min($max_buffers, round(($aim - $net_arrival) / $stage_delay)))}]
    lappend padded [list $distance $net $net_arrival $buffers]
  }
  set ranked [lsort -real -index 0 [lmap item $padded {
    lassign $item distance net net_arrival buffers
    list [expr {abs($net_arrival + $buffers * $stage_delay - $aim)}] $distance $net $net_arrival $buffers
  }]]
  set candidates [lmap item [lrange $ranked 0 [expr {$tries - 1}]] {concat [lrange $item 1 2] [lindex $item 4]}]

  set best ""
  set name "sram_clock_$attached"
  foreach item $candidates {
    lassign $item distance net buffers
    set branch [build_branch $net $pin $name $buffers]
    estimate_parasitics -placement
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    set slew [get_property [get_pins $pin_name] slew_max_rise]
    set sharp [expr {$slew <= $slew_limit}]
    if {$best eq ""} {
      set better 1
    } else {
      lassign $best - - best_arrival best_slew best_sharp
      if {$sharp != $best_sharp} {
        set better $sharp
      } elseif {$sharp} {
        set better [expr {abs($arrival - $aim) < abs($best_arrival - $aim)}]
      } else {
        set better [expr {$slew < $best_slew}]
      }
    }
    if {$better} {
      set best [list $net $distance $arrival $slew $sharp $buffers]
    }
    remove_branch $branch $pin
  }
  lassign $best net distance arrival slew sharp buffers

  # Correct the best branch's buffer count by its own delay per buffer
  set minimum [expr {max(1, int(ceil($distance / double([ord::microns_to_dbu $::env(SRAM_CLOCK_SPACING)]))))}]
  for {set round 0} {$round < 3} {incr round} {
    set net_arrival [driver_arrival $net]
    set step [expr {($arrival - $net_arrival) / $buffers}]
    set count [expr {max($minimum, min($max_buffers, round(($aim - $net_arrival) / $step)))}]
    if {$count == $buffers} {
      break
    }
    set branch [build_branch $net $pin $name $count]
    estimate_parasitics -placement
    set trial_arrival [get_property [get_pins $pin_name] arrival_max_rise]
    set trial_slew [get_property [get_pins $pin_name] slew_max_rise]
    remove_branch $branch $pin
    if {$trial_slew > $slew_limit || abs($trial_arrival - $aim) >= abs($arrival - $aim)} {
      break
    }
    set arrival $trial_arrival
    set slew $trial_slew
    set buffers $count
  }
  set branch [build_branch $net $pin $name $buffers]
  set buffers [llength [lindex $branch 0]]
  lappend stage_delays [expr {($arrival - [driver_arrival $net]) / $buffers}]
  puts [format "clock: %-40s on %-24s %7.1f um away, %d buffers, pin at %.3f ns, slew %.3f ns, best guess %.3f ns at %.3f ns a buffer" \
    $inst_name [$net getName] [ord::dbu_to_microns $distance] [llength [lindex $branch 0]] $arrival $slew \
    [expr {[lindex $ranked 0 3] + [lindex $ranked 0 4] * $stage_delay}] $stage_delay]
  incr attached
}
estimate_parasitics -placement
puts "clock: attached $attached SRAM clock pins to the register tree"
