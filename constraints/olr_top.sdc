source /opt/signoff/sdc.tcl

# CORE CLOCK
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# APB CLOCK
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# Until the tree is built, setup also carries the 100 ps of skew allowed across the tiles and about 25 ps
# of clock OCV.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
} else {
    set_clock_uncertainty -setup 155 [all_clocks]
}

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The kit ships the SRAM with one typical view only, so it carries 10% on each side.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# TEST MODES
# Scan enable and test mode are static in each mode and change only while the tester holds the clocks, so the
# scan enable feedthrough across the eight tiles is never timed as a one-cycle path.
if {$mode eq "shift"} {
    # Scan shift holds both high for the whole shift.
    set_case_analysis 1 [get_ports {scan_en test_mode}]
} else {
    # Functional operation holds both low.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# LINK INPUTS
set core_outside [at_mean_arrival core_clk]
set link_inputs [get_ports in_*]
set_input_delay {*}$core_outside -max 400 $link_inputs
set_input_delay {*}$core_outside -min 0 $link_inputs

# LIST OUTPUTS
set list_outputs [get_ports out_*]
set_output_delay {*}$core_outside -max 500 $list_outputs
set_output_delay {*}$core_outside -min 0 $list_outputs

# APB
set apb_outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# TEST PORTS
# The tester drives scan enable, test mode and chains 0 to 7 from core_clk, chain 8 from apb_clk.
set core_chains {}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend core_chains $chain
}
set core_test_inputs [get_ports [concat scan_en test_mode [lmap chain $core_chains {string cat "scan_in\[$chain\]"}]]]
set_input_delay {*}$core_outside -max 300 $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set core_test_outputs [get_ports [lmap chain $core_chains {string cat "scan_out\[$chain\]"}]]
set_output_delay {*}$core_outside -max 300 $core_test_outputs
set_output_delay {*}$core_outside -min 0 $core_test_outputs
set_input_delay {*}$apb_outside -max 3000 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_outside -max 3000 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[8]}]

# CLOCK CROSSINGS
# Every path from apb_clk to core_clk belongs to the request and acknowledge handshake. Single bits enter a
# two-flop synchronizer, and the settings are held while the handshake qualifies them. The bound keeps the skew
# between held bits below one core cycle.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks apb_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Acknowledge, core status and load_busy return to apb_clk by the same handshake and get the same bound.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks apb_clk]
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# ASYNCHRONOUS RESETS
set reset_inputs [get_ports {core_rst_n apb_rst_n}]
# core_rst_n and apb_rst_n assert asynchronously and are released through a two-flop synchronizer in their own
# domain (bypassed by test_mode), so they are bounded like a crossing.
set_max_delay -ignore_clock_latency 1000 -from $reset_inputs
# An asynchronous reset has no hold requirement at the pins.
set_false_path -hold -from $reset_inputs
