source [file join [file dirname [info script]] .. platform.tcl]
set_thread_count 8

set database $::env(CLOCK_DB)
set corner $::env(CORNER)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]

# LIMITS
# Defaults are the clock tree budgets of the specification. A limit given on the command line can only be
# tighter.
proc limit {name default} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        return $default
    }
    set value $::env($name)
    if {[string match *MIN* $name] ? $value < $default : $value > $default} {
        error "$name = $value is looser than the specification's $default"
    }
    return $value
}
set max_insertion [limit MAX_INSERTION_PS 350]
set max_skew [limit MAX_SKEW_PS 80]
set max_port_offset [limit MAX_PORT_OFFSET_PS 15]
set min_lead [limit MIN_E0_LEAD_PS 10]
set max_lead [limit MAX_E0_LEAD_PS 20]

# DESIGN
read_libraries $corner
read_db $database
set_platform_rc
set ::clock_tree_built 1
read_constraints constraints/olr_tile.func.sdc
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

set failures {}

# TREE
# A register straight on the clock port means that there is no tree to judge.
set direct 0
foreach pin [get_pins -quiet -of_objects [get_nets core_clk] -filter "direction == input"] {
    if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
        incr direct
    }
}
if {$direct > 0} {
    lappend failures "tree: $direct registers sit on the core_clk port net with no buffer between"
}

# ARRIVALS
# The arrival of each flop is taken midway between its early and late rising arrival, so the derates cancel.
set arrival [dict create]
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || abs($late) > 1e6} {
        lappend failures "tree: [get_full_name $pin] has no clock arrival"
        continue
    }
    dict set arrival [string map {\\ {}} [get_full_name $cell]] [expr {($late + $early) / 2.0}]
}
if {[dict size $arrival] == 0} {
    puts "no clocked register found"
    exit 1
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc group_arrivals {patterns} {
    set values {}
    dict for {name time} $::arrival {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend values $time
                break
            }
        }
    }
    return $values
}

set all [dict values $arrival]
set tile_mean [mean $all]
set insertion [tcl::mathfunc::max {*}$all]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$all]}]

# PORT FLOPS
# Every flop that an input port reaches through logic, or that reaches an output port. Scan enable and test
# mode are left out, because they reach every flop and are constant in each mode.
proc is_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

proc reach {nets forward} {
    set found [dict create]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal] != $forward} continue
            set inst [$iterm getInst]
            if {[is_flop $inst]} {
                dict set found [string map {\\ {}} [$inst getName]] 1
                continue
            }
            if {[string match ICG* [[$inst getMaster] getName]]} continue
            foreach other [$inst getITerms] {
                if {[$other getSigType] in {POWER GROUND} || [$other getNet] eq "NULL"} continue
                if {[$other isOutputSignal] == $forward} {
                    lappend nets [$other getNet]
                }
            }
        }
    }
    return $found
}

set block [ord::get_db_block]
set input_nets {}
set output_nets {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {$name in {core_clk scan_en_in test_mode_in scan_en_out test_mode_out}} continue
    if {[$bterm getIoType] eq "INPUT"} {
        lappend input_nets [$bterm getNet]
    } else {
        lappend output_nets [$bterm getNet]
    }
}
set port_flops [dict merge [reach $input_nets 1] [reach $output_nets 0]]
set worst_offset 0.0
set worst_flop ""
set port_count 0
dict for {name _} $port_flops {
    if {![dict exists $arrival $name]} continue
    incr port_count
    set offset [expr {abs([dict get $arrival $name] - $tile_mean)}]
    if {$offset > $worst_offset} {
        set worst_offset $offset
        set worst_flop $name
    }
}
set port_mean [mean [lmap name [dict keys $port_flops] {
    if {![dict exists $arrival $name]} continue
    dict get $arrival $name
}]]

set e0 [group_arrivals {e0_word* e0_valid_reg e0_update_reg}]
set e3 [group_arrivals {casc_out*}]
set e0_mean [mean $e0]
set e3_mean [mean $e3]
set lead [expr {$e3_mean - $e0_mean}]

# REPORT
puts [format "CLOCK %s %-28s %8.1f ps" $corner "insertion (latest flop)" $insertion]
puts [format "CLOCK %s %-28s %8.1f ps" $corner "skew" $skew]
puts [format "CLOCK %s %-28s %8.1f ps (%d flops)" $corner "tile mean arrival" $tile_mean [llength $all]]
puts [format "CLOCK %s %-28s %8.1f ps (%d flops)" $corner "port flop mean arrival" $port_mean $port_count]
puts [format "CLOCK %s %-28s %8.1f ps (%d flops, %.1f to %.1f)" $corner "E0 mean arrival" $e0_mean [llength $e0] \
    [tcl::mathfunc::min {*}$e0] [tcl::mathfunc::max {*}$e0]]
puts [format "CLOCK %s %-28s %8.1f ps (%d flops, %.1f to %.1f)" $corner "E3 mean arrival" $e3_mean [llength $e3] \
    [tcl::mathfunc::min {*}$e3] [tcl::mathfunc::max {*}$e3]]
puts [format "CLOCK %s %-28s %8.1f ps" $corner "E0 lead over E3" $lead]
puts [format "CLOCK %s %-28s %8.1f ps (%s)" $corner "worst port flop offset" $worst_offset $worst_flop]
foreach {label patterns} {E1 {*_e1* *e1_valid_reg *e1_update_reg} E2 {*fire_reg *e2_valid_reg *e2_update_reg}} {
    set values [group_arrivals $patterns]
    if {[llength $values]} {
        puts [format "CLOCK %s %-28s %8.1f ps (%d flops, %.1f to %.1f)" $corner "$label mean arrival" [mean $values] \
            [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
}

# CHECKS
if {$insertion > $max_insertion} {
    lappend failures [format "insertion %.1f ps over %s ps" $insertion $max_insertion]
}
if {$skew > $max_skew} {
    lappend failures [format "skew %.1f ps over %s ps" $skew $max_skew]
}
if {$worst_offset > $max_port_offset} {
    lappend failures [format "port flop %s %.1f ps from the mean, over %s ps" $worst_flop $worst_offset $max_port_offset]
}
if {$lead < $min_lead || $lead > $max_lead} {
    lappend failures [format "E0 leads E3 by %.1f ps, outside %s to %s ps" $lead $min_lead $max_lead]
}

foreach failure $failures {
    puts "CLOCK $corner FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "CLOCK $corner PASS"
