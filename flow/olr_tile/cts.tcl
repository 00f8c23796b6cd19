source [file join [file dirname [info script]] .. platform.tcl]
set_thread_count 8
set build build/olr_tile

# DESIGN
# The slow and the fast corner are loaded together, so that setup and hold are repaired in one pass.
define_corners SS FF
source $platform_dir/liberty_suppressions.tcl
foreach corner {SS FF} {
    foreach file [liberty_files $corner] {
        read_liberty -corner $corner $file
    }
}
read_db $build/4_place.odb
read_constraints constraints/olr_tile.func.sdc
set_platform_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# CLOCK TREE
# LVT buffers only. The four clock gates become sinks of the root tree and each gets its own subtree.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets

# Port budgets now count from the propagated clock, so the constraints are read again.
set ::clock_tree_built 1
read_constraints constraints/olr_tile.func.sdc
estimate_parasitics -placement

# E0 AHEAD OF E3
# E0 is clocked 10 to 20 ps before E3 at every corner, and both stay close to the mean of all flops. A delay
# cell ahead of E3's clock gate makes the lead, and the leaf buffers then even out each group.

proc clock_group {pin} {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[string match e0_* $name]} {
        return E0
    } elseif {[string match casc_out* $name]} {
        return E3
    }
    return core
}

proc register_clock_pins {} {
    return [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"]
}

proc late_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Size a clock buffer for the least distance between the mean arrival of the given flops and the target. A
# size change leaves the wires as they are, so each trial needs only a timing update. A size that gives the
# flops a clock slew over 60 ps at SS is passed over, which keeps them under the 60 ps limit at TT. Where every
# size does, the one with the least slew is kept.
proc size_for_arrival {buffer pins target cells} {
    set best {}
    set sharpest {}
    foreach cell $cells {
        replace_cell $buffer $cell
        set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
        if {$sharpest eq {} || $slew < [lindex $sharpest 1]} {
            set sharpest [list $cell $slew]
        }
        if {$slew > 60.0} continue
        set error [expr {abs([late_arrival $pins] - $target)}]
        if {$best eq {} || $error < [lindex $best 1]} {
            set best [list $cell $error]
        }
    }
    replace_cell $buffer [lindex [expr {$best eq {} ? $sharpest : $best}] 0]
}

proc driver_of {pin} {
    return [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
}

set e0_pins {}
set e3_pins {}
foreach pin [register_clock_pins] {
    switch [clock_group $pin] {
        E0 { lappend e0_pins $pin }
        E3 { lappend e3_pins $pin }
    }
}

# The delay cell may be a hold buffer of any flavour: one cell on a clock net does not crowd the pins, and the
# flavours differ in how much their delay grows from FF to SS. The cell with the most room inside the window at
# both corners is kept. Late arrivals are those at SS and early ones those at FF, each with its 5% derate taken
# out. Routed clock wires are faster than this estimate, and on an earlier run the lead lost 5.8 ps at SS and
# 3.2 ps at FF after extraction, so those amounts are taken off here.
proc early_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_min_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

set gate_clock [get_pins u_gate_e3*/CLK]
set location [[sta::sta_to_db_pin $gate_clock] getAvgXY]
insert_buffer -net [get_nets -of_objects $gate_clock] -load_pins $gate_clock -buffer_cell BUFx2_ASAP7_75t_L \
    -buffer_name e3_clock_delay -net_name e3_clock_delay_net \
    -location [list [ord::dbu_to_microns [lindex $location 1]] [ord::dbu_to_microns [lindex $location 2]]]
estimate_parasitics -placement
set delay_cell [driver_of $gate_clock]
set best {}
foreach cell {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_L
              HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_L} {
    replace_cell $delay_cell $cell
    set slow [expr {([late_arrival $e3_pins] - [late_arrival $e0_pins]) / 1.05 - 5.8}]
    set fast [expr {([early_arrival $e3_pins] - [early_arrival $e0_pins]) / 0.95 - 3.2}]
    set room [tcl::mathfunc::min [expr {$slow - 10}] [expr {20 - $slow}] [expr {$fast - 10}] [expr {20 - $fast}]]
    puts [format "E3 delay cell %s: expected lead %.1f ps at SS, %.1f ps at FF" $cell $slow $fast]
    if {$best eq {} || $room > [lindex $best 1]} {
        set best [list $cell $room]
    }
}
replace_cell $delay_cell [lindex $best 0]
set lead [expr {[late_arrival $e3_pins] - [late_arrival $e0_pins]}]

# Every leaf buffer, or clock gate where it drives flops itself, is then sized so that its flops arrive at
# their group's target: E0 at the E0 mean, E3 one lead later, and all other flops a little past halfway, which
# centres the mean of all flops between E0 and E3 because the E2 gate is faster than the rest. A leaf whose
# flops are mixed (the ungated ones) counts as core. The targets follow the E0 mean, which rises as its early
# leaves are slowed, so sizing runs three times.
set leaves [dict create]
foreach pin [register_clock_pins] {
    set driver [driver_of $pin]
    if {[regexp {^(BUF|ICG)} [get_property $driver ref_name]]} {
        dict lappend leaves [get_full_name $driver] $pin
    }
}
set leaf_group [dict create]
set e0_leaf_pins {}
dict for {driver pins} $leaves {
    set groups [lsort -unique [lmap pin $pins {clock_group $pin}]]
    dict set leaf_group $driver [expr {[llength $groups] == 1 ? $groups : "core"}]
    if {$groups eq "E0"} {
        lappend e0_leaf_pins {*}$pins
    }
}
set buffer_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set gate_cells {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
for {set pass 0} {$pass < 3} {incr pass} {
    set e0_mean [late_arrival $e0_leaf_pins]
    set target [dict create E0 $e0_mean core [expr {$e0_mean + 0.6 * $lead}] E3 [expr {$e0_mean + $lead}]]
    dict for {driver pins} $leaves {
        set cell [get_cells $driver]
        set cells [expr {[string match ICG* [get_property $cell ref_name]] ? $gate_cells : $buffer_cells}]
        size_for_arrival $cell $pins [dict get $target [dict get $leaf_group $driver]] $cells
    }
}
detailed_placement
estimate_parasitics -placement
puts [format "Late arrival at SS: E0 %.1f ps, E3 %.1f ps, all flops %.1f ps" [late_arrival $e0_pins] \
    [late_arrival $e3_pins] [late_arrival [register_clock_pins]]]

# SCAN ENABLE
# The scan enable reaches every flop and clock gate straight from its port, because port buffering passes over
# an input under case analysis. It gets a buffer at the port here, and its tree before global routing.
set enable_loads [get_pins -of_objects [get_nets scan_en_in] -filter "direction == input"]
insert_buffer -net [get_nets scan_en_in] -load_pins $enable_loads -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name scan_enable_buffer -net_name scan_enable

# FUNCTIONAL REPAIR
# Hold keeps a margin of 6 ps, because hold inside a block reads a few ps worse in flat timing at the top.
repair_design
repair_timing -setup -setup_margin 10 -sequence unbuffer,sizeup,swap,buffer,vt_swap
repair_timing -hold -hold_margin 6
detailed_placement
estimate_parasitics -placement

# SHIFT REPAIR
# Scan shift holds scan enable high, so the scan-in paths between neighbouring flops are only timed here.
read_constraints constraints/olr_tile.shift.sdc
estimate_parasitics -placement
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin 6
detailed_placement
optimize_mirroring

# CHECKS
read_constraints constraints/olr_tile.func.sdc
estimate_parasitics -placement
check_placement -verbose
check_constraints
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $build/5_cts.odb

# REPORTS
file mkdir $build/reports
report_cts -out_file $build/reports/cts.txt
set stream [open $build/reports/cts_summary.txt w]
foreach corner {SS FF} {
    puts $stream [format "%-24s %.2f" setup_wns_ps_$corner [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]]
    puts $stream [format "%-24s %.2f" hold_wns_ps_$corner [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}
puts $stream [format "%-24s %.2f" setup_tns_ps [sta::total_negative_slack -max]]
puts $stream [format "%-24s %.1f" cell_area_um2 [sta::format_area [rsz::design_area] 1]]
puts $stream [format "%-24s %.1f%%" utilization [expr {100.0 * [rsz::utilization]}]]
close $stream
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $build/reports/cts_setup.txt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} > $build/reports/cts_hold.txt

