# Routed net lengths of a layout

set def_file $::env(LENGTHS_DEF)
set table_file $::env(LENGTHS_TABLE)

# Stop on a missing input
foreach file [concat $::env(LENGTHS_LEFS) $def_file] {
    if {![file readable $file]} {
        puts "lengths: ERROR missing $file"
        exit 1
    }
}

# Read the routed layout
foreach lef $::env(LENGTHS_LEFS) {
    read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Sum the centre lines of a net's routed segments
proc wire_length {wire} {
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set total 0
    while {[$paths getNextPath $path]} {
        set point [$path cget -point]
        set x [$point getX]
        set y [$point getY]
        while {[$paths getNextShape $shape]} {
            set next [$shape cget -point]
            set total [expr {$total + abs([$next getX] - $x) + abs([$next getY] - $y)}]
            set x [$next getX]
            set y [$next getY]
        }
    }
    return $total
}

# Write one line a routed net
# Supply nets are special wires and stay out of the table.
set table [open $table_file.new w]
set routed 0
set total 0.0
set longest ""
set longest_length -1.0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set length [expr {[wire_length $wire] / $dbu}]
    puts $table [format "%s\t%.3f" [$net getName] $length]
    incr routed
    set total [expr {$total + $length}]
    if {$length > $longest_length} {
        set longest [$net getName]
        set longest_length $length
    }
}
close $table

# Refuse a layout without routes
if {$routed == 0} {
    file delete $table_file.new
    puts "lengths: FAIL no routed net in $def_file"
    exit 1
}
file rename -force $table_file.new $table_file
puts [format "lengths: PASS %d routed nets of %s, %.0f um in all, longest %.1f um (%s)" \
    $routed [$block getName] $total $longest_length $longest]
exit 0
