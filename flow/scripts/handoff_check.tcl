# Hand-off read-back

set level $::env(HANDOFF_LEVEL)
set folder [file normalize $::env(HANDOFF_LEVEL_DIR)]
set corner $::env(HANDOFF_CORNER)
set ::faults 0

proc fault {text} {
    puts "readback: ERROR $text"
    incr ::faults
}

proc finish {} {
    if {$::faults > 0} {
        puts "readback: FAIL, $::faults faults"
        exit 1
    }
    puts "readback: PASS"
    exit 0
}

# Liberty view of one corner in the timer
if {$::env(HANDOFF_STEP) eq "views"} {
    # Check the abstract in the placer, once
    # The LEF goes first, because the timer links from Liberty alone and then
    # takes no LEF.
    if {$corner eq "slow"} {
        read_lef $::env(HANDOFF_TECH_LEF)
        read_lef $folder/$level.lef
        set master [[ord::get_db] findMaster $level]
        if {$master eq "NULL"} {
            fault "no macro $level in $level.lef"
            finish
        }

        set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
        set width [expr {double([$master getWidth]) / $micron}]
        set height [expr {double([$master getHeight]) / $micron}]
        puts [format "placer: macro %s, class %s, %.2f x %.2f um, %d pins" \
            $level [$master getType] $width $height [llength [$master getMTerms]]]
        if {[$master getType] ne "BLOCK"} {
            fault "$level is not a block"
        }

        # Count the signal pins by side and layer, and list the supply pins
        set sides [dict create]
        foreach mterm [$master getMTerms] {
            set name [$mterm getName]
            set boxes {}
            foreach mpin [$mterm getMPins] {
                lappend boxes {*}[$mpin getGeometry]
            }
            if {[llength $boxes] == 0} {
                fault "pin $name has no shape"
                continue
            }
            if {[$mterm getSigType] in {POWER GROUND}} {
                set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
                puts "placer: supply pin $name ([$mterm getSigType]), [llength $boxes] shapes on $layers"
                continue
            }
            set box [lindex $boxes 0]
            set layer [[$box getTechLayer] getName]
            if {[$box xMin] == 0} {
                set side west
            } elseif {[$box xMax] == [$master getWidth]} {
                set side east
            } elseif {[$box yMax] == [$master getHeight]} {
                set side north
            } elseif {[$box yMin] == 0} {
                set side south
            } else {
                fault "pin $name is not on the outline"
                continue
            }
            dict incr sides "$side $layer"
        }
        dict for {key count} $sides {
            puts "placer: $count signal pins on the [lindex $key 0] edge, [lindex $key 1]"
        }

        # List the obstructed layers
        set obstructions [$master getObstructions]
        set layers [lsort -unique [lmap box $obstructions {[$box getTechLayer] getName}]]
        puts "placer: [llength $obstructions] obstructions on $layers"
        if {[llength $obstructions] == 0} {
            fault "no obstructions in $level.lef"
        }
    }

    set library ${level}_$corner
    read_liberty $folder/$library.lib
    set pins [get_lib_pins -quiet $library/$level/*]
    puts "timer: library $library, cell $level, [llength $pins] pins"
    if {[llength $pins] == 0} {
        fault "no pins of $level in $library"
    }

    # Link a probe that drives one input and loads one output of the block
    lassign $::env(HANDOFF_PROBE) clock input output
    set probe [file join $::env(HANDOFF_WORK) probe_$library.v]
    set stream [open $probe w]
    puts $stream "module probe (clock, data_in, data_out);"
    puts $stream "  input clock, data_in;"
    puts $stream "  output data_out;"
    puts $stream "  $level u_block (.${clock}(clock), .${input}(data_in), .${output}(data_out));"
    puts $stream "endmodule"
    close $stream
    read_verilog $probe
    link_design probe
    create_clock -name clk -period 8.333 [get_ports clock]
    set_propagated_clock [all_clocks]
    set_input_delay 0 -clock clk [get_ports data_in]
    set_output_delay 0 -clock clk [get_ports data_out]
    report_checks -from [get_ports data_in] -format end
    report_checks -to [get_ports data_out] -format end
    report_checks -from [get_ports data_in] -path_delay min -format end

    finish
}

# Clock tree arcs of one corner's view against the timer
# The timer links the delivered netlist with the corner's Liberty and reads
# the delivered SPEF of the corner. A view written from that SPEF states the
# earliest and latest rising clock at the registers, at zero slew on the
# clock pin, as its min_clock_tree_path and max_clock_tree_path arcs. A block
# inside adds the arcs of its own view at the slew on its clock pin.
# The two agreed to the last digit of the view (10 fs) on release 1.5's
# files, while views from the nominal extraction differ from them by 3 ps
# or more in every corner, so the tolerance is 2 ps.
if {$::env(HANDOFF_STEP) eq "tree"} {
    set tolerance 0.002
    set library ${level}_$corner
    set spef $folder/${level}_$::env(HANDOFF_EXTRACTION).spef

    # Read the clock tree arcs of a view, by pin, as index and values
    proc tree_arcs {file} {
        set channel [open $file]
        set text [read $channel]
        close $channel
        set templates [dict create]
        foreach {-> name index} [regexp -all -inline \
                {lu_table_template\((\w+)\)\s*\{[^\}]*index_1\("([^"]*)"\)} $text] {
            dict set templates $name [split $index ,]
        }
        set arcs [dict create]
        foreach body [lrange [split [string map [list "\n    pin(\"" \x01] $text] \x01] 1 end] {
            set pin [string range $body 0 [expr {[string first \" $body] - 1}]]
            foreach {-> side template values} [regexp -all -inline \
                    {timing_type : (min|max)_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"} $body] {
                dict set arcs $pin $side [list [dict get $templates $template] [split $values ,]]
            }
        }
        return $arcs
    }

    # Look a table up at one slew, straight between its points
    proc lookup {table slew} {
        lassign $table index values
        set last [expr {[llength $index] - 2}]
        for {set i 0} {$i < $last && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
        set x0 [lindex $index $i]
        set x1 [lindex $index [expr {$i + 1}]]
        set y0 [lindex $values $i]
        set y1 [lindex $values [expr {$i + 1}]]
        return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }

    set view [tree_arcs $folder/$library.lib]
    set blocks [dict create]
    foreach {cell file} $::env(HANDOFF_BLOCKS) {
        dict set blocks $cell [tree_arcs $file]
    }

    foreach lib $::env(HANDOFF_LIBS) {
        read_liberty $lib
    }
    read_verilog $folder/$level.v
    link_design $level
    puts "timer: reading ${level}_$::env(HANDOFF_EXTRACTION).spef"
    read_spef $spef

    # Check that every driver with a load is annotated
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} \
            $text -> unannotated_count unannotated partial_count]} {
        fault "unparsed annotation report"
        finish
    }
    set bare 0
    foreach name [split [string trim $unannotated] \n] {
        set name [string trim $name]
        if {$name eq ""} continue
        set driver [concat [get_pins -quiet $name] [get_ports -quiet $name]]
        foreach pin [get_fanout -from $driver -flat -pin_levels 1] {
            if {[get_full_name $pin] ne $name} {
                incr bare
                break
            }
        }
    }
    puts "timer: $unannotated_count drivers unannotated, [expr {$unannotated_count - $bare}] of them without a load,\
        $partial_count partially annotated"
    if {$bare > 0 || $partial_count > 0} {
        fault "$bare loaded drivers unannotated and $partial_count partially annotated in [file tail $spef]"
    }

    foreach {clock period} $::env(HANDOFF_CLOCKS) {
        create_clock -name $clock -period $period [get_ports $clock]
    }
    set_propagated_clock [all_clocks]

    foreach {clock period} $::env(HANDOFF_CLOCKS) {
        if {![dict exists $view $clock min] || ![dict exists $view $clock max]} {
            fault "$library.lib has no clock tree arcs on $clock"
            continue
        }

        # Find the earliest and latest rising clock at the registers
        set earliest ""
        set latest ""
        foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e30} {
                continue
            }
            set cell [get_property [get_cells -of_objects $pin] ref_name]
            set port [lindex [split [get_full_name $pin] /] end]
            if {[dict exists $blocks $cell $port]} {
                set early [expr {$early + [lookup [dict get $blocks $cell $port min] \
                    [get_property $pin slew_min_rise]]}]
                set late [expr {$late + [lookup [dict get $blocks $cell $port max] \
                    [get_property $pin slew_max_rise]]}]
            }
            if {$earliest eq "" || $early < $earliest} {
                set earliest $early
            }
            if {$latest eq "" || $late > $latest} {
                set latest $late
            }
        }
        if {$latest eq ""} {
            fault "no register on $clock"
            continue
        }

        # Compare at zero slew on the clock pin
        foreach side {min max} timer [list $earliest $latest] {
            set model [lookup [dict get $view $clock $side] 0.0]
            puts [format "timer: %s %s_clock_tree_path %.5f ns in the view, %.5f ns on the netlist and SPEF" \
                $clock $side $model $timer]
            if {abs($model - $timer) > $tolerance} {
                fault [format "%s %s_clock_tree_path of %s.lib is %.5f ns, the timer gives %.5f ns with %s" \
                    $clock $side $library $model $timer [file tail $spef]]
            }
        }
    }
    finish
}

# Netlist, constraints of one mode and parasitics at the slow corner
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $folder/$level.v
link_design $level
puts "timer: $level linked, [llength [get_cells *]] instances at the top of $level.v"

# Read the mode's constraints from the hand-off folder alone
set mode $::env(HANDOFF_MODE)
cd $::env(HANDOFF_WORK)
read_sdc $folder/${level}_$mode.sdc
foreach clock [all_clocks] {
    puts [format "timer: clock %s, period %.3f ns" [get_name $clock] [get_property $clock period]]
}
if {[llength [all_clocks]] == 0} {
    fault "no clock in ${level}_$mode.sdc"
}

# Read the parasitics and report what they leave unannotated
# The slow corner is read last, so that the slacks below match the
# Liberty of this session.
set extractions slow_1p08V_125C
if {$mode eq "func"} {
    set extractions {typ_1p20V_25C fast_1p32V_m40C slow_1p08V_125C}
}
foreach extraction $extractions {
    puts "timer: reading ${level}_$extraction.spef"
    read_spef $folder/${level}_$extraction.spef
    report_parasitic_annotation -report_unannotated
}
report_worst_slack -max
report_worst_slack -min
finish
