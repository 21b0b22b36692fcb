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

# Collect the tree nets below one clock net that carry the clock in its own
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
    if {!$inverted && $net ne $root} {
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

proc driver_arrival {net} {
  set pin [driver_pin $net]
  set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  return [get_property [get_pins $name] arrival_max_rise]
}

# Build a branch of buffers from a tree net to one SRAM clock pin, one buffer
# at the net's driver and one every SRAM_CLOCK_SPACING on the way
proc build_branch {net pin name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
  lassign [lrange [[driver_pin $net] getAvgXY] 1 2] x0 y0
  lassign [lrange [$pin getAvgXY] 1 2] x1 y1
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($distance / double([ord::microns_to_dbu $::env(SRAM_CLOCK_SPACING)]))))}]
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
# the branch is buffered all the way. The nearest nets with room under the
# kit's fanout limit of 8 that switch early enough are tried, and the one
# whose branch comes nearest the aim is kept.
set fanout_limit 8
set tries 12
set slew_limit $::env(SRAM_CLOCK_SLEW)
set lead $::env(SRAM_CLOCK_LEAD)
set attached 0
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
  set early {}
  foreach net $nets {
    if {[llength [$net getITerms]] - 1 >= $fanout_limit} {
      continue
    }
    lassign [lrange [[driver_pin $net] getAvgXY] 1 2] x y
    set item [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net]
    lappend near $item
    if {[driver_arrival $net] < $aim} {
      lappend early $item
    }
  }
  if {[llength $early] == 0} {
    set early $near
  }
  if {[llength $early] == 0} {
    error "clock: no net of $net_name has room for $inst_name"
  }

  set best ""
  set name "sram_clock_$attached"
  foreach item [lrange [lsort -real -index 0 $early] 0 [expr {$tries - 1}]] {
    lassign $item distance net
    set branch [build_branch $net $pin $name]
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
      set best [list $net $distance $arrival $slew $sharp]
    }
    remove_branch $branch $pin
  }
  lassign $best net distance arrival slew
  set branch [build_branch $net $pin $name]
  puts [format "clock: %-40s on %-24s %7.1f um away, %d buffers, pin at %.3f ns, slew %.3f ns" \
    $inst_name [$net getName] [ord::dbu_to_microns $distance] [llength [lindex $branch 0]] $arrival $slew]
  incr attached
}
estimate_parasitics -placement
puts "clock: attached $attached SRAM clock pins to the register tree"
