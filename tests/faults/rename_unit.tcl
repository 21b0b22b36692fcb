# Unit renamed in a copy of a database

# Rename every instance under the unit, so that no net is left in its group
foreach name {FAULT_ODB FAULT_UNIT FAULT_OUT} {
    if {![info exists ::env($name)]} {
        puts "rename_unit: ERROR $name is not set"
        exit 1
    }
}
read_db $::env(FAULT_ODB)
set prefix "$::env(FAULT_UNIT)."
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string first $prefix $name] == 0} {
        $inst rename "renamed_$name"
        incr renamed
    }
}
if {$renamed == 0} {
    puts "rename_unit: ERROR no instance under $::env(FAULT_UNIT) in $::env(FAULT_ODB)"
    exit 1
}

file mkdir [file dirname $::env(FAULT_OUT)]
write_db $::env(FAULT_OUT)
puts "rename_unit: renamed $renamed instances under $::env(FAULT_UNIT) into $::env(FAULT_OUT)"
