# Synthesis with gatesyn

set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_OUT)
set reports [file dirname $netlist]
set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell

# Read the slow corner and the kit's LEF
# Without the technology LEF the wire estimate falls back to the library's
# wire load model, which inflates large IHP blocks.
read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef -tech $cells/lef/sg13g2_tech.lef
read_lef $cells/lef/sg13g2_stdcell.lef

# Read the macros' views after the cells
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}

# Bar cells that the layout must not receive
# Scan flops are swapped in after the floorplan, so synthesis must not use
# them as mux flops. The rest follow the platform's own list.
set_dont_use {sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll*}

set_thread_count $::env(SYNTH_THREADS)

# Keep registers as written
# Sign-off pairs registers by name with the RTL, and a register may not hold
# its complement, so equal and constant registers stay.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Name the resets
# Without them gatesyn guesses the reset from the inputs (FLOW-051).
set_reset_inputs $::env(SYNTH_RESETS)

# Keep the hierarchy where asked
if {$::env(SYNTH_KEEP_MODULES) ne ""} {
    set_keep_hierarchy {*}$::env(SYNTH_KEEP_MODULES)
}

# Read the design
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}$::env(SYNTH_RTL)
link_design $top

# Hold the instantiated kit cells
# The clock gates and the reset bypass muxes come from the RTL and must reach
# the layout unchanged.
set kit_cells [get_cells -hierarchical -filter "ref_name =~ sg13g2_*"]
if {[llength $kit_cells] > 0} {
    set_dont_touch $kit_cells
}

# Read the constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build the netlist
synthesize
write_netlist $netlist

# Write the reports
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 20 -format end > $reports/endpoints.txt
report_checks -path_count 5 > $reports/paths.txt
report_results
