# Aggregation tile constraints

# Select the mode
# Sign-off sets SIGNOFF_MODE to func or shift. The flow runs without it and
# gets the func clock with scan_en left free, so that shift paths are timed
# and repaired for hold as well.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} else {
    set mode func
}
set core_period [dict get {func 8.333 shift 40.0} $mode]

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test mode
if {[info exists ::SIGNOFF_MODE]} {
    # scan_en is 0 in function and 1 while the chains shift.
    set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]
}

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets
# Every data port of the tile is registered next to its pin and gets 6.0 ns
# outside, counted from the mean clock arrival at the tile's registers. At
# 8.333 ns that leaves the tile 2.03 ns with the uncertainty, and the routed
# top uses at most 4.04 ns of the 6.0 ns on any tile port.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 6.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 6.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
