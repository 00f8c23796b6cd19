source [file join [file dirname [info script]] .. platform.tcl]
set_thread_count 8
set build [expr {[info exists ::env(TILE_BUILD)] ? $::env(TILE_BUILD) : "build/olr_tile"}]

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

# CLOCK ARRIVAL TARGETS
# E0 is clocked 10 to 20 ps before E3 at every corner, and every port flop stays within 15 ps of the mean of all
# flops. E0 and E3 are each balanced on their own, two delay cells ahead of the E3 gate set the lead, and the
# other subtrees are then moved to the midpoint between the E0 and E3 means.

proc clock_group {pin} {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[string match e0_* $name]} {
        return E0
    } elseif {[string match casc_out* $name]} {
        return E3
    }
    return core
}

proc driver_of {pin} {
    return [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
}

proc clock_input {cell} {
    if {[string match ICG* [get_property $cell ref_name]]} {
        return [get_pins -of_objects $cell -filter "name == CLK"]
    }
    return [get_pins -of_objects $cell -filter "direction == input"]
}

# The arrivals are taken at each corner without its 5% derate: late ones at SS and early ones at FF.
proc slow_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins] / 1.05}]
}

proc fast_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_min_rise]}]
    }
    return [expr {$total / [llength $pins] / 0.95}]
}

# FLOPS BY SUBTREE
# Every flop is listed under each clock buffer above it up to its clock gate. The ungated register tree starts
# from a chain of latency buffers on the clock port, and its root is the highest buffer that no gated flop
# shares.
set flop_pins [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"]
set below [dict create]
set depth [dict create]
set shared [dict create]
set subtree_of [dict create]
foreach pin $flop_pins {
    set path {}
    set gate ""
    set cell [driver_of $pin]
    while {$cell ne {}} {
        set name [get_full_name $cell]
        if {[string match ICG* [get_property $cell ref_name]]} {
            set gate $name
            break
        }
        lappend path $name
        set cell [driver_of [clock_input $cell]]
    }
    dict set subtree_of $pin [list $gate $path]
    while {$gate ne "" && $cell ne {}} {
        set cell [driver_of [clock_input $cell]]
        if {$cell ne {}} {
            dict set shared [get_full_name $cell] 1
        }
    }
}
set subtrees [dict create]
dict for {pin entry} $subtree_of {
    lassign $entry gate path
    if {$gate eq ""} {
        set path [lmap name $path {expr {[dict exists $shared $name] ? [break] : $name}}]
        set gate [lindex $path end]
        dict set subtree_of $pin [list $gate $path]
    }
    dict lappend subtrees $gate $pin
    set level 0
    foreach name $path {
        dict lappend below $name $pin
        incr level
        if {![dict exists $depth $name] || [dict get $depth $name] < $level} {
            dict set depth $name $level
        }
    }
}

set e0_pins [lmap pin $flop_pins {expr {[clock_group $pin] eq "E0" ? $pin : [continue]}}]
set e3_pins [lmap pin $flop_pins {expr {[clock_group $pin] eq "E3" ? $pin : [continue]}}]
set e3_gate [get_full_name [get_cells -of_objects [get_pins u_gate_e3*/CLK]]]
set e0_gate [get_full_name [get_cells -of_objects [get_pins u_gate_e0*/CLK]]]

# One delay cell ahead of the E3 gate sets the lead, and a second one goes in front of it only where no single
# cell gives a lead inside the window (see E3 DELAY CELLS below).
proc add_e3_delay {name} {
    set pin [clock_input [get_cells [expr {$::e3_delay eq {} ? $::e3_gate : [lindex $::e3_delay 0]}]]]
    set location [[sta::sta_to_db_pin $pin] getAvgXY]
    insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_L \
        -buffer_name $name -net_name ${name}_net \
        -location [list [ord::dbu_to_microns [lindex $location 1]] [ord::dbu_to_microns [lindex $location 2]]]
    set ::e3_delay [linsert $::e3_delay 0 [get_full_name [driver_of $pin]]]
}
set e3_delay {}
add_e3_delay e3_clock_delay

# SIZING
# A size change re-estimates only the nets of the changed cell, and those come out a few ps faster than in a
# full estimate, which also shifts the sibling cells. Each trial is therefore read as a change against the same
# cell's own trial at its present size, and added to the arrival of a full estimate. A size that gives the
# flops a clock slew over 60 ps at SS is passed over, which keeps them under the 60 ps limit at TT.
proc size_cell {name pins base cells cost} {
    set cell [get_cells $name]
    set present [get_property [get_lib_cells -of_objects $cell] name]
    if {$present ni $cells} {
        lappend cells $present
    }
    set trials [dict create]
    foreach size $cells {
        replace_cell $cell $size
        set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
        dict set trials $size [list [slow_arrival $pins] [fast_arrival $pins] $slew]
    }
    lassign [dict get $trials $present] slow_now fast_now
    set best {}
    dict for {size trial} $trials {
        lassign $trial slow fast slew
        if {$slew > 60.0 && $size ne $present} continue
        set error [apply $cost [expr {[lindex $base 0] + $slow - $slow_now}] [expr {[lindex $base 1] + $fast - $fast_now}]]
        if {$best eq {} || $error < [lindex $best 1]} {
            set best [list $size $error]
        }
    }
    replace_cell $cell [lindex $best 0]
    return [lindex $best 0]
}

# Buffers nearer the gate go first, and the parasitics are estimated afresh before every level.
proc balance {gates targets passes} {
    set cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
        BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    set levels [lsort -unique -integer -decreasing [dict values $::depth]]
    for {set pass 0} {$pass < $passes} {incr pass} {
        foreach level $levels {
            estimate_parasitics -placement
            set work {}
            dict for {name pins} $::below {
                set gate [lindex [dict get $::subtree_of [lindex $pins 0]] 0]
                if {$name eq $gate || $gate ni $gates || [dict get $::depth $name] != $level} continue
                lappend work $name $pins $gate [list [slow_arrival $pins] [fast_arrival $pins]]
            }
            foreach {name pins gate base} $work {
                set target [dict get $targets $gate]
                size_cell $name $pins $base $cells [list {slow fast} "expr {abs(\$slow - $target)}"]
            }
        }
    }
    estimate_parasitics -placement
}

# E0 AND E3 BALANCE
estimate_parasitics -placement
set e0_target [slow_arrival [dict get $subtrees $e0_gate]]
set e3_target [slow_arrival [dict get $subtrees $e3_gate]]
balance [list $e0_gate $e3_gate] [dict create $e0_gate $e0_target $e3_gate $e3_target] 3

# E3 DELAY CELLS
# The delay cells are mostly of the fast flavour, whose delay grows least from FF to SS, and one cell on a
# clock net does not crowd the pins. The lead read here moves after extraction by an amount that depends on the
# layout: release 1.0's tile lost 5.9 ps at SS and 1.8 ps at FF, and run 21's, with one delay cell per hold
# repair, kept it at SS and gained 1.1 ps at FF; run 21's amounts are applied. Run 21 had two cells in series,
# and even its fastest pair (two BUFx6f_SL) led by 23.2 ps at SS, over the 20 ps of the window. So one cell
# is tried first, in each size, and a second goes in front of it only where no single cell lands inside the
# window at both corners; the choice with the most room inside the 10 to 20 ps window at both corners is kept.
# As in the sizing, each trial is read as a change against the present cells.
set delay_cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx2_ASAP7_75t_L
    BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set extraction_shift {SS 0.0 FF 1.1}
proc delay_trials {choices} {
    set e0_slow [slow_arrival $::e0_pins]
    set e0_fast [fast_arrival $::e0_pins]
    set e3_slow [slow_arrival $::e3_pins]
    set e3_fast [fast_arrival $::e3_pins]
    set trials {}
    foreach choice $choices {
        foreach name $::e3_delay cell $choice {
            replace_cell [get_cells $name] $cell
        }
        lappend trials [list $choice [slow_arrival $::e3_pins] [fast_arrival $::e3_pins]]
    }
    foreach name $::e3_delay {
        replace_cell [get_cells $name] BUFx2_ASAP7_75t_L
    }
    set slow_now [slow_arrival $::e3_pins]
    set fast_now [fast_arrival $::e3_pins]
    set best {}
    foreach trial $trials {
        lassign $trial choice slow fast
        set slow [expr {$e3_slow + $slow - $slow_now - $e0_slow + [dict get $::extraction_shift SS]}]
        set fast [expr {$e3_fast + $fast - $fast_now - $e0_fast + [dict get $::extraction_shift FF]}]
        set room [tcl::mathfunc::min [expr {$slow - 10}] [expr {20 - $slow}] [expr {$fast - 10}] [expr {20 - $fast}]]
        if {$best eq {} || $room > [lindex $best 1]} {
            set best [list $choice $room $slow $fast]
        }
    }
    return $best
}
estimate_parasitics -placement
set best [delay_trials [lmap cell $delay_cells {list $cell}]]
puts [format "E3 delay, one cell %s: expected lead %.1f ps at SS and %.1f ps at FF after extraction" \
    [lindex $best 0] {*}[lrange $best 2 3]]
if {[lindex $best 1] < 0.0} {
    add_e3_delay e3_clock_delay_first
    estimate_parasitics -placement
    set pairs {}
    foreach first $delay_cells {
        foreach second $delay_cells {
            lappend pairs [list $first $second]
        }
    }
    set best [delay_trials $pairs]
}
foreach name $e3_delay cell [lindex $best 0] {
    replace_cell [get_cells $name] $cell
}
puts [format "E3 delay cells %s: expected lead %.1f ps at SS and %.1f ps at FF after extraction" \
    [join [lindex $best 0] " and "] {*}[lrange $best 2 3]]
estimate_parasitics -placement
puts [format "Lead before extraction: %.1f ps at SS, %.1f ps at FF" [expr {[slow_arrival $e3_pins] - [slow_arrival $e0_pins]}] \
    [expr {[fast_arrival $e3_pins] - [fast_arrival $e0_pins]}]]

# OTHER SUBTREES
# The midpoint between the E0 and E3 means puts the mean of all flops there and leaves E0 and E3 the same room
# on either side.
set middle [expr {([slow_arrival $e0_pins] + [slow_arrival $e3_pins]) / 2}]
set others [lmap gate [dict keys $subtrees] {expr {$gate in [list $e0_gate $e3_gate] ? [continue] : $gate}}]
balance $others [dict create {*}[concat {*}[lmap gate $others {list $gate $middle}]]] 2
detailed_placement
estimate_parasitics -placement

foreach corner {slow fast} {
    set line [format "%s arrival:" [string totitle $corner]]
    dict for {gate pins} $subtrees {
        append line [format " %s %.1f (%d)" $gate [${corner}_arrival $pins] [llength $pins]]
    }
    puts "$line, all flops [format %.1f [${corner}_arrival $flop_pins]] ps"
}

# SCAN ENABLE
# The scan enable reaches every flop and clock gate straight from its port, because port buffering passes over
# an input under case analysis. It gets a buffer at the port here, and its tree before global routing.
set enable_loads [get_pins -of_objects [get_nets scan_en_in] -filter "direction == input"]
insert_buffer -net [get_nets scan_en_in] -load_pins $enable_loads -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name scan_enable_buffer -net_name scan_enable

# FUNCTIONAL REPAIR
# Hold keeps a margin of 6 ps, because hold inside a block reads a few ps worse in flat timing at the top. Hold
# repair alone may use the kit's RVT delay cells, which the platform bars with the other fractional sizes: one
# HB4 gives about the delay of three BUFx2, so an input short of 30 ps at SS takes one cell instead of a chain.
repair_design
repair_timing -setup -setup_margin 10 -sequence unbuffer,sizeup,swap,buffer,vt_swap
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 6
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
detailed_placement
estimate_parasitics -placement

# SHIFT REPAIR
# Scan shift holds scan enable high, so the scan-in paths between neighbouring flops are only timed here.
read_constraints constraints/olr_tile.shift.sdc
estimate_parasitics -placement
report_worst_slack -min -digits 1
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 6
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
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

