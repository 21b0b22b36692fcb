# Placed timing report

# Load the slow corner
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
file mkdir [file dirname $::env(REPORT_FILE)]
set report [open $::env(REPORT_FILE) w]

proc note {text} {
    global report
    puts $text
    puts $report $text
}

# Count cells and area
set cells 0
set flops 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[$master isSequential]} {
        incr flops
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]

note "Design            [$block getName]"
note [format "Cells             %d (%d sequential)" $cells $flops]
note [format "Cell area         %.0f um2" $cell_area]
note [format "Core area         %.0f um2" $core_area]
note [format "Utilization       %.1f %%" [expr {100.0 * $cell_area / $core_area}]]
note [format "WNS               %.3f ns" [worst_slack -max]]
note [format "TNS               %.3f ns" [total_negative_slack -max]]
note [format "Hold WNS          %.3f ns" [worst_slack -min]]

# List the worst endpoints with their start registers
note "\nWorst setup paths (slack, start, end)"
foreach path_end [find_timing_paths -path_delay max -sort_by_slack -group_path_count 30 -endpoint_path_count 1] {
    note [format "  %7.3f  %s -> %s" [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
}

# Hold the placed slack to its target
set wns [worst_slack -max]
if {[info exists ::env(PLACED_WNS_TARGET)] && $wns < $::env(PLACED_WNS_TARGET)} {
    note [format "\nWNS %.3f ns misses the placed target of %s ns" $wns $::env(PLACED_WNS_TARGET)]
    close $report
    exit 1
}
close $report

# Show the worst path in full
report_checks -path_delay max -fields {slew cap fanout} -digits 3
