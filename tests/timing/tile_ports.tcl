# Tile port timing of one level and mode

set level $::env(PORTS_LEVEL)
set timing_mode $::env(PORTS_MODE)
set layout $::env(PORTS_LAYOUT)
set spef $::env(PORTS_SPEF)
set table_file $::env(PORTS_TABLE)
set lefs [expr {[info exists ::env(PORTS_LEFS)] ? $::env(PORTS_LEFS) : ""}]
set clock clk

proc stop {text} {
    global level timing_mode
    puts "tile-ports: ERROR $level/$timing_mode: $text"
    exit 1
}

# Find a pin's latest arrival and earliest required time, or - where it has none
# The required time is taken as arrival plus slack at each edge, because
# not every timer gives it as a property.
proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e30}
}
proc pin_times {pin} {
    set arrivals {}
    set required {}
    foreach edge {rise fall} {
        set arrival [get_property $pin arrival_max_$edge]
        set slack [get_property $pin slack_max_$edge]
        if {[finite $arrival]} {
            lappend arrivals $arrival
            if {[finite $slack]} {
                lappend required [expr {$arrival + $slack}]
            }
        }
    }
    return [list [expr {[llength $arrivals] ? [tcl::mathfunc::max {*}$arrivals] : "-"}] \
        [expr {[llength $required] ? [tcl::mathfunc::min {*}$required] : "-"}]]
}

# Stop on a missing input
set inputs [concat $::env(PORTS_LIBS) $layout $spef $::env(PORTS_SDC)]
if {[file extension $layout] eq ".def"} {
    lappend inputs {*}$lefs
}
foreach file $inputs {
    if {![file readable $file] || [file size $file] == 0} {
        stop "missing $file"
    }
}

# Check that the SPEF is of the layout's design
set channel [open $spef r]
set header [read $channel 4000]
close $channel
if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $header -> spef_design]} {
    stop "no *DESIGN line in $spef"
}

# Read the slow corner's libraries and the routed layout
puts "tile-ports: $level, $timing_mode mode, [file tail $layout]"
foreach lib $::env(PORTS_LIBS) {
    read_liberty $lib
}
if {[file extension $layout] eq ".def"} {
    foreach lef $lefs {
        read_lef $lef
    }
    read_def $layout
} else {
    read_db $layout
}
set design [[ord::get_db_block] getName]
if {$spef_design ne $design} {
    stop "$spef is of $spef_design, not $design"
}

# Read the parasitics before the constraints
# The SDC measures the mean clock arrival when it is read, which needs the
# wires.
read_spef $spef

# Constrain the mode on the built clock tree
# The free mode is the SDC without a sign-off mode, as the layout reads it,
# with scan_en left free.
if {$timing_mode ne "free"} {
    set ::SIGNOFF_MODE $timing_mode
}
set ::clock_tree_built 1
read_sdc $::env(PORTS_SDC)
set_propagated_clock [all_clocks]

set table [open $table_file.new w]
puts $table "mode\t$timing_mode\t[get_property [get_clocks $clock] period]"
foreach file $inputs {
    puts $table "source\t[file normalize $file]"
}

# Find the drivers without parasitics
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n?(.*)$} \
        $text -> unannotated_count unannotated partial_count partial]} {
    stop "unparsed parasitic annotation report"
}
set bare {}
foreach name [concat [split [string trim $unannotated] \n] [split [string trim $partial] \n]] {
    dict set bare [string trim $name] 1
}
if {[dict size $bare] != $unannotated_count + $partial_count} {
    stop "the annotation report lists [dict size $bare] drivers, not [expr {$unannotated_count + $partial_count}]"
}

if {$level eq "tile"} {

    # Write the tile's port budgets as the SDC resolves them
    set resolved [file rootname $table_file].sdc
    write_sdc -no_timestamp $resolved
    set channel [open $resolved r]
    set budgets {}
    set reference ""
    set uncertainty ""
    foreach line [split [read $channel] \n] {
        if {[regexp {^set_clock_uncertainty } $line]} {
            if {![regexp {^set_clock_uncertainty -setup (\S+) \{?(\w+)\}?$} $line -> value name]} {
                if {[regexp {\-setup} $line]} {
                    stop "unparsed line in $resolved: $line"
                }
                continue
            }
            if {$name eq $clock} {
                set uncertainty $value
            }
        } elseif {[regexp {^set_(input|output)_delay } $line]} {
            if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\] (.*)\[get_ports \{([^\}]+)\}\]$} \
                    $line -> side value name options ports]} {
                stop "unparsed line in $resolved: $line"
            }
            if {[regexp {(^| )-min( |$)} $options]} continue
            if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $options -> pin]} {
                set reference $pin
            }
            foreach port $ports {
                dict set budgets $port $value
            }
        }
    }
    close $channel
    if {$uncertainty eq ""} {
        stop "no setup uncertainty of $clock in $resolved"
    }
    puts $table "uncertainty\t$uncertainty"

    # Measure the mean clock arrival at the registers from the clock pin
    # The port's drive is left out, so the latency counts from where the
    # tree starts, as it does behind the tile's pin in the top.
    set mean [mean_clock_arrival $clock]
    set starts {}
    foreach pin [get_pins -of_objects [get_nets $clock]] {
        if {[get_property $pin direction] ne "input"} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![finite $early] || ![finite $late]} {
            stop "no clock arrival at [get_full_name $pin]"
        }
        lappend starts [expr {($early + $late) / 2}]
    }
    if {[llength $starts] == 0 || $mean == 0.0} {
        stop "no clock tree behind port $clock"
    }
    set start [expr {[tcl::mathop::+ {*}$starts] / [llength $starts]}]
    puts $table [format "latency\t%.6f\t%.6f\t%.6f" [expr {$mean - $start}] $mean $start]
    puts [format "tile-ports: mean clock arrival %.3f ns, %.3f ns behind the clock pin" $mean [expr {$mean - $start}]]

    # Note the reference register of the port budgets
    if {$reference eq ""} {
        stop "no reference pin in the port budgets of $resolved"
    }
    set pin [get_pins $reference]
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    puts $table [format "reference\t%s\t%.6f" $reference $arrival]

    # Write each port with its budget and worst setup slack
    foreach port [get_ports *] {
        set direction [get_property $port direction]
        if {$direction ni {input output}} continue
        set name [get_full_name $port]
        set budget [expr {[dict exists $budgets $name] ? [dict get $budgets $name] : "-"}]
        puts $table "port\t$name\t$direction\t$budget\t[get_property $port slack_max]"
    }

} else {

    # Note the top's own mean clock arrival
    puts $table [format "top\t%.6f" [mean_clock_arrival $clock]]

    foreach instance $::env(PORTS_INSTANCES) {
        if {[llength [get_cells -quiet $instance]] != 1} {
            stop "no instance $instance"
        }

        # Write the clock arrival at the tile's clock pin
        set pin [get_pins $instance/$clock]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![finite $early] || ![finite $late]} {
            stop "no clock arrival at $instance/$clock"
        }
        puts $table "clock\t$instance\t$early\t$late"

        # Write each pin's late arrival or setup required time
        # An input also gets the cell that drives its net, and each pin
        # notes whether its net's driver lacks parasitics.
        foreach pin [get_pins $instance/*] {
            set direction [get_property $pin direction]
            if {$direction ni {input output}} continue
            set name [string range [get_full_name $pin] [string length $instance/] end]
            set driver [get_full_name $pin]
            set cell -
            if {$direction eq "input"} {
                set net [get_nets -quiet -of_objects $pin]
                set drivers {}
                set ports {}
                if {$net ne ""} {
                    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
                    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
                }
                if {[llength $drivers] + [llength $ports] != 1} {
                    set driver -
                } elseif {[llength $drivers] == 1} {
                    set driver [get_full_name $drivers]
                    set cell [get_property [get_cells -of_objects $drivers] ref_name]
                } else {
                    set driver [get_full_name $ports]
                    set cell port
                }
            }
            set annotated [expr {$driver eq "-" || [dict exists $bare $driver] ? "bare" : "wired"}]
            puts $table [join [list pin $instance $name $direction {*}[pin_times $pin] $cell $annotated] \t]
        }
    }
}

close $table
file rename -force $table_file.new $table_file
puts "tile-ports: table $table_file"
