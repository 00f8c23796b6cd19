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
if {$mode eq "shift"} {
    # Scan shift holds the scan enable and test mode high for the whole shift, so neither switches in this mode.
    set_case_analysis 1 [get_ports {scan_en test_mode}]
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
# The tester drives test mode and chains 0 to 7 from core_clk and chain 8 from apb_clk. The scan enable reaches
# every flop of the die, so its buffer tree takes most of the fast period and only 100 ps are left outside.
set_input_delay {*}$core_outside -max 100 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set core_chains {}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend core_chains $chain
}
set core_test_inputs [get_ports [concat test_mode [lmap chain $core_chains {string cat "scan_in\[$chain\]"}]]]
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
# Every path between apb_clk and core_clk belongs to the request and acknowledge handshake: single bits enter
# a two-flop synchronizer, and settings and status are held while the handshake qualifies them. The bound
# keeps the skew between held bits below one core cycle, and hold has no meaning between asynchronous clocks.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# ASYNCHRONOUS RESETS
# core_rst_n and apb_rst_n assert asynchronously and are released through a two-flop synchronizer in their
# own domain (bypassed by test_mode), so they are bounded like a crossing and have no hold requirement.
set reset_inputs [get_ports {core_rst_n apb_rst_n}]
set_max_delay -ignore_clock_latency 1000 -from $reset_inputs
set_false_path -hold -from $reset_inputs
