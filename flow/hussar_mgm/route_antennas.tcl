# Antenna diodes on the routed top, as an ECO
#
# Sourced from route_eco.tcl, after the last repair that changes the nets.
#
# First, the diodes beside the macros are made whole again. The repairs after
# global routing put buffers into some nets that tile_antennas.tcl and
# sram_antennas.tcl had given a diode, so a new buffer input on a tile's
# output, or the segment from a hold buffer to an SRAM input, had none. Each
# tile and SRAM input that no tie cell drives now gets a diode just outside
# its pin edge where its net has none, and each gate on a tile's output gets
# one beside it where its net has none within 20 um of it.
#
# Then the margin. The router counts a gate's metal from the wire rectangles
# over the gate area of the cells' abstracts; the kit's deck measures the
# merged polygons of the GDS over the drawn gates. On the routed top of
# release 1.6 the two agreed (199.90 and 197.95 against 199.9 and 198.0 on
# the two nets nearest the limit), but 146 gate shapes lay between 180 and
# 200 of the limit of 200, so any difference in the wires or in the measure
# could put some of them over. This stage reads the router's ratio of every
# pin on every layer and puts a diode beside each gate whose ratio lies
# within ANTENNA_MARGIN percent of its limit, where the detailed router joins
# it to the gate on the lowest metals.
#
# Both kinds of diode are legalized together and only the nets that they
# touch are routed again. Pins still within the margin then get the router's
# own repair, and any left are listed.

set antenna_margin [expr {[info exists ::env(ANTENNA_MARGIN)] ? $::env(ANTENNA_MARGIN) : 30}]
set antenna_report [file join $::env(REPORTS_DIR) route_antennas.rpt]

# Pins whose ratio on some layer lies above (1 - margin) of its limit
proc antennas_within_margin {report margin} {
  check_antennas -verbose -report_file $report
  set scale [expr {1.0 - $margin / 100.0}]
  set pins [dict create]
  set channel [open $report]
  set net ""
  set pin ""
  set layer ""
  set value ""
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {^Layer:\s+(\S+)} $line -> layer]} {
    } elseif {[regexp {^(?:Partial|Cumulative) (?:side )?area ratio:\s+(\S+)$} $line -> value]} {
    } elseif {[regexp {^Required ratio:\s+(\S+)} $line -> required]} {
      if {$value eq "" || $pin eq ""} {
        close $channel
        error "route antennas: a required ratio without its ratio in $report: $line"
      }
      if {$required > 0 && $value > $scale * $required} {
        set worst [expr {$value / $required}]
        if {![dict exists $pins $pin] || [lindex [dict get $pins $pin] 2] < $worst} {
          dict set pins $pin [list $net $layer $worst]
        }
      }
      set value ""
    }
  }
  close $channel
  return $pins
}

# Hooks are sourced inside a procedure, so what the procedures below share
# is global
set ::route_antenna_block [ord::get_db_block]
set ::route_antenna_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::route_antenna_count 0
set block $::route_antenna_block
set diode_reach [ord::microns_to_dbu 20.0]
set edge_offset [ord::microns_to_dbu 6.0]
set given [dict create]

proc is_diode {iterm} {
  return [expr {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"}]
}

proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

# Whether the net has a diode within reach of the point; a reach below 0
# takes any diode on the net
proc diode_within {net x y reach} {
  foreach iterm [$net getITerms] {
    if {![is_diode $iterm]} continue
    lassign [$iterm getAvgXY] found dx dy
    if {$reach < 0 || abs($dx - $x) + abs($dy - $y) <= $reach} { return 1 }
  }
  return 0
}

proc add_diode {net x y why} {
  set diode [odb::dbInst_create $::route_antenna_block $::route_antenna_master \
    "route_antenna_$::route_antenna_count"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  puts "route antennas: diode beside $why"
  incr ::route_antenna_count
}

global_route -start_incremental

# The macros' inputs, and the gates on the tiles' outputs
set macro_diodes 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isInputSignal]} {
      if {[tie_driven $net] || [diode_within $net 0 0 -1]} continue
      lassign [$iterm getAvgXY] found x y
      set distances [list \
        [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
        [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
      switch [lindex [lsort -integer -stride 2 -index 0 $distances] 1] {
        west  { set x [expr {[$box xMin] - $edge_offset}] }
        east  { set x [expr {[$box xMax] + $edge_offset}] }
        south { set y [expr {[$box yMin] - $edge_offset}] }
        north { set y [expr {[$box yMax] + $edge_offset}] }
      }
      add_diode $net $x $y "$pin, a macro input without one"
      dict set given [$iterm getId] 1
      incr macro_diodes
    } elseif {[$iterm isOutputSignal] && [$master getName] eq "mgm_tile"} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [is_diode $load] || [[[$load getInst] getMaster] isBlock]} continue
        lassign [$load getAvgXY] found x y
        if {[diode_within $net $x $y $diode_reach]} continue
        set load_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
        add_diode $net $x $y "$load_pin, on $pin without one"
        dict set given [$load getId] 1
        incr macro_diodes
      }
    }
  }
}
puts "route antennas: $macro_diodes diodes beside macro inputs and tile-driven gates that had none"

# The gates within the margin
set pins [antennas_within_margin $antenna_report $antenna_margin]
puts "route antennas: [dict size $pins] pins within $antenna_margin% of an antenna limit"
set margin_diodes 0
dict for {pin entry} $pins {
  lassign $entry net_name layer worst
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {\\ {}} $pin]]
  }
  if {$iterm eq "NULL"} {
    error "route antennas: no pin $pin in the design"
  }
  if {[dict exists $given [$iterm getId]]} continue
  lassign [$iterm getAvgXY] found x y
  add_diode [$iterm getNet] $x $y [format "%s on %s, %.2f of the limit on %s" $pin $net_name $worst $layer]
  incr margin_diodes
}
puts "route antennas: $margin_diodes diodes beside gates within the margin"

set diodes $::route_antenna_count
if {$diodes > 0} {
  global_connect
  detailed_placement
  check_placement -verbose
}
global_route -end_incremental
if {$diodes > 0} {
  detailed_route -droute_end_iter 64 -verbose 1
}
# Where a diode could only be placed too far off to join the gate low, the
# router's own repair bridges the wire with the same margin
set left [antennas_within_margin $antenna_report $antenna_margin]
if {[dict size $left] > 0} {
  puts "route antennas: [dict size $left] pins still within the margin, repaired by the router"
  repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
  detailed_route -droute_end_iter 64 -verbose 1
}

# Report what is left within the margin; the layout's antenna deck judges it
set left [antennas_within_margin $antenna_report $antenna_margin]
dict for {pin entry} $left {
  lassign $entry net_name layer worst
  puts [format "route antennas: still within the margin: %s on %s, %.2f of the limit on %s" $pin $net_name $worst $layer]
}
puts "route antennas: $diodes diodes added, [dict size $left] pins left within $antenna_margin% of a limit ($antenna_report)"
