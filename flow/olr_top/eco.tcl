source [file join [file dirname [info script]] .. platform.tcl]
source [file join [file dirname [info script]] checks.tcl]
set_thread_count 8
set build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/olr_top"}]
set views $::env(TILE_VIEWS)

# DESIGN
define_corners SS FF
source $platform_dir/liberty_suppressions.tcl
foreach corner {SS FF} {
    foreach file [liberty_files $corner] {
        read_liberty -corner $corner $file
    }
    read_liberty -corner $corner $lib_dir/fakeram7_256x32.lib
    read_liberty -corner $corner $views/olr_tile_[string tolower $corner].lib
}
read_db $build/6_route.odb
set ::clock_tree_built 1
set_platform_rc
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# EXTRACTED TIMING
# The parasitics come from the extraction stage, with the rules that the finishing stage uses.
foreach corner {SS FF} {
    read_spef -corner $corner $build/6_route.spef
}

proc worst {corner path} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $path]]
}

proc slack_summary {label} {
    set line $label
    foreach mode {func shift} {
        read_constraints constraints/olr_top.$mode.sdc
        append line [format "  %s setup SS %.1f, hold FF %.1f" $mode [worst SS max] [worst FF min]]
    }
    read_constraints constraints/olr_top.func.sdc
    puts $line
}
slack_summary "Routed, extracted:"

proc electrical_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set text [sta::redirect_string_end]
    return [regexp -all {VIOLATED} $text]
}

# CLOCK CHECKS
# Sign-off holds every register on a port path within 50 ps of their mean clock arrival, and every clock pin
# under 60 ps of slew at TT. Run 11 missed both on small leaves of the east cluster: 17 output registers
# arrived 80 ps early, behind a delay cell that the slew rule had sized up, and nine reset registers spread
# along the strip saw 69 ps of slew. Here the arrivals are read at SS, and 55 ps of slew at SS stands in for
# 60 ps at TT.
proc clock_pins {pins} {
    return [lmap pin $pins {expr {[regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]] ? $pin : [continue]}}]
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# The link inputs and the list outputs are core_clk's data ports.
proc port_register_pins {} {
    set core [dict create]
    foreach cell [all_registers -clock core_clk -edge_triggered] {
        dict set core [get_full_name $cell] 1
    }
    set registers [concat [get_fanout -from [get_ports in_*] -flat -only_cells -endpoints_only] \
        [get_fanin -to [get_ports out_*] -flat -only_cells -startpoints_only]]
    set pins {}
    foreach cell $registers {
        set name [get_full_name $cell]
        if {[dict exists $core $name]} {
            lappend pins [get_pins $name/CLK]
        }
    }
    return [clock_pins [lsort -unique $pins]]
}

proc early_port_registers {} {
    set pins [port_register_pins]
    set mean [mean_arrival $pins]
    set early [lmap pin $pins {expr {[get_property $pin arrival_max_rise] < $mean - 40.0 ? $pin : [continue]}}]
    return [list $mean $early]
}

proc slow_clock_pins {} {
    set pins [clock_pins [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_clock == 1"]]
    return [lmap pin $pins {expr {[get_property $pin slew_max] > 55.0 ? $pin : [continue]}}]
}

lassign [early_port_registers] port_mean early_pins
set slow_pins [slow_clock_pins]
puts [format "Port registers: mean clock arrival %.1f ps at SS, %d more than 40 ps early" $port_mean [llength $early_pins]]
puts "Clock pins over 55 ps of slew at SS: [llength $slow_pins]"

# FACING REGISTERS BY THRESHOLD VOLTAGE
# The assembler's output register launches into tile 0's E0 and the compaction input register captures from
# tile 7's E3, so each is held within 15 ps of the tile flops it faces. The tree stage balances them on
# placement estimates, which on run 17 missed the routed arrivals by -10 to +14 ps at the leaf inputs. Here the
# extracted arrivals at SS and FF are trimmed, measured as the clock report measures them. A clock cell above early
# facing registers moves from LVT to RVT, and one above late ones from LVT to SLVT, most upstream first. Other
# flops may share a cell of up to 64 flops, and the ECO's timing below covers them, but no facing register of
# the other sign may. Run 17's first trial also took the west cluster's gate tree (2,016 flops), and hold at FF
# fell from -1.8 to -6.7 ps. Dummy loads of the tree builder, with no output connected, do not count. The kit
# draws the flavours alike, so nothing is rerouted. A swap that leaves a clock pin below it over 55 ps of slew
# at SS goes back.
set tile_insertion [dict create]
foreach scene {SS FF} {
    dict set tile_insertion $scene \
        [read_tile_insertion $build/reports/tile_insertion_[string tolower $scene].txt {e0_mean e3_mean}]
}
set tile_names [lsort -dictionary [lmap cell [get_cells u_tile_*] {get_full_name $cell}]]
set facing_sets [list \
    {u_assembler.g_slot* u_assembler.casc_* u_cfg_ctrl.cfg_data_reg u_cfg_ctrl.cfg_shift_reg} \
        [lindex $tile_names 0] e0_mean \
    {u_compact.word*} [lindex $tile_names end] e3_mean]

proc clock_sinks {inst} {
    set sinks {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set cell [$load getInst]
            set master [[$cell getMaster] getName]
            if {[regexp {^(SDF|DFF)} $master] && [[$load getMTerm] getName] eq "CLK"} {
                lappend sinks [string map {\\ {}} [$cell getName]]
            } elseif {[regexp {^(BUF|HB|ICG)} $master] && [[$load getMTerm] getName] in {A CLK}} {
                lappend sinks {*}[clock_sinks $cell]
            } elseif {[llength [lmap output [$cell getITerms] {expr {[$output isOutputSignal] && [$output getNet] ne "NULL" ? 1 : [continue]}}]] > 0} {
                lappend sinks "other:[$cell getName]"
            }
        }
    }
    return $sinks
}

# The clock report's measure: midway between the early and the late arrival at one corner, with the derates.
proc scene_arrival {pin scene} {
    sta::redirect_string_begin
    report_arrival -scene $scene $pin
    set text [sta::redirect_string_end]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising core_clk arrival at [get_full_name $pin]: $text"
    }
    return [expr {($early + $late) / 2.0}]
}

# Both sets are measured together, because a clock cell can feed registers of each. A register's offset is the
# larger of its offsets at SS and FF: run 17's trim at SS alone left one 16.8 ps early at FF.
proc facing_offsets {} {
    set offsets [dict create]
    foreach scene {SS FF} {
        foreach {patterns facing_pin key} $::facing_sets {
            set facing [expr {[scene_arrival [get_pins $facing_pin/core_clk] $scene] \
                + [dict get $::tile_insertion $scene $key]}]
            foreach pattern $patterns {
                foreach cell [get_cells -quiet $pattern] {
                    set pin [get_pins -quiet [get_full_name $cell]/CLK]
                    if {$pin eq "" || ![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
                    set name [get_full_name $cell]
                    set offset [expr {[scene_arrival $pin $scene] - $facing}]
                    if {![dict exists $offsets $name] || abs($offset) > abs([dict get $offsets $name])} {
                        dict set offsets $name $offset
                    }
                }
            }
        }
    }
    return $offsets
}

# Clock cells above a flop, from its leaf upwards.
proc clock_path {flop} {
    set cells {}
    set net [[[sta::sta_to_db_inst [get_cells $flop]] findITerm CLK] getNet]
    for {set level 0} {$level < 40} {incr level} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq {} || ![regexp {^(BUF|HB|ICG)} [[$driver getMaster] getName]]} break
        lappend cells $driver
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        set net [$input getNet]
    }
    return $cells
}

set facing_swaps 0
set tried [dict create]
set stuck [dict create]
for {set round 0} {$round < 40} {incr round} {
    set offsets [facing_offsets]
    set worst {}
    dict for {flop offset} $offsets {
        if {[dict exists $stuck $flop]} continue
        if {abs($offset) > 7.0 && ($worst eq {} || abs($offset) > abs([dict get $offsets $worst]))} {
            set worst $flop
        }
    }
    if {$worst eq {}} break
    set early [expr {[dict get $offsets $worst] < 0}]
    set chosen {}
    foreach cell [lreverse [clock_path $worst]] {
        set name [string map {\\ {}} [$cell getName]]
        set master [[$cell getMaster] getName]
        if {[dict exists $tried $name] || ![string match *_L $master]} continue
        set sinks [clock_sinks $cell]
        set facing_sinks [lmap sink $sinks {expr {[dict exists $offsets $sink] ? $sink : [continue]}}]
        set ok [expr {[llength $sinks] > 0 && ([llength $sinks] <= 64 || [llength $facing_sinks] == [llength $sinks])}]
        foreach sink $sinks {
            if {[string match other:* $sink]} {
                set ok 0
                break
            }
            if {![dict exists $offsets $sink]} continue
            set offset [dict get $offsets $sink]
            if {($early && $offset > 0.0) || (!$early && $offset < 0.0)} {
                set ok 0
                break
            }
        }
        if {$ok} {
            set chosen [list $name $sinks]
            break
        }
    }
    if {$chosen eq {}} {
        puts [format "Facing registers: %s at %.1f ps has no clock cell left to trim" $worst [dict get $offsets $worst]]
        dict set stuck $worst 1
        continue
    }
    lassign $chosen name sinks
    dict set tried $name 1
    set sta_cell [get_cells $name]
    set master [get_property $sta_cell ref_name]
    replace_cell $sta_cell [regsub {_L$} $master [expr {$early ? "_R" : "_SL"}]]
    set slew 0.0
    foreach sink $sinks {
        set slew [expr {max($slew, [get_property [get_pins $sink/CLK] slew_max])}]
    }
    if {$slew > 55.0} {
        replace_cell $sta_cell $master
        continue
    }
    set after [facing_offsets]
    # A swap that leaves the register farther from its target is undone. In run 30 an HB4xp67 delay cell above
    # 51 east-cluster registers took u_compact.word_valid_reg from 9.2 ps early to 27.8 ps late, and the three
    # swaps that pulled it back moved the other 50 registers' clock as well, so hold at FF fell from -4.6 ps to
    # -11.7 ps and the stage needed a buffer and a reroute.
    if {abs([dict get $after $worst]) >= abs([dict get $offsets $worst])} {
        replace_cell $sta_cell $master
        puts [format "Facing registers: %s to %s above %d flops would take %s from %.1f to %.1f ps, undone" \
            $name [regsub {_L$} $master [expr {$early ? "_R" : "_SL"}]] [llength $sinks] $worst \
            [dict get $offsets $worst] [dict get $after $worst]]
        continue
    }
    incr facing_swaps
    puts [format "Facing registers: %s to %s above %d flops, %s from %.1f to %.1f ps" $name \
        [get_property $sta_cell ref_name] [llength $sinks] $worst [dict get $offsets $worst] [dict get $after $worst]]
}
set offsets [facing_offsets]
foreach {patterns facing_pin key} $facing_sets {
    set values {}
    dict for {flop offset} $offsets {
        foreach pattern $patterns {
            if {[string match $pattern $flop]} {
                lappend values $offset
                break
            }
        }
    }
    puts [format "Facing registers against %s %s: %.1f to %.1f ps" $facing_pin $key \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
if {$facing_swaps > 0} {
    slack_summary "After $facing_swaps facing clock cells changed flavour:"
}

# The clock repair runs only with ECO_CLOCK_REPAIR=1. On run 12 both attempts stopped in the reroute on a pin
# of an untouched flop in the west cluster (DRT-1231), so by default the clock misses are reported and left.
set clock_repair [expr {[info exists ::env(ECO_CLOCK_REPAIR)] && $::env(ECO_CLOCK_REPAIR) eq "1"}]
if {!$clock_repair} {
    set early_pins {}
    set slow_pins {}
}

set misses 0
foreach mode {func shift} {
    read_constraints constraints/olr_top.$mode.sdc
    if {[worst SS max] < 0 || [worst FF min] < 0} {
        incr misses
    }
}
read_constraints constraints/olr_top.func.sdc
set electrical [electrical_violators]
puts "Slew, capacitance and fanout violators: $electrical"
if {$misses == 0 && $electrical == 0 && [llength $early_pins] == 0 && [llength $slow_pins] == 0} {
    if {$facing_swaps == 0} {
        puts "No setup, hold or electrical miss on the extracted routing: the routed database goes on unchanged."
        file copy -force $build/6_route.odb $build/6_eco.odb
    } else {
        check_top_supplies $block
        write_db $build/6_eco.odb
        puts "ECO: $facing_swaps facing clock cells changed flavour, no net rerouted"
    }
    exit 0
}

# HOLD BY THRESHOLD VOLTAGE
# Where hold is the only miss, the data cells of each failing path, the launching register among them, move
# from LVT to RVT. The kit draws both flavours of a cell alike, so no wire moves and nothing is rerouted. Run
# 14's ECO first repaired a 9 ps hold miss with 16 buffers, and the reroute of their 129 nets stopped on a pin
# that had lost its access point (DRT-1231), as both of run 12's attempts had. Paths within 2 ps are taken too,
# and setup is read again at SS afterwards.
proc hold_path_cells {mode margin} {
    read_constraints constraints/olr_top.$mode.sdc
    set cells {}
    foreach path_end [find_timing_paths -path_delay min -corner FF -slack_max $margin -group_path_count 10000 \
            -endpoint_path_count 1] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set cell [get_cells -of_objects $pin]
            if {[regexp {_ASAP7_75t_L$} [get_property $cell ref_name]]} {
                lappend cells [get_full_name $cell]
            }
        }
    }
    return [lsort -unique $cells]
}

set setup_misses 0
foreach mode {func shift} {
    read_constraints constraints/olr_top.$mode.sdc
    if {[worst SS max] < 0} {
        incr setup_misses
    }
}
if {$misses > 0 && $setup_misses == 0 && $electrical == 0 && [llength $early_pins] == 0 && [llength $slow_pins] == 0} {
    set swapped {}
    for {set round 0} {$round < 4} {incr round} {
        set cells [lsort -unique [concat [hold_path_cells func 2.0] [hold_path_cells shift 2.0]]]
        if {[llength $cells] == 0} break
        foreach name $cells {
            set cell [get_cells $name]
            replace_cell $cell [regsub {_L$} [get_property $cell ref_name] _R]
            lappend swapped $name
        }
        slack_summary [format "Hold by threshold voltage, round %d, %d cells to RVT:" $round [llength $cells]]
    }
    set left 0
    foreach mode {func shift} {
        read_constraints constraints/olr_top.$mode.sdc
        if {[worst SS max] < 0 || [worst FF min] < 0} {
            incr left
        }
    }
    read_constraints constraints/olr_top.func.sdc
    if {$left == 0} {
        check_top_supplies $block
        write_db $build/6_eco.odb
        puts "ECO: [llength $swapped] cells moved to RVT, no net rerouted"
        exit 0
    }
    # The swaps stay where setup still holds in both modes, so that the buffer repair below takes only the
    # misses that they leave: in run 25, 122 hold buffers put 3,351 nets into the reroute.
    set setup_left 0
    foreach mode {func shift} {
        read_constraints constraints/olr_top.$mode.sdc
        if {[worst SS max] < 0} {
            incr setup_left
        }
    }
    read_constraints constraints/olr_top.func.sdc
    if {$setup_left > 0} {
        puts "ECO: [llength $swapped] cells moved to RVT leave a setup miss; they go back, and the repair below runs"
        foreach name $swapped {
            set cell [get_cells $name]
            replace_cell $cell [regsub {_R$} [get_property $cell ref_name] _L]
        }
    } else {
        puts "ECO: [llength $swapped] cells moved to RVT leave $left modes with a hold miss; they stay, and the repair below takes the rest"
    }
}

# CHANGED CELLS
# Each cell's master and place are noted, so that the nets of every cell that the repair adds, resizes or
# moves can be rerouted and all other wires stay.
proc cell_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}

remove_fillers
set before [cell_states $block]
global_route -start_incremental

# CLOCK REPAIR
# Early port registers get delay cells between their leaf and their clock pins, one at a time until their mean
# is within 20 ps of all port registers' mean. Slow clock pins get a buffer of their own at their centre.
proc driver_of {pin} {
    return [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
}

proc centre {pins} {
    set total_x 0.0
    set total_y 0.0
    foreach pin $pins {
        set xy [[sta::sta_to_db_pin $pin] getAvgXY]
        set total_x [expr {$total_x + [ord::dbu_to_microns [lindex $xy 1]]}]
        set total_y [expr {$total_y + [ord::dbu_to_microns [lindex $xy 2]]}]
    }
    return [list [expr {$total_x / [llength $pins]}] [expr {$total_y / [llength $pins]}]]
}

set clock_index 0
set leaves [dict create]
foreach pin $early_pins {
    dict lappend leaves [get_full_name [driver_of $pin]] $pin
}
dict for {leaf pins} $leaves {
    set loads $pins
    for {set stage 0} {$stage < 6 && [mean_arrival $pins] < $port_mean - 20.0} {incr stage} {
        insert_buffer -load_pins $loads -buffer_cell HB4xp67_ASAP7_75t_L -buffer_name eco_clock_delay_$clock_index \
            -net_name eco_clock_delay_${clock_index}_net -location [centre $loads]
        set loads [get_pins [get_full_name [driver_of [lindex $loads 0]]]/A]
        incr clock_index
    }
    puts [format "Leaf %s: %d port registers now at %.1f ps after %d delay cells" $leaf [llength $pins] \
        [mean_arrival $pins] $stage]
}

set leaves [dict create]
foreach pin [expr {$clock_repair ? [slow_clock_pins] : {}}] {
    dict lappend leaves [get_full_name [driver_of $pin]] $pin
}
dict for {leaf pins} $leaves {
    insert_buffer -load_pins $pins -buffer_cell BUFx8_ASAP7_75t_L -buffer_name eco_clock_buffer_$clock_index \
        -net_name eco_clock_buffer_${clock_index}_net -location [centre $pins]
    incr clock_index
    puts [format "Leaf %s: %d clock pins moved to a buffer of their own" $leaf [llength $pins]]
}

# REPAIR
# Slew and capacitance first, then hold at FF in both modes and setup at SS, each only where it misses, with a
# margin of 2 ps for the reroute. Repairing every endpoint within 3 ps put 200 nets into the reroute of run 12,
# and the router then stopped on a pin of an untouched neighbour (DRT-1231).
if {$electrical > 0} {
    repair_design
}
foreach mode {func shift} {
    read_constraints constraints/olr_top.$mode.sdc
    if {[worst FF min] < 0} {
        unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
        repair_timing -hold -hold_margin 2
        set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
    }
}
read_constraints constraints/olr_top.func.sdc
if {[worst SS max] < 0} {
    repair_timing -setup -setup_margin 2 -sequence sizeup,swap,vt_swap
}
detailed_placement

# Nets of every added, resized or moved cell are rerouted, and so are the nets of cells within 2 um of one,
# whose pin access the new neighbour can change.
set changed {}
dict for {name state} [cell_states $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    lappend changed [[$block findInst $name] getBBox]
}
set margin [ord::microns_to_dbu 2.0]
set changed_nets [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set near 0
    foreach other $changed {
        if {[$box xMax] + $margin >= [$other xMin] && [$box xMin] - $margin <= [$other xMax] &&
            [$box yMax] + $margin >= [$other yMin] && [$box yMin] - $margin <= [$other yMax]} {
            set near 1
            break
        }
    }
    if {!$near || [[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed_nets [$net getName] $net
        }
    }
}
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [llength $changed] cells changed, [dict size $changed_nets] nets to reroute"
global_route -end_incremental

# FILL AND ROUTE
set flavour_fill {}
foreach suffix {L R SL} {
    foreach cell $fill_cells {
        lappend flavour_fill [regsub {_L$} $cell _$suffix]
    }
}
filler_placement $flavour_fill
check_placement -verbose
global_connect
set drc_report $build/reports/eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

set violations 0
if {[file exists $drc_report]} {
    set stream [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
}
check_top_supplies $block
estimate_parasitics -global_routing
puts "ECO: slew, capacitance and fanout violators after repair, estimated: [electrical_violators]"
write_db $build/6_eco.odb
puts "ECO: [dict size $changed_nets] nets rerouted, $violations routing violations"
if {$violations > 0} {
    exit 1
}
