# Routed timing report

# Load both corners
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Extract the wires, or estimate them from the global routes
# The timer takes extracted wires only from a SPEF, so it is written and
# read back.
set routed [design_is_routed]
if {$routed} {
    set spef [file join $::env(OBJECTS_DIR) report_routed.spef]
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -global_routing
}

file mkdir [file dirname $::env(REPORT_FILE)]
set report [open $::env(REPORT_FILE) w]

proc note {text} {
    global report
    puts $text
    puts $report $text
}

# Sum up slack at each corner
note "Design            [[ord::get_db_block] getName]"
note "Wires             [expr {$routed ? {extracted} : {global routes}}]"
note [format "%-8s %10s %10s %10s %10s" Corner "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"]
foreach corner {slow fast} {
    note [format "%-8s %10.3f %10.3f %10.3f %10.3f" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}

# List the worst endpoints
foreach {corner side} {slow max fast min} {
    note "\nWorst $side paths at $corner (slack, start, end)"
    foreach path_end [find_timing_paths -corner $corner -path_delay $side -sort_by_slack -group_path_count 10 -endpoint_path_count 1] {
        note [format "  %7.3f  %s -> %s" [get_property $path_end slack] \
            [get_full_name [get_property $path_end startpoint]] \
            [get_full_name [get_property $path_end endpoint]]]
    }
}
close $report
