# Repair after the clock tree

# Read the constraints again
# Port budgets count from the mean clock arrival, which exists only once the
# tree is built. The flow has dropped SDC_FILE by now, hence FLOW_SDC.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Repair setup and hold
repair_timing_helper
detailed_placement
check_placement -verbose
