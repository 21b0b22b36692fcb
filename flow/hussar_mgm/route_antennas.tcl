# Antenna margin on the routed top, as an ECO
#
# Sourced from route_eco.tcl, after the last change to the wires. The router
# counts a gate's metal from the wire rectangles over the gate area of the
# cells' abstracts; the kit's deck measures the merged polygons of the GDS
# over the drawn gates. On the routed top of release 1.6 the two agreed
# (199.90 and 197.95 against 199.9 and 198.0 on the two nets nearest the
# limit), but 146 gate shapes lay between 180 and 200 of the limit of 200, so
# any difference in the wires or in the measure could put some of them over.
# This stage reads the router's ratio of every pin on every layer and puts a
# diode beside each gate whose ratio lies within ANTENNA_MARGIN percent of its
# limit. The diode goes beside the pin, so the detailed router joins it to the
# gate on the lowest metals, where it protects every layer above. The new
# cells are legalized and only the nets that they touch are routed again.
# Pins that are still within the margin then get the router's own repair.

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

set pins [antennas_within_margin $antenna_report $antenna_margin]
puts "route antennas: [dict size $pins] pins within $antenna_margin% of an antenna limit"

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
global_route -start_incremental
dict for {pin entry} $pins {
  lassign $entry net_name layer worst
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {\\ {}} $pin]]
  }
  if {$iterm eq "NULL"} {
    error "route antennas: no pin $pin in the design"
  }
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set diode [odb::dbInst_create $block $diode_master "route_antenna_$diodes"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  puts [format "route antennas: diode beside %s on %s, %.2f of the limit on %s" $pin $net_name $worst $layer]
  incr diodes
}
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
