# Placed figures of hussar_mgm

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ODB_FILE)] 2_floorplan.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set report [open $::env(REPORT_FILE) w]
proc say {channel text} {
  puts $channel $text
  puts $text
}

# Outline and utilization: cells, SRAMs and tiles over the core
set die [$block getDieArea]
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
say $report [format "die            %.2f x %.2f um" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
say $report [format "core           %.2f x %.2f um (%.3f mm2)" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] [expr {$core_area / 1e6}]]
say $report [format "cells          %d instances, %.0f um2 of standard cells" [llength [$block getInsts]] $cell_area]
say $report [format "macros         %.0f um2" $macro_area]
say $report [format "utilization    %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Macro places
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    say $report [format "macro          %-44s %-3s %9.2f %9.2f" [$inst getName] [$inst getOrient] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  }
}

close $report

# Setup slack, which the slow corner sets
report_worst_slack -max -digits 3 >> $::env(REPORT_FILE)
report_tns -max -digits 3 >> $::env(REPORT_FILE)
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -corner slow -group_path_count 5 -format end >> $::env(REPORT_FILE)
report_checks -path_delay max -corner slow -fields {fanout capacitance slew} >> $::env(REPORT_FILE)
