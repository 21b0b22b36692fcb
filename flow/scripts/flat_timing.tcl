# Flat timing across the hierarchy

set top $::env(FLAT_TOP)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report_file $::env(FLAT_REPORT)
set path_count [expr {[info exists ::env(FLAT_PATHS)] ? $::env(FLAT_PATHS) : 10}]
set regfile_cells [expr {[info exists ::env(FLAT_REGFILE_CELLS)] ? $::env(FLAT_REGFILE_CELLS) : ""}]

# Stop on a missing input
# FLAT_BLOCKS pairs each hardened instance with its own SPEF, and
# FLAT_LENGTHS pairs an instance (or {} for the top) with a routed length table.
set inputs [concat $::env(FLAT_LEFS) $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_SPEF) $::env(FLAT_SDC)]
foreach {instance spef} $::env(FLAT_BLOCKS) {
    lappend inputs $spef
}
if {$regfile_cells ne ""} {
    foreach {scope table} $::env(FLAT_LENGTHS) {
        lappend inputs $table
    }
}
foreach file $inputs {
    if {![file readable $file] || [file size $file] == 0} {
        puts "flat: ERROR missing $file"
        exit 1
    }
}

# Check each SPEF's design and note its capacitance unit
# Sign-off writes one extraction per layout and sets the corner by C_UNIT, so
# this line tells the corner of a file.
proc spef_header {file design} {
    set channel [open $file r]
    set header [read $channel 4000]
    close $channel
    if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $header -> found]} {
        puts "flat: ERROR no *DESIGN line in $file"
        exit 1
    }
    if {$found ne $design} {
        puts "flat: ERROR $file is of $found, not $design"
        exit 1
    }
    if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $header -> scale unit]} {
        puts "flat: ERROR no *C_UNIT line in $file"
        exit 1
    }
    return "C_UNIT $scale $unit"
}
set spef_units [list $top [spef_header $::env(FLAT_SPEF) $top]]
foreach {instance spef} $::env(FLAT_BLOCKS) {
    lappend spef_units $instance [spef_header $spef $::env(FLAT_BLOCK_DESIGN)]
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

# Apply sign-off's variation and checks
# The SDC sets the same derates. They are set again here so that a session
# never runs without them, whatever the SDC holds.
set_operating_conditions -analysis_type on_chip_variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set report [open $report_file w]
proc note {text} {
    global report
    puts $text
    puts $report $text
}

# Check that every loaded driver has parasitics
# A port that drives nothing has no wire, and sign-off's extraction leaves its
# net out. Such drivers are listed by name and not counted. The netlist query
# can miss loads behind a block's pins, and the timing graph misses those of
# tie cells, so a driver is unloaded only if neither shows a load.
proc has_loads {name} {
    set ports [get_ports -quiet $name]
    set pins [get_pins -quiet $name]
    if {[llength $ports] + [llength $pins] != 1} {
        return 1
    }
    set driver [get_full_name [concat $ports $pins]]
    foreach pin [get_fanout -from [concat $ports $pins] -flat -pin_levels 1] {
        if {[get_full_name $pin] ne $driver} {
            return 1
        }
    }

    # Find a port's net by the port's name, which not every timer takes
    # from -of_objects
    if {[llength $ports] == 1} {
        set nets [get_nets -quiet $driver]
    } else {
        set nets [get_nets -quiet -of_objects $pins]
    }
    # An output pin on no net at all, as a spare cell's, drives nothing
    if {[llength $nets] == 0} {
        return [expr {[llength $pins] == 1 ? 0 : 1}]
    }
    foreach net $nets {
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_full_name $pin] ne $driver} {
                return 1
            }
        }
    }
    return 0
}
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated -1
set partial -1
set unloaded {}
regexp {Found (\d+) unannotated drivers} $text -> unannotated
regexp {Found (\d+) partially unannotated drivers} $text -> partial
if {$unannotated > 0 && [regexp {unannotated drivers\.\n(.*?)\nFound \d+ partially} $text -> listed]} {
    set names [lmap line [split $listed \n] {string trim $line}]
    if {[llength $names] == $unannotated} {
        foreach name $names {
            if {![has_loads $name]} {
                lappend unloaded $name
            }
        }
        set unannotated [expr {$unannotated - [llength $unloaded]}]
    }
}
note "Design        $top"
note "Corner        $corner"
note "Mode          $mode"
foreach {scope unit} $spef_units {
    note "Parasitics    $scope, $unit"
}
note "Derates       early 0.95, late 1.05 (cells and nets)"
note "Unannotated   $unannotated drivers, $partial partially, [llength $unloaded] without a load [lrange $unloaded 0 9]"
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

# Describe a path in one line
proc path_line {path_end} {
    format "%7.3f  %s -> %s" [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]
}

# List the worst endpoints
proc list_paths {title paths} {
    note "\n$title (slack, start, end)"
    if {[llength $paths] == 0} {
        note "  none"
    }
    foreach path_end $paths {
        note "  [path_line $path_end]"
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
set edge_pins {}
foreach {name pins} $edges {
    lappend edge_pins {*}$pins
    foreach side {max min} {
        list_paths "Worst $side paths across $name" \
            [find_timing_paths -through $pins -path_delay $side -sort_by_slack -group_path_count 3 -endpoint_path_count 1]
    }
}

# Pick the worst setup and hold path across any edge
set edge_lines {}
foreach {side check} {max setup min hold} {
    set paths [find_timing_paths -through $edge_pins -path_delay $side -sort_by_slack \
        -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        lappend edge_lines "Edge $check  none"
    } else {
        lappend edge_lines "Edge $check  [path_line [lindex $paths 0]]"
    }
}
note ""
foreach line $edge_lines {
    note "$corner/$mode $line"
}

# Show the worst setup and hold path in full
foreach side {max min} {
    with_output_to_variable text {report_checks -path_delay $side -fields {slew cap fanout} -digits 3}
    puts $report "\n$text"
}

set failures {}

# Time the register file's read paths in each tile
if {$regfile_cells ne ""} {
    array set lengths {}
    foreach {scope table} $::env(FLAT_LENGTHS) {
        set channel [open $table r]
        while {[gets $channel line] >= 0} {
            lassign [split $line \t] net length
            set lengths($scope,[string map {\\ {}} $net]) $length
        }
        close $channel
    }
    set scopes {}
    foreach {instance spef} $::env(FLAT_BLOCKS) {
        lappend scopes $instance
    }
    if {[llength $scopes] == 0} {
        set scopes [list {}]
    }
    note "\nRegister file read paths ($regfile_cells)"
    note [format "%-16s %8s %6s %6s %8s %9s  %s" Instance Storage Paths Nets Slack "Net (um)" "Worst path; longest net"]
    set registers [all_registers -cells]
    foreach scope $scopes {
        set label [expr {$scope eq "" ? $top : $scope}]
        set prefix [expr {$scope eq "" ? "" : "$scope/"}]

        # Find the storage registers of this instance
        set storage {}
        foreach cell $registers {
            set name [string map {\\ {}} [get_full_name $cell]]
            if {[string match $prefix$regfile_cells $name]} {
                lappend storage $cell
            }
        }
        if {[llength $storage] == 0} {
            note [format "%-16s  no register matches" $label]
            lappend failures "$label: no register file storage"
            continue
        }

        # Time the read paths
        set paths [find_timing_paths -from $storage -path_delay max -sort_by_slack \
            -group_path_count 100000 -endpoint_path_count 1]
        if {[llength $paths] == 0} {
            note [format "%-16s %8d  no read path" $label [llength $storage]]
            lappend failures "$label: no read path"
            continue
        }
        set worst [lindex $paths 0]
        set worst_slack [get_property $worst slack]

        # Find the longest net that a read path can take
        # The nets are taken from the fan-out of the storage outputs, which
        # holds every read path and does not rest on a timer's path points.
        set outputs {}
        foreach cell $storage {
            foreach pin [get_pins -of_objects $cell] {
                if {[get_property $pin direction] eq "output"} {
                    lappend outputs $pin
                }
            }
        }
        set longest ""
        set longest_length -1.0
        set missing {}
        array unset seen
        foreach pin [get_fanout -from $outputs -flat] {
            foreach net [get_nets -quiet -of_objects $pin] {
                set name [string map {\\ {}} [get_full_name $net]]
                if {[info exists seen($name)]} continue
                set seen($name) 1
                set key ""
                if {$prefix ne "" && [string first $prefix $name] == 0} {
                    set key $scope,[string range $name [string length $prefix] end]
                } elseif {$prefix eq "" || [string first / $name] < 0} {
                    set key ,$name
                }
                if {$key eq "" || ![info exists lengths($key)]} {
                    lappend missing $name
                    continue
                }
                if {$lengths($key) > $longest_length} {
                    set longest $name
                    set longest_length $lengths($key)
                }
            }
        }
        note [format "%-16s %8d %6d %6d %8.3f %9.1f  %s -> %s; %s" $label [llength $storage] [llength $paths] \
            [array size seen] $worst_slack $longest_length [get_full_name [get_property $worst startpoint]] \
            [get_full_name [get_property $worst endpoint]] $longest]
        if {$worst_slack < 0} {
            lappend failures [format "%s: read slack %.3f" $label $worst_slack]
        }
        if {[llength $missing] > 0} {
            note "  no routed length for [llength $missing] nets: [lrange $missing 0 9]"
            lappend failures "$label: [llength $missing] nets without a routed length"
        }
        if {$longest_length < 0} {
            lappend failures "$label: no net length"
        }
    }
}
close $report

# Fail on missing parasitics or a negative slack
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
