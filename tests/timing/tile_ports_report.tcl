# Tile port budget report

set tables $::env(PORTS_TABLES)
set report_file $::env(PORTS_REPORT)
set instances $::env(PORTS_INSTANCES)
set kinds $::env(PORTS_KINDS)
set tie_cells {0 sg13g2_tielo 1 sg13g2_tiehi}

# Port classes, matched in order
set classes {
    clk clock
    cost_data* data cost_valid data rb_data* data rb_valid data
    ctl_* control
    cfg_* configuration
    rst_n rst_n scan_en scan_en scan_in* scan_in path_kind path_kind
}

set errors {}
set failures {}
set sources {}
proc error_line {text} {
    lappend ::errors $text
    if {[llength $::errors] <= 20} {
        puts "tile-ports: ERROR $text"
    }
}
proc failure {text} {
    lappend ::failures $text
    puts "tile-ports: FAIL $text"
}
proc count {number noun} {
    return "$number $noun[expr {$number == 1 ? "" : "s"}]"
}
proc is_time {value} {
    expr {[string is double -strict $value] && abs($value) < 1e30}
}

# Read the tile's table
set tile_file [file join $tables tile.tsv]
set tile_ports {}
if {![file readable $tile_file]} {
    error_line "missing $tile_file"
} else {
    set channel [open $tile_file r]
    foreach line [split [string trimright [read $channel] \n] \n] {
        set fields [split $line \t]
        switch -- [lindex $fields 0]/[llength $fields] {
            mode/3 { set tile_period [lindex $fields 2] }
            source/2 { lappend sources tile [lindex $fields 1] }
            uncertainty/2 { set uncertainty [lindex $fields 1] }
            latency/4 { lassign [lrange $fields 1 end] latency tile_mean tile_start }
            reference/3 { lassign [lrange $fields 1 end] reference reference_arrival }
            port/5 {
                lassign [lrange $fields 1 end] name direction budget slack
                dict set tile_ports $name [dict create direction $direction budget $budget slack $slack]
            }
            default { error_line "unparsed line in $tile_file: $line" }
        }
    }
    close $channel
    foreach name {tile_period uncertainty latency reference} {
        if {![info exists $name]} {
            error_line "no $name in $tile_file"
        }
    }
}

# Read the top's table of each mode
set modes {func shift free}
set period {}
set top_mean {}
set clock {}
set pins {}
foreach mode $modes {
    set file [file join $tables $mode.tsv]
    if {![file readable $file]} {
        error_line "missing $file"
        continue
    }
    set channel [open $file r]
    foreach line [split [string trimright [read $channel] \n] \n] {
        set fields [split $line \t]
        switch -- [lindex $fields 0]/[llength $fields] {
            mode/3 { dict set period $mode [lindex $fields 2] }
            source/2 { lappend sources $mode [lindex $fields 1] }
            top/2 { dict set top_mean $mode [lindex $fields 1] }
            clock/4 { dict set clock $mode [lindex $fields 1] [lrange $fields 2 3] }
            pin/8 {
                lassign [lrange $fields 1 end] instance name direction arrival required cell wires
                dict set pins $mode $instance $name \
                    [dict create direction $direction arrival $arrival required $required cell $cell wires $wires]
            }
            default { error_line "unparsed line in $file: $line" }
        }
    }
    close $channel
    if {![dict exists $period $mode]} {
        error_line "no mode line in $file"
    }
    if {$mode eq "func" && ![dict exists $top_mean $mode]} {
        error_line "no mean clock arrival of the top in $file"
    }
}

# Check the periods and the port lists
if {[llength $errors] == 0} {
    set func_period [dict get $period func]
    set shift_period [dict get $period shift]
    foreach mode {func free} {
        if {abs([dict get $period $mode] - $tile_period) > 1e-6} {
            error_line "the top's $mode period [dict get $period $mode] ns differs from the tile's $tile_period ns"
        }
    }
    dict for {name port} $tile_ports {
        set class ""
        if {[dict get $port direction] eq "output"} {
            set class output
        } else {
            foreach {pattern kind} $classes {
                if {[string match $pattern $name]} {
                    set class $kind
                    break
                }
            }
        }
        if {$class eq ""} {
            error_line "tile port $name is in no class"
        } elseif {$class ne "clock" && ![is_time [dict get $port budget]]} {
            error_line "tile port $name has no budget in the tile's constraints"
        }
        dict set tile_ports $name class $class
    }
    foreach mode $modes {
        foreach instance $instances {
            if {![dict exists $clock $mode $instance]} {
                error_line "$mode: no clock arrival at $instance"
            }
            set found [expr {[dict exists $pins $mode $instance] ? [dict get $pins $mode $instance] : {}}]
            if {[dict size $found] != [dict size $tile_ports]} {
                error_line "$mode: $instance has [dict size $found] pins, the tile's port list has [dict size $tile_ports]"
            }
            dict for {name port} $tile_ports {
                if {![dict exists $found $name]} {
                    error_line "$mode: $instance has no pin $name"
                } elseif {[dict get $found $name direction] ne [dict get $port direction]} {
                    error_line "$mode: $instance/$name is an [dict get $found $name direction], the tile's port an [dict get $port direction]"
                } elseif {[dict get $found $name wires] ne "wired"} {
                    error_line "$mode: the net of $instance/$name has no parasitics"
                }
            }
        }
    }
}
if {[llength $errors] > 0} {
    puts "tile-ports: FAIL, [count [llength $errors] error] before any port was judged"
    exit 1
}

set report [open $report_file w]
puts "tile-ports: report in $report_file"
proc note {text} {
    puts $::report $text
}
proc both {text} {
    puts $text
    puts $::report $text
}

# Derive the limits
set inside [dict create]
dict for {name port} $tile_ports {
    if {[dict get $port class] ne "clock"} {
        dict set inside $name [expr {$tile_period - [dict get $port budget]}]
    }
}
set scan_budget_reason [format "scan_in carries data only while scan_en is 1, so it is timed in shift mode.\
 The top gives its scan ports half the %.3f ns shift period, which is more than the tile's budget,\
 but the tile's paths from scan_in were built with scan_en free at %.3f ns and fit in the inside\
 share there (worst tile slack below). The arrival may use the shift period less that share." \
    $shift_period $tile_period]

note "Tile port budgets"
note ""
note "Inputs"
foreach {session file} $sources {
    note [format "  %-6s %s" $session $file]
}
note ""
note [format "Periods: func and free %.3f ns, shift %.3f ns, the tile's %.3f ns" $func_period $shift_period $tile_period]
note ""
note [format "Every figure counts from the mean clock arrival at the tile's registers. That is the\
 arrival at the tile's clk pin in the top, midway between early and late, plus the tile's\
 own mean latency behind its clk pin, %.3f ns (mean clock arrival %.3f ns in the tile, less\
 %.3f ns to the root of its tree). The tile's budgets count from its reference register\
 %s, whose clock arrives at %.3f ns in the tile." $latency $tile_mean $tile_start $reference $reference_arrival]
note "An input's figure is its latest arrival (setup) at the tile pin, less that mean."
note [format "An output's figure is its earliest setup required time at the tile pin, less that mean,\
 plus the tile's %.3f ns setup uncertainty, which the tile's own budget keeps inside." $uncertainty]
note [format "The top's own mean clock arrival at its registers is %.3f ns in func mode." [dict get $top_mean func]]
note ""

# State the own rules
both "Own rules"
set limits {}
dict for {name port} $tile_ports {
    set class [dict get $port class]
    if {$class in {rst_n scan_en} && ![dict exists $limits $class]} {
        dict set limits $class [format "arrival <= %.3f" [dict get $port budget]]
    }
    if {$class eq "scan_in" && ![dict exists $limits $class]} {
        dict set limits $class [format "arrival <= %.3f (shift period less %.3f inside)" \
            [expr {$shift_period - [dict get $inside $name]}] [dict get $inside $name]]
    }
}
set rules [list \
    rst_n func [dict get $limits rst_n] \
        "The core reset is released through the top's synchronizer on clk, and the tile's recovery checks count from the same budget. Its assertion is asynchronous. In shift mode scan_mode passes the rst_n port straight through, which the top bounds with its own set_max_delay." \
    scan_en free [dict get $limits scan_en] \
        "Both sign-off modes hold scan_en constant, so neither times it. The layout leaves it free at the core clock, where both levels give it a budget, and it is timed there." \
    scan_in shift [dict get $limits scan_in] $scan_budget_reason \
    path_kind none "no arrival in any mode, tied to the instance's kind" \
        "path_kind selects the tile's path kind and is tied at the top, so no path starts there. Its tie cell must give [join [lmap {instance kind} $kinds {string cat $instance " " $kind}] {, }]."]
foreach {port mode rule reason} $rules {
    both [format "  %-10s %-6s %s" $port $mode $rule]
    note "             $reason"
}
dict for {name port} $tile_ports {
    if {[dict get $port class] ne "scan_in"} continue
    set slack [dict get $port slack]
    if {![is_time $slack]} {
        failure "tile: no timed path from $name with scan_en free"
    } else {
        both [format "  tile's worst setup slack from %s with scan_en free: %.3f ns" $name $slack]
        if {$slack < 0} {
            failure [format "tile: %s misses its inside share by %.3f ns, so the shift rule does not hold" $name [expr {-$slack}]]
        }
    }
}
both ""

# Judge every port of every instance
set summaries {}
set judged 0
foreach instance $instances {
    set means {}
    foreach mode $modes {
        lassign [dict get $clock $mode $instance] early late
        dict set means $mode [expr {($early + $late) / 2 + $latency}]
    }
    note [format "%s, clock at the tile's registers %.3f ns (func)" $instance [dict get $means func]]
    note [format "  %-14s %-14s %-6s %12s %12s  %s" Port Class Mode Figure Limit Result]
    set worst_arrival {-1e9 -}
    set worst_required {1e9 -}
    set own 0
    set own_passed 0
    set misses 0
    dict for {name port} [lsort -dictionary -stride 2 $tile_ports] {
        set class [dict get $port class]
        if {$class eq "clock"} continue
        set share [dict get $inside $name]
        switch $class {
            data - control - configuration - rst_n { set mode func }
            scan_en { set mode free }
            scan_in { set mode shift }
            path_kind { set mode none }
            output { set mode func }
        }
        set figure -
        set limit -
        set result pass

        if {$class eq "path_kind"} {
            if {![dict exists $kinds $instance] || ![dict exists $tie_cells [dict get $kinds $instance]]} {
                error_line "no path kind 0 or 1 given for $instance"
                incr misses
                continue
            }
            set wanted [dict get $tie_cells [dict get $kinds $instance]]
            set cell [dict get $pins func $instance $name cell]
            set timed {}
            foreach timing_mode $modes {
                if {[is_time [dict get $pins $timing_mode $instance $name arrival]]} {
                    lappend timed $timing_mode
                }
            }
            if {[llength $timed] > 0} {
                set result FAIL
                failure "$instance $name has an arrival in [join $timed {, }] mode"
            } elseif {$cell ne $wanted} {
                set result FAIL
                failure "$instance $name is driven by $cell, not $wanted"
            }
            set figure $cell
            set limit $wanted
            incr own
            incr own_passed [expr {$result eq "pass"}]
        } elseif {$class eq "output"} {
            set required [dict get $pins func $instance $name required]
            if {![is_time $required]} {
                error_line "func: no required time at $instance/$name"
                incr misses
                continue
            }
            set figure [expr {$required - [dict get $means func] + $uncertainty}]
            set limit $share
            if {$figure < $limit} {
                set result FAIL
                failure [format "%s %s required %.3f ns leaves the tile less than %.3f ns" $instance $name $figure $limit]
            }
            if {$figure < [lindex $worst_required 0]} {
                set worst_required [list $figure $name]
            }
        } else {
            set arrival [dict get $pins $mode $instance $name arrival]
            if {![is_time $arrival]} {
                error_line "$mode: no arrival at $instance/$name"
                incr misses
                continue
            }
            set figure [expr {$arrival - [dict get $means $mode]}]
            set limit [expr {$class eq "scan_in" ? $shift_period - $share : [dict get $port budget]}]
            if {$figure > $limit} {
                set result FAIL
                failure [format "%s %s arrival %.3f ns over %.3f ns (%s mode)" $instance $name $figure $limit $mode]
            }
            if {$class in {data control configuration}} {
                if {$figure > [lindex $worst_arrival 0]} {
                    set worst_arrival [list $figure $name]
                }
            } else {
                incr own
                incr own_passed [expr {$result eq "pass"}]
            }
        }
        incr judged
        if {$result ne "pass"} {
            incr misses
        }
        if {[is_time $figure]} {
            set figure [format %.3f $figure]
        }
        if {[is_time $limit]} {
            set limit [format %.3f $limit]
        }
        note [format "  %-14s %-14s %-6s %12s %12s  %s" $name $class $mode $figure $limit $result]
    }
    note ""
    lappend summaries [format "%s: worst arrival %.3f ns at %s, earliest required %.3f ns at %s, own rules met %d of %d, %d ports, %s" \
        $instance {*}$worst_arrival {*}$worst_required $own_passed $own [dict size $tile_ports] \
        [expr {$misses == 0 ? "PASS" : "FAIL"}]]
}

# Sum up
both "Summary"
foreach line $summaries {
    both "  $line"
}
if {[llength $errors] + [llength $failures] > 0} {
    both "tile-ports: FAIL, [count [llength $failures] failure] and [count [llength $errors] error] in $judged ports"
} else {
    both "tile-ports: PASS, $judged ports of [llength $instances] tiles within their budgets"
}
close $report
exit [expr {[llength $errors] + [llength $failures] > 0}]
