# CORE CLOCK
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Until the tree is built, setup also carries the tile's 80 ps of skew and about 25 ps of clock OCV.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks core_clk]
} else {
    set_clock_uncertainty -setup 135 [get_clocks core_clk]
}

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# TEST MODES
# Scan enable and test mode are static in each mode and change only while the tester holds the clocks, so the
# feedthrough across the eight tiles is never timed as a one-cycle path.
if {$mode eq "shift"} {
    # Scan shift holds both high for the whole shift.
    set_case_analysis 1 [get_ports {scan_en_in test_mode_in}]
} else {
    # Functional operation holds both low.
    set_case_analysis 0 [get_ports {scan_en_in test_mode_in}]
}

# PORT DRIVERS AND LOADS
# Each pin faces a neighbour's port buffer across the 8 um channel. The timing views leave the driver out,
# because write_timing_model would count it into every arc and the top counts its own driver again.
if {![info exists ::tile_views] || !$::tile_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Cascade, configuration chain, scan data and reset are registered on both sides of the channel. The two
# budgets add up to the period plus the neighbour's skew and OCV. For hold, the output side brings 43 ps after
# the mean edge, which its E3 clock-to-output has anyway, and the input side only its 8 ps of uncertainty.
set registered_inputs [get_ports {rst_n casc_in* cfg_in_* scan_in*}]
set registered_outputs [get_ports {casc_out* cfg_out_* scan_out*}]
set_input_delay {*}$outside -max 525 $registered_inputs
set_input_delay {*}$outside -min 0 $registered_inputs
set_output_delay {*}$outside -max 525 $registered_outputs
set_output_delay {*}$outside -min -35 $registered_outputs

# Scan enable and test mode pass through the tile from west to east. They are constant in both modes, and
# these budgets only bound the feedthrough for integration.
set test_inputs [get_ports {scan_en_in test_mode_in}]
set test_outputs [get_ports {scan_en_out test_mode_out}]
set_input_delay {*}$outside -max 350 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 350 $test_outputs
set_output_delay {*}$outside -min -35 $test_outputs
