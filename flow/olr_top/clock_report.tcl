source [file join [file dirname [info script]] .. platform.tcl]
set_thread_count 4
set database $::env(CLOCK_DB)
set corner $::env(CORNER)
set views $::env(TILE_VIEWS)
set insertion_file $::env(TILE_INSERTION)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]

# LIMITS
# Defaults are the clock tree budgets of the specification. A limit given on the command line can only be
# tighter.
proc limit {name default} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        return $default
    }
    set value $::env($name)
    if {$value > $default} {
        error "$name = $value is looser than the specification's $default"
    }
    return $value
}
set max_pin_insertion [limit MAX_PIN_INSERTION_PS 245]
set max_pin_spread [limit MAX_PIN_SPREAD_PS 20]
set max_insertion [limit MAX_INSERTION_PS 595]
set max_tile_skew [limit MAX_TILE_SKEW_PS 100]
set max_facing_offset [limit MAX_FACING_OFFSET_PS 15]
set max_view_difference [limit MAX_VIEW_DIFFERENCE_PS 10]

# DESIGN
read_libraries $corner
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $views/olr_tile_[string tolower $corner].lib
read_db $database
set_platform_rc
set ::clock_tree_built 1
read_constraints constraints/olr_top.func.sdc
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]
set failures {}

# TILE INSERTION
# The tile's own arrivals from its clock pin, measured on its database. Their latest flop must match the
# view's largest clock tree path, or the two come from different tiles.
set tile [dict create]
set stream [open $insertion_file]
foreach line [split [read $stream] \n] {
    if {[regexp "^TILE $corner (\\S+) (\\S+)$" $line -> key value]} {
        dict set tile $key $value
    }
}
close $stream
foreach key {earliest latest e0_mean e3_mean port_mean} {
    if {![dict exists $tile $key]} {
        puts "CLOCK $corner FAIL $insertion_file gives no $key"
        exit 1
    }
}
set view_path {}
set stream [open $views/olr_tile_[string tolower $corner].lib]
set text [read $stream]
close $stream
if {[regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> view_path]} {
    set difference [expr {abs($view_path - [dict get $tile latest])}]
    if {$difference > $max_view_difference} {
        lappend failures [format "the view's clock tree path %.1f ps and the measured latest tile flop %.1f ps differ by %.1f ps" \
            $view_path [dict get $tile latest] $difference]
    }
} else {
    lappend failures "the tile view gives no max_clock_tree_path for core_clk"
}

# ARRIVALS
# Each arrival is taken midway between the early and the late rising arrival, so the derates cancel.
proc arrival_of {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || abs($late) > 1e6} {
        error "[get_full_name $pin] has no clock arrival"
    }
    return [expr {($late + $early) / 2.0}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "olr_tile"} {
        lappend tiles [list [ord::dbu_to_microns [[$inst getBBox] xMin]] [$inst getName]]
    }
}
set tiles [lmap entry [lsort -real -index 0 $tiles] {lindex $entry 1}]
if {[llength $tiles] != 8} {
    puts "CLOCK $corner FAIL found [llength $tiles] tiles, not 8"
    exit 1
}
set pin_arrival [dict create]
foreach name $tiles {
    dict set pin_arrival $name [arrival_of [get_pins $name/core_clk]]
}

set flops [dict create]
foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_clock == 1"] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
        dict set flops [get_full_name $cell] [arrival_of $pin]
    }
}
set top_values [dict values $flops]

# TILE PINS
set pins [dict values $pin_arrival]
set pin_latest [tcl::mathfunc::max {*}$pins]
set pin_spread [expr {$pin_latest - [tcl::mathfunc::min {*}$pins]}]
foreach name $tiles {
    puts [format "CLOCK %s %-36s %8.1f ps" $corner "root to $name/core_clk" [dict get $pin_arrival $name]]
}
puts [format "CLOCK %s %-36s %8.1f ps" $corner "tile pin spread" $pin_spread]

# FLOPS
# Tile flops arrive at their pin plus the tile's own earliest and latest flop.
set tile_earliest [expr {[tcl::mathfunc::min {*}$pins] + [dict get $tile earliest]}]
set tile_latest [expr {$pin_latest + [dict get $tile latest]}]
set tile_skew [expr {$tile_latest - $tile_earliest}]
set top_earliest [tcl::mathfunc::min {*}$top_values]
set top_latest [tcl::mathfunc::max {*}$top_values]
set insertion [expr {max($tile_latest, $top_latest)}]
set all_skew [expr {$insertion - min($tile_earliest, $top_earliest)}]
puts [format "CLOCK %s %-36s %8.1f ps" $corner "tile flops, earliest" $tile_earliest]
puts [format "CLOCK %s %-36s %8.1f ps" $corner "tile flops, latest" $tile_latest]
puts [format "CLOCK %s %-36s %8.1f ps" $corner "skew across all tiles" $tile_skew]
puts [format "CLOCK %s %-36s %8.1f ps (%d flops)" $corner "top flops, mean" [mean $top_values] [llength $top_values]]
puts [format "CLOCK %s %-36s %8.1f to %.1f ps" $corner "top flops, earliest to latest" $top_earliest $top_latest]
puts [format "CLOCK %s %-36s %8.1f ps" $corner "root to any flop" $insertion]
puts [format "CLOCK %s %-36s %8.1f ps" $corner "skew over tile and top flops" $all_skew]

# FACING FLOPS
# The assembler's output register and the chain controller's outputs launch into tile 0's E0, and the
# compaction input register captures from tile 7's E3.
proc group_arrivals {patterns} {
    set values {}
    dict for {name time} $::flops {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend values [list $name $time]
                break
            }
        }
    }
    return $values
}

set worst_facing 0.0
foreach {label patterns tile_name key} [list \
    "assembler and chain outputs" {u_assembler.g_slot* u_assembler.casc_* u_cfg_ctrl.cfg_data_reg u_cfg_ctrl.cfg_shift_reg} \
        [lindex $tiles 0] e0_mean \
    "compaction input" {u_compact.word*} [lindex $tiles end] e3_mean] {
    set facing [expr {[dict get $pin_arrival $tile_name] + [dict get $tile $key]}]
    set members [group_arrivals $patterns]
    if {[llength $members] == 0} {
        lappend failures "no flop matches $patterns"
        continue
    }
    set worst {}
    foreach member $members {
        set offset [expr {[lindex $member 1] - $facing}]
        if {$worst eq {} || abs($offset) > abs([lindex $worst 1])} {
            set worst [list [lindex $member 0] $offset]
        }
    }
    set mean_offset [expr {[mean [lmap member $members {lindex $member 1}]] - $facing}]
    puts [format "CLOCK %s %-36s %8.1f ps mean, worst %.1f ps (%s), %d flops against %s %s at %.1f ps" $corner \
        "$label" $mean_offset [lindex $worst 1] [lindex $worst 0] [llength $members] $tile_name $key $facing]
    if {abs([lindex $worst 1]) > $max_facing_offset} {
        lappend failures [format "%s: %s is %.1f ps from %s's %s" $label [lindex $worst 0] [lindex $worst 1] $tile_name $key]
    }
}

# SRAM CLOCK PINS
# Each SRAM pin against the mean of the flops that drive its inputs. The pin leads them by 10 to 80 ps: the
# lead saves hold delay on the SRAM inputs and is bounded by their setup slack.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
    set name [$inst getName]
    set feeders {}
    foreach cell [get_fanin -to [get_pins $name/* -filter "direction == input && name != clk"] -flat -only_cells -startpoints_only] {
        set cell_name [get_full_name $cell]
        if {[dict exists $flops $cell_name]} {
            lappend feeders [dict get $flops $cell_name]
        }
    }
    if {[llength $feeders] == 0} {
        lappend failures "no flop drives $name"
        continue
    }
    set sram_arrival [arrival_of [get_pins $name/clk]]
    set offset [expr {$sram_arrival - [mean $feeders]}]
    puts [format "CLOCK %s %-36s %8.1f ps, %.1f ps from its %d feeder flops" $corner "$name/clk" $sram_arrival $offset [llength $feeders]]
    if {$offset > -10.0 || $offset < -80.0} {
        lappend failures [format "%s/clk is %.1f ps from its feeder flops, outside a lead of 10 to 80 ps" $name $offset]
    }
}

# CHECKS
foreach name $tiles {
    if {[dict get $pin_arrival $name] > $max_pin_insertion} {
        lappend failures [format "root to %s/core_clk %.1f ps, over %s ps" $name [dict get $pin_arrival $name] $max_pin_insertion]
    }
}
if {$pin_spread > $max_pin_spread} {
    lappend failures [format "tile pins spread over %.1f ps, over %s ps" $pin_spread $max_pin_spread]
}
if {$insertion > $max_insertion} {
    lappend failures [format "root to the latest flop %.1f ps, over %s ps" $insertion $max_insertion]
}
if {$tile_skew > $max_tile_skew} {
    lappend failures [format "skew across all tiles %.1f ps, over %s ps" $tile_skew $max_tile_skew]
}

foreach failure $failures {
    puts "CLOCK $corner FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "CLOCK $corner PASS"
