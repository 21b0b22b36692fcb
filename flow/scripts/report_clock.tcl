# Clock tree report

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

# Extract routed wires, estimate placed ones
# The timer takes extracted wires only from a SPEF, so it is written and
# read back.
if {[design_is_routed]} {
    set spef [file join $::env(OBJECTS_DIR) report_clock.spef]
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
file mkdir [file dirname $::env(REPORT_FILE)]
set report [open $::env(REPORT_FILE) w]

proc note {text} {
    global report
    puts $text
    puts $report $text
}

# Tell tree cells from sinks
proc tree_cell {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$cell eq ""} {
        return 0
    }
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        return 1
    }
    return [string match *lgcp* [[$inst getMaster] getName]]
}

# Read a block's clock insertion delay from its timing view
# The view states it as max_clock_tree_path on the clock pin, one value for
# each input slew. The value at the smallest slew is taken.
proc view_insertion {master corner} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        set channel [open $lib]
        set text [read $channel]
        close $channel
        if {![regexp "cell *\\(\"?$master\"?\\)" $text]} continue
        if {[regexp {max_clock_tree_path;?\s*cell_rise\([^)]*\)\s*\{\s*values\("([-0-9.e]+)} $text -> value]} {
            return $value
        }
    }
    return ""
}

# Walk each clock from its port, counting tree cells down to every sink
proc walk {net level} {
    global sinks
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[tree_cell $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    walk [$out getNet] [expr {$level + 1}]
                }
            }
        } else {
            lappend sinks [list $level $inst "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
}

foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set port [$block findBTerm $clock_name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        note "Clock $clock_name: no port of that name"
        continue
    }
    set sinks {}
    walk [$port getNet] 0
    note "\nClock $clock_name: [llength $sinks] sinks"

    foreach corner {slow fast} {
        note [format "\n  %s corner, rising clock at the sinks (ns)" $corner]
        note [format "  %5s %7s %9s %9s %9s %9s" Level Sinks Earliest Latest Mean Skew]
        set levels {}
        set macros {}
        foreach sink $sinks {
            lassign $sink level inst pin_name
            set pin [get_pins -quiet $pin_name]
            if {$pin eq ""} continue
            set arrival [get_property $pin arrival_[expr {$corner eq "slow" ? "max" : "min"}]_rise]
            if {$arrival eq "" || ![string is double $arrival]} continue
            if {[[$inst getMaster] isBlock]} {
                lappend macros [list $level $pin_name [[$inst getMaster] getName] $arrival]
                continue
            }
            dict lappend levels $level $arrival
        }
        set all {}
        foreach level [lsort -integer [dict keys $levels]] {
            set values [lsort -real [dict get $levels $level]]
            lappend all {*}$values
            set sum 0.0
            foreach value $values {
                set sum [expr {$sum + $value}]
            }
            note [format "  %5d %7d %9.3f %9.3f %9.3f %9.3f" $level [llength $values] \
                [lindex $values 0] [lindex $values end] [expr {$sum / [llength $values]}] \
                [expr {[lindex $values end] - [lindex $values 0]}]]
        }
        if {[llength $all] > 0} {
            set all [lsort -real $all]
            note [format "  %5s %7d %9.3f %9.3f %9s %9.3f" all [llength $all] \
                [lindex $all 0] [lindex $all end] "" [expr {[lindex $all end] - [lindex $all 0]}]]
        }

        # Macros, blocks with the insertion delay of their own view
        foreach macro [lsort -index 1 $macros] {
            lassign $macro level pin_name master arrival
            set inside [view_insertion $master $corner]
            if {$inside eq ""} {
                note [format "  macro %-44s level %2d pin %7.3f" $pin_name $level $arrival]
            } else {
                note [format "  block %-44s level %2d pin %7.3f, registers %7.3f" $pin_name $level \
                    $arrival [expr {$arrival + $inside}]]
            }
        }
    }
}

# Planned clock offset of the SRAMs
# Each SRAM's clock pin hangs on a branch that switches SRAM_CLOCK_LEAD before
# the mean of the register leaves (sram_clock_attach.tcl). The lead gives its
# read paths time and takes it from the paths into its inputs, so both sides'
# worst setup slack at the slow corner is listed with the lead.
set register_sum 0.0
set register_count 0
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && [string is double $arrival]} {
        set register_sum [expr {$register_sum + $arrival}]
        incr register_count
    }
}
if {$register_count > 0} {
    set register_mean [expr {$register_sum / $register_count}]
    note [format "\nSRAM clock offset at the slow corner: register mean %.3f ns over %d clock pins" \
        $register_mean $register_count]
    note [format "  %-40s %9s %9s %12s %12s" SRAM "Clock pin" Lead "Read slack" "Input slack"]
    foreach inst [$block getInsts] {
        if {![string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        set clock_pin [get_pins -quiet "$name/A_CLK"]
        if {$clock_pin eq ""} continue
        set arrival [get_property $clock_pin arrival_max_rise]
        set read_slack ""
        foreach pin [get_pins -quiet "$name/A_DOUT*"] {
            set slack [get_property $pin slack_max]
            if {$slack ne "" && [string is double $slack] && ($read_slack eq "" || $slack < $read_slack)} {
                set read_slack $slack
            }
        }
        set input_slack ""
        foreach pattern {A_ADDR* A_DIN* A_MEN A_WEN A_REN A_BM*} {
            foreach pin [get_pins -quiet "$name/$pattern"] {
                set slack [get_property $pin slack_max]
                if {$slack ne "" && [string is double $slack] && ($input_slack eq "" || $slack < $input_slack)} {
                    set input_slack $slack
                }
            }
        }
        set read_text -
        if {$read_slack ne ""} { set read_text [format %.3f $read_slack] }
        set input_text -
        if {$input_slack ne ""} { set input_text [format %.3f $input_slack] }
        note [format "  %-40s %9.3f %9.3f %12s %12s" $name $arrival [expr {$register_mean - $arrival}] \
            $read_text $input_text]
    }
}
close $report
