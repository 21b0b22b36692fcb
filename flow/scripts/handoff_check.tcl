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
