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

# Collect the leaf nets of the tree below one clock net that carry the clock
# in its own sense, through buffers and inverters only, so that no SRAM lands
# behind a clock gate
proc leaf_nets {root} {
  set leaves {}
  set pending [list [list $root 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    set drives_sinks 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set inverts [tree_cell_inverts $inst]
      if {$inverts < 0} {
        set drives_sinks 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$inverted ^ $inverts}]]
        }
      }
    }
    if {$drives_sinks && !$inverted} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [lrange [$pin getAvgXY] 1 2]
    }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# Hang each SRAM on the nearest leaf with room under the kit's fanout limit of 8
set fanout_limit 8
set attached 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm A_CLK]
  lassign [lrange [$pin getAvgXY] 1 2] pin_x pin_y
  set best NULL
  set best_distance 1e18
  foreach leaf [leaf_nets [$block findNet $net_name]] {
    set loads [expr {[llength [$leaf getITerms]] - 1}]
    if {$loads >= $fanout_limit} {
      continue
    }
    lassign [driver_location $leaf] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    set best [$block findNet $net_name]
    puts "clock: no leaf of $net_name has room, [$inst getName] stays on the root"
  }
  $pin connect $best
  incr attached
}
puts "clock: attached $attached SRAM clock pins to the register tree"
