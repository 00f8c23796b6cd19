source [file join [file dirname [info script]] .. platform.tcl]
set_thread_count 4
set corner $::env(CORNER)
set database $::env(TILE_CLOCK_DB)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]

# DESIGN
# The view constraints leave the port's driving cell out, so the arrivals count from the tile's clock pin,
# where the top's tree hands over. That pin sees a clock slew of about 20 ps from the top's leaf buffers.
read_libraries $corner
read_db $database
set_platform_rc
set mode func
set core_period 1000
set ::tile_views 1
set ::clock_tree_built 1
source constraints/olr_tile.sdc
set_timing_derate -early -cell_delay -net_delay 1.0
set_timing_derate -late -cell_delay -net_delay 1.0
set_input_transition 20 [get_ports core_clk]
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# ARRIVALS
set groups {all {} E0 {} E3 {}}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    set time [get_property $pin arrival_max_rise]
    if {$time eq "" || abs($time) > 1e6} {
        error "[get_full_name $pin] has no clock arrival"
    }
    dict lappend groups all $time
    set name [get_full_name $cell]
    if {[string match e0_* $name]} {
        dict lappend groups E0 $time
    } elseif {[string match casc_out* $name]} {
        dict lappend groups E3 $time
    }
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# REPORT
# One figure a line, in ps from the tile's clock pin.
set all [dict get $groups all]
foreach group {E0 E3} {
    if {[llength [dict get $groups $group]] == 0} {
        error "no $group flops found"
    }
}
puts [format "TILE %s flops %d" $corner [llength $all]]
puts [format "TILE %s earliest %.1f" $corner [tcl::mathfunc::min {*}$all]]
puts [format "TILE %s latest %.1f" $corner [tcl::mathfunc::max {*}$all]]
puts [format "TILE %s mean %.1f" $corner [mean $all]]
puts [format "TILE %s e0_mean %.1f" $corner [mean [dict get $groups E0]]]
puts [format "TILE %s e3_mean %.1f" $corner [mean [dict get $groups E3]]]
puts [format "TILE %s port_mean %.1f" $corner [expr {([mean [dict get $groups E0]] + [mean [dict get $groups E3]]) / 2}]]
