# Register file read report

# Load the slow corner
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Tell a routed tile from a placed one
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# Read the constraints, with the clock tree once the tile is routed
set ::clock_tree_built $routed
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Apply 5% on-chip variation, as sign-off does
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Extract a routed tile, estimate a placed one
if {$routed} {
    set spef [file join [file dirname $::env(ODB_FILE)] regfile_report.spef]
    define_process_corner -ext_model_index 0 slow
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# Find the storage registers
# Tie cells of the flops' reset pins carry the flops' names, so only
# sequential cells count.
set storage {}
foreach cell [get_cells -quiet $::env(REGFILE_CELLS)] {
    if {[[[$block findInst [get_full_name $cell]] getMaster] isSequential]} {
        lappend storage $cell
    }
}
if {[llength $storage] == 0} {
    puts "Register file: no register matches $::env(REGFILE_CELLS)"
    exit 1
}

# Time the read paths
set paths [find_timing_paths -from $storage -path_delay max -sort_by_slack \
    -group_path_count 200 -endpoint_path_count 1]
if {[llength $paths] == 0} {
    puts "Register file: no timed path starts at the [llength $storage] storage registers"
    exit 1
}
set worst [lindex $paths 0]

# Measure every net on those paths
# A routed net counts by its wire, a placed one by its pins' bounding box.
# The first point of a path is the launching clock pin, whose net is left out.
set longest ""
set longest_length -1.0
foreach path_end $paths {
    foreach point [lrange [get_property $path_end points] 1 end] {
        set pin [get_property $point pin]
        foreach net [get_nets -quiet -of_objects $pin] {
            set db_net [$block findNet [get_full_name $net]]
            if {$db_net eq "NULL"} continue
            set wire [$db_net getWire]
            if {$wire ne "NULL"} {
                set length [expr {[$wire getLength] / $dbu}]
            } else {
                set box [$db_net getTermBBox]
                set length [expr {([$box dx] + [$box dy]) / $dbu}]
            }
            if {$length > $longest_length} {
                set longest [$db_net getName]
                set longest_length $length
            }
        }
    }
}

puts [format "Register file of %s: %d storage registers, %d read paths timed" \
    [$block getName] [llength $storage] [llength $paths]]
puts [format "Worst read slack   %.3f ns (%s -> %s)" [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
puts [format "Longest read net   %.1f um (%s)" $longest_length $longest]

# Fail on a negative read slack
if {[get_property $worst slack] < 0} {
    puts "Register file: FAIL, read slack is negative"
    exit 1
}
puts "Register file: PASS"
