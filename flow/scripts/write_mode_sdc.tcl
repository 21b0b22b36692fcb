# Constraints of one mode for the hand-off

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(ODB_FILE)

# Read the constraints as sign-off reads them
# The mode is chosen by SIGNOFF_MODE, and the routed tree lets the port
# budgets count from the mean clock arrival.
set ::SIGNOFF_MODE $::env(SDC_MODE)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]

# Write them with every value resolved
file mkdir [file dirname $::env(SDC_OUT)]
write_sdc -no_timestamp $::env(SDC_OUT)
puts "Constraints: $::env(SDC_OUT)"
