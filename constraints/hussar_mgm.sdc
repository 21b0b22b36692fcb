# hussar-mgm top constraints

# Select the mode
# Sign-off sets SIGNOFF_MODE to func or shift. The flow runs without it and
# gets the func clocks with scan_en left free, so that the scan data pins keep
# their checks and shift paths are repaired for hold as well.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} else {
    set mode func
}
set core_period [dict get {func 8.333 shift 40.0} $mode]
set ring_period 40.0

# Bound crossings and asynchronous inputs by the functional core period, in
# shift mode too
set crossing_bound 8.333

# Find the registers of a crossing
# The RTL names are matched after flattening, where ? stands for the
# hierarchy separator. A pattern that finds nothing is an error, so that a
# renamed register cannot drop its bound without notice.
proc crossing_cells {pattern} {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] == 0} {
        error "hussar_mgm.sdc: no cell matches $pattern"
    }
    return $cells
}

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Configuration ring clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.3 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test mode
set test_value 0
if {[info exists ::SIGNOFF_MODE]} {
    set test_value [dict get {func 0 shift 1} $mode]
    # scan_en is 0 in function and 1 while the chains shift.
    set_case_analysis $test_value [get_ports scan_en]
} else {
    # The flow leaves scan_en free on the core clock's budget. Its paths into
    # the ring's flops would be timed against the common edge of two unrelated
    # clocks, so they are cut. Both sign-off modes hold scan_en constant.
    set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]
}
# scan_mode passes both resets straight through their synchronizers, which
# only the test modes want.
set_case_analysis $test_value [get_ports scan_mode]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# West stream from the rectifier
set west_inputs [get_ports {in_phase in_tdata* in_tvalid in_tuser in_tlast}]
set_input_delay {*}$core_outside -max 4.0 $west_inputs
set_input_delay {*}$core_outside -min 0.0 $west_inputs
set_output_delay {*}$core_outside -max 4.0 [get_ports in_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports in_tready]

# East stream to the post-filter
set east_outputs [get_ports out_t*]
set_output_delay {*}$core_outside -max 4.4 $east_outputs
set_output_delay {*}$core_outside -min 0.0 $east_outputs

# Configuration ring
set ring_inputs [get_ports {ring_in ring_shift ring_update}]
set_input_delay {*}$ring_outside -max 20.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 20.0 [get_ports ring_out]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_out]

# Scan ports take half the period of their chain's clock
# Bit 13 is the ring clock's chain and every other bit a core chain. scan_en
# gets the same budget so that the flow times it while it is free.
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set bit 0} {$bit < 13} {incr bit} {
    lappend core_scan_inputs {*}[get_ports "scan_in\[$bit\]"]
    lappend core_scan_outputs {*}[get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$core_outside -max [expr {$core_period / 2}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {$core_period / 2}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$ring_outside -max [expr {$ring_period / 2}] [get_ports {scan_in[13]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[13]}]
set_output_delay {*}$ring_outside -max [expr {$ring_period / 2}] [get_ports {scan_out[13]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[13]}]

# Ring to core crossing
set held [crossing_cells u_config_ring?held*]
set copy [crossing_cells u_config_sync?config_copy*]
# An update changes the held register two core cycles before the copy, and a
# ring reset that clears it during the copy is seen by the core before the
# copy becomes the pending configuration, so one core period bounds the path.
set_max_delay $crossing_bound -ignore_clock_latency -from $held -to $copy
# The two clocks are asynchronous, so the copy has no hold check.
set_false_path -hold -from $held -to $copy

set toggle [crossing_cells u_config_ring?toggle*]
set toggle_first [crossing_cells u_config_sync?u_toggle_sync?first_stage*]
# The toggle must reach the first stage of its synchronizer within one core
# period.
set_max_delay $crossing_bound -ignore_clock_latency -from $toggle -to $toggle_first
# The first stage samples an asynchronous toggle and has no hold check.
set_false_path -hold -from $toggle -to $toggle_first

set ring_release [crossing_cells u_ring_reset_sync?stages*]
set ring_release_first [crossing_cells u_config_sync?u_ring_reset_sync?first_stage*]
# The ring reset must reach the first stage of its core-side synchronizer
# within half a core period. A copy that its assertion tears is then seen by
# the next core edge, whatever the copy's hold window and the skew between the
# two flops, before the copy becomes the pending configuration. The assertion
# leaves the reset synchronizer by its clear arc, which the timer does not
# trace, along the same wire as this release path.
set_max_delay [expr {$crossing_bound / 2}] -ignore_clock_latency -from $ring_release -to $ring_release_first
# The first stage samples an asynchronous release and has no hold check.
set_false_path -hold -from $ring_release -to $ring_release_first

# Asynchronous resets
# Check that both reset synchronizers exist
crossing_cells u_core_reset_sync?stages*
crossing_cells u_ring_reset_sync?stages*
set async_resets [get_ports {rst_n ring_rst_n}]
# rst_n and ring_rst_n are asserted at any time and released through their
# synchronizers, or passed straight on with scan_mode high. One core period
# bounds their paths into the synchronizers and the bypass.
set_max_delay $crossing_bound -ignore_clock_latency -from $async_resets
# An asynchronous assertion has no hold check.
set_false_path -hold -from $async_resets
