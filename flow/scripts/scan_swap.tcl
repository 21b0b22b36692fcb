# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set twins [dict create {*}$::env(SCAN_FLOP_MAP)]

# Find the scan enable
set enable_port [$block findBTerm $::env(SCAN_ENABLE)]
if {$enable_port eq "NULL"} {
    error "scan swap: no port $::env(SCAN_ENABLE)"
}
set enable [$enable_port getNet]

# Replace each flop by its scan twin
# The twin has extra pins, so the master can't simply be swapped. A new
# instance of the same name takes over every connection of the old one.
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $twins $plain]} continue
    set master [$db findMaster [dict get $twins $plain]]
    if {$master eq "NULL"} {
        error "scan swap: no master [dict get $twins $plain]"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm $::env(SCAN_ENABLE_PIN)] connect $enable
    incr swapped
}

# Report the count
puts "Scan swap: $swapped flops replaced by their scan twins"
if {$swapped == 0} {
    error "scan swap: no flop matched SCAN_FLOP_MAP"
}
