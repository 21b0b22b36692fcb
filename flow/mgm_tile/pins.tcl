# Tile pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] dx] / double($dbu)}]
set center [expr {$width / 2.0}]

# Sort the lane buses by lane
# Lane i owns bits [w*i+w-1:w*i] of each bus, w being the bus's bits per lane.
set lane_count 0
set others {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set lane -1
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        foreach pair $::env(FLOOR_PIN_LANES) {
            lassign $pair lane_bus bits
            if {$bus eq $lane_bus} {
                set lane [expr {$bit / $bits}]
            }
        }
    }
    if {$lane >= 0} {
        lappend lane_pins($lane) $name
        set lane_count [expr {max($lane_count, $lane + 1)}]
    } elseif {$name ne $::env(FLOOR_PIN_CENTER)} {
        lappend others $name
    }
}

# Spread the lanes west to east
# The control pins take a band in the middle of the north edge, and the lanes
# share what is left on either side of it.
set corner 10.0
set band 30.0
set half [expr {$lane_count / 2}]
set lane_width [expr {($center - $band - $corner) / $half}]
for {set lane 0} {$lane < $lane_count} {incr lane} {
    if {$lane < $half} {
        set start [expr {$corner + $lane * $lane_width}]
    } else {
        set start [expr {$center + $band + ($lane - $half) * $lane_width}]
    }
    set end [expr {$start + $lane_width}]
    set_io_pin_constraint -pin_names $lane_pins($lane) -region [format "top:%.2f-%.2f" $start $end]
}

# Keep control pins and the clock in the middle
set_io_pin_constraint -pin_names $others \
    -region [format "top:%.2f-%.2f" [expr {$center - $band}] [expr {$center + $band}]]
set_io_pin_constraint -pin_names $::env(FLOOR_PIN_CENTER) \
    -region [format "top:%.2f-%.2f" [expr {$center - 2.0}] [expr {$center + 2.0}]]
puts "Pins: $lane_count lanes of [format %.1f $lane_width] um, [llength $others] control pins"
