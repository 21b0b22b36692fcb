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

# Check a given SPEF against the corner and the design
# The hand-off views take sign-off's own SPEF of the corner (VIEW_SPEF), whose
# header scales the nominal capacitance to the corner. Its net names are
# those of the routed database.
set spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : ""}]
if {$spef ne ""} {
    if {!$routed} {
        puts "views: ERROR a SPEF was given for a database that is not routed"
        exit 1
    }
    if {![file readable $spef] || [file size $spef] == 0} {
        puts "views: ERROR missing $spef"
        exit 1
    }
    if {![string match ${corner}_* [file tail $spef]]} {
        puts "views: ERROR $spef is not of the $corner corner"
        exit 1
    }
    set channel [open $spef]
    set header [read $channel 2000]
    close $channel
    if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $header -> design] || $design ne $::env(DESIGN_NAME)} {
        puts "views: ERROR $spef is not of $::env(DESIGN_NAME)"
        exit 1
    }
    regexp -line {^\*C_UNIT\s+(.*)$} $header -> unit
    puts "views: parasitics from $spef, C_UNIT $unit"
}

# Read the wires
# Without a given SPEF the routed wires are extracted with the platform's
# nominal rules. The timer takes extracted wires only from a SPEF, so they
# are written and read back.
if {$spef ne ""} {
    set_propagated_clock [all_clocks]
    read_spef $spef
} elseif {$routed} {
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef [file join $::env(OBJECTS_DIR) views_$corner.spef]
    read_spef [file join $::env(OBJECTS_DIR) views_$corner.spef]
} else {
    estimate_parasitics -placement
}

# Check that the given SPEF annotates every loaded driver
# A spare cell's output is on no net, and a driver whose net has no other
# pin loads nothing, so the SPEF has no net for either.
if {$spef ne ""} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n?(.*)$} \
            $text -> unannotated_count unannotated partial_count partial]} {
        puts "views: ERROR unparsed annotation report"
        puts $text
        exit 1
    }
    set block [ord::get_db_block]
    set unloaded {}
    set bare {}
    foreach name [split [string trim $unannotated] \n] {
        set name [string map {\\ {}} [string trim $name]]
        if {$name eq ""} continue
        set net NULL
        set slash [string last / $name]
        set port [$block findBTerm $name]
        if {$port ne "NULL"} {
            set net [$port getNet]
        } elseif {$slash > 0} {
            set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
            if {$inst ne "NULL"} {
                set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
                if {$iterm ne "NULL"} {
                    set net [$iterm getNet]
                }
            }
        }
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            lappend unloaded $name
        } else {
            lappend bare $name
        }
    }
    puts "views: $unannotated_count drivers unannotated, [llength $unloaded] of them without a load;\
        $partial_count partially annotated"
    if {[llength $unloaded] > 0} {
        puts "views: without a load: [lrange [lsort $unloaded] 0 4][expr {[llength $unloaded] > 5 ? " ..." : ""}]"
    }
    foreach name [lrange $bare 0 9] {
        puts "views: ERROR no parasitics for $name"
    }
    foreach name [lrange [split [string trim $partial] \n] 0 9] {
        puts "views: ERROR partial parasitics for [string trim $name]"
    }
    if {[llength $bare] > 0 || $partial_count > 0} {
        puts "views: ERROR [llength $bare] loaded drivers unannotated and $partial_count partially annotated\
            in $spef"
        exit 1
    }
}

report_worst_slack -max
report_worst_slack -min

# Write the timing view
# The top's tree provides the source latency, so none is put in the model.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner ${stem}_$corner.lib
puts "Timing view: ${stem}_$corner.lib"

# Write the abstract once, with the slow corner
# The abstract does not depend on the wires, so the sessions with a given
# SPEF leave it to the layout's own views.
if {$corner eq "slow" && $spef eq ""} {
    write_abstract_lef -bloat_occupied_layers $stem.lef
    puts "Abstract: $stem.lef"
}
