# Flat timing across the hierarchy

set top $::env(FLAT_TOP)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report_file $::env(FLAT_REPORT)
set path_count [expr {[info exists ::env(FLAT_PATHS)] ? $::env(FLAT_PATHS) : 10}]

# Stop on a missing input
# FLAT_BLOCKS pairs each hardened instance with its own SPEF.
set inputs [concat $::env(FLAT_LEFS) $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_SPEF) $::env(FLAT_SDC)]
foreach {instance spef} $::env(FLAT_BLOCKS) {
    lappend inputs $spef
}
foreach file $inputs {
    if {![file readable $file]} {
        puts "flat: ERROR missing $file"
        exit 1
    }
}

# Read the cells' abstracts and the corner's libraries
puts "flat: $top, $corner corner, $mode mode"
foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}

# Link every level's netlist
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design -hier $top

# Read the top's parasitics, then each block's under its instance
read_spef $::env(FLAT_SPEF)
foreach {instance spef} $::env(FLAT_BLOCKS) {
    if {[llength [get_cells -quiet $instance]] != 1} {
        puts "flat: ERROR no instance $instance"
        exit 1
    }
    puts "flat: parasitics of $instance from $spef"
    read_spef -path $instance $spef
}

# Constrain the mode on the built clock tree
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

set report [open $report_file w]
proc note {text} {
    global report
    puts $text
    puts $report $text
}

# Check that every driver has parasitics
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated -1
set partial -1
regexp {Found (\d+) unannotated drivers} $text -> unannotated
regexp {Found (\d+) partially unannotated drivers} $text -> partial
note "Design        $top"
note "Corner        $corner"
note "Mode          $mode"
note "Unannotated   $unannotated drivers, $partial partially"
if {$unannotated != 0 || $partial != 0} {
    puts $report [join [lrange [split $text "\n"] 0 40] "\n"]
}

# Sum up setup and hold
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
note [format "%-12s %10s %10s %10s %10s" "" "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"]
note [format "%-12s %10.3f %10.3f %10.3f %10.3f" "$corner/$mode" $setup_wns $setup_tns $hold_wns $hold_tns]

# List the worst endpoints
proc list_paths {title paths} {
    note "\n$title (slack, start, end)"
    if {[llength $paths] == 0} {
        note "  none"
    }
    foreach path_end $paths {
        note [format "  %7.3f  %s -> %s" [get_property $path_end slack] \
            [get_full_name [get_property $path_end startpoint]] \
            [get_full_name [get_property $path_end endpoint]]]
    }
}
foreach side {max min} {
    list_paths "Worst $side paths" \
        [find_timing_paths -path_delay $side -sort_by_slack -group_path_count $path_count -endpoint_path_count 1]
}

# List the worst paths across each block's edge
# A block alone has its ports as the edge.
set edges {}
foreach {instance spef} $::env(FLAT_BLOCKS) {
    lappend edges $instance [get_pins $instance/*]
}
if {[llength $edges] == 0} {
    lappend edges "$top ports" [concat [all_inputs -no_clocks] [all_outputs]]
}
foreach {name pins} $edges {
    foreach side {max min} {
        list_paths "Worst $side paths across $name" \
            [find_timing_paths -through $pins -path_delay $side -sort_by_slack -group_path_count 3 -endpoint_path_count 1]
    }
}

# Show the worst setup and hold path in full
foreach side {max min} {
    with_output_to_variable text {report_checks -path_delay $side -fields {slew cap fanout} -digits 3}
    puts $report "\n$text"
}
close $report

# Fail on missing parasitics or a negative slack
set failures {}
if {$unannotated != 0 || $partial != 0} {
    lappend failures "parasitics missing ($unannotated unannotated, $partial partial)"
}
if {$setup_wns < 0} {
    lappend failures [format "setup slack %.3f" $setup_wns]
}
if {$hold_wns < 0} {
    lappend failures [format "hold slack %.3f" $hold_wns]
}
if {[llength $failures] > 0} {
    puts "flat: FAIL $corner/$mode: [join $failures {, }]"
    exit 1
}
puts "flat: PASS $corner/$mode"
exit 0
