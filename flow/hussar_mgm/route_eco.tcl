# Repair of slew and capacitance on the routed top, as an ECO
#
# The hook after detailed routing (POST_DETAIL_ROUTE_TCL). The global router's
# estimate misses where the detailed router takes a wire round a tile: at
# 8.333 ns two to four drivers of nets that cross a tile came out with wires
# four to five times their bounding box and up to 7% over their slew or
# capacitance limit at sign-off's extraction, whose maximum corner takes the
# rules' capacitance times 1.12. Repairs before routing can keep no margin
# for that. This stage extracts the routed wires, repairs slew and
# capacitance on them with ROUTE_ECO_MARGIN percent in hand, legalizes the
# new and resized cells and routes only the nets that they touched. Nothing
# is changed where no limit is broken.

set margin [expr {[info exists ::env(ROUTE_ECO_MARGIN)] ? $::env(ROUTE_ECO_MARGIN) : 20}]
set spef [file join $::env(RESULTS_DIR) 5_2_route_eco.spef]

# Extract the routed wires; the timer takes them from a SPEF read back
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_design -cap_margin $margin -slew_margin $margin

# Count what the repair changed
set added [expr {[llength [$block getInsts]] - $cells_before}]
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "route eco: repair_design with $margin% in hand added $added and resized $resized cells"

detailed_placement
global_route -end_incremental
if {$added > 0 || $resized > 0} {
  detailed_route -droute_end_iter 64 -verbose 1
}

# Diodes where a gate's antenna ratio comes near its limit (route_antennas.tcl)
source [file join [file dirname [file normalize [info script]]] route_antennas.tcl]

# Check the limits again on the new wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
set report [file join $::env(REPORTS_DIR) route_eco_limits.rpt]
report_check_types -max_capacitance -max_slew -violators > $report
set channel [open $report]
set violators [regexp -all {VIOLATED} [read $channel]]
close $channel
puts "route eco: $violators pins over their slew or capacitance limit after the ECO ($report)"
