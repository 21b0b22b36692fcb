# Tile abstract and timing view

set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set stem [file join $views $::env(DESIGN_NAME)]
file mkdir $views

# Load one corner only
# With several corners in one session, every view takes the slow corner's
# clock-to-output, which hides hold misses at the top.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(ODB_FILE)

# Drop the port drivers from the constraints
# write_timing_model counts the clock port's driving cell into every arc, so
# the view is written from a copy of the SDC without set_driving_cell.
set source [open $::env(FLOW_SDC)]
set lines [split [read $source] "\n"]
close $source
set sdc [file join $::env(OBJECTS_DIR) views_$corner.sdc]
set copy [open $sdc w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
close $copy

# Read the constraints
# A routed tile has its tree, so the port budgets count from the mean clock
# arrival. A placed tile gives the early abstract and has ideal clocks.
set routed [design_is_routed]
set ::clock_tree_built $routed
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract the routed wires
# The timer takes extracted wires only from a SPEF, so it is written and
# read back.
if {$routed} {
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef [file join $::env(OBJECTS_DIR) views_$corner.spef]
    read_spef [file join $::env(OBJECTS_DIR) views_$corner.spef]
} else {
    estimate_parasitics -placement
}
report_worst_slack -max
report_worst_slack -min

# Write the timing view
# The top's tree provides the source latency, so none is put in the model.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner ${stem}_$corner.lib
puts "Timing view: ${stem}_$corner.lib"

# Write the abstract once, with the slow corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $stem.lef
    puts "Abstract: $stem.lef"
}
