source [file join [file dirname [info script]] .. platform.tcl]
source [file join [file dirname [info script]] checks.tcl]
set_thread_count 4
set build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/olr_top"}]
set views $::env(TILE_VIEWS)
file mkdir $build/reports

# DESIGN
# The slow and the fast corner are loaded together, so that setup and hold are repaired in one pass. The kit's
# SRAM has one typical view, which serves both.
define_corners SS FF
source $platform_dir/liberty_suppressions.tcl
foreach corner {SS FF} {
    foreach file [liberty_files $corner] {
        read_liberty -corner $corner $file
    }
    read_liberty -corner $corner $lib_dir/fakeram7_256x32.lib
    read_liberty -corner $corner $views/olr_tile_[string tolower $corner].lib
}
read_db $build/4_place.odb
read_constraints constraints/olr_top.func.sdc
set_platform_rc

# CLOCK WIRE ESTIMATE
# The router lays the top's spine and branch nets on M4 to M7 as congestion allows. On run 14's routed tree an
# estimate with M6's resistance and capacitance came within 2 ps of the mean extracted arrival of the tile pins
# and the assembler, and 8 ps early on the compaction registers. M7's, used before, ran 12 to 21 ps early and
# needed a fixed allowance for the tile branch. Routing these nets on M6 and M7 alone did not converge in
# global routing: the compaction block's gated trees crowded M6.
set_wire_rc -clock -layer M6
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# TILE INSERTION
set tile_insertion [read_tile_insertion $build/reports/tile_insertion_ss.txt {e0_mean e3_mean port_mean latest}]

# MACRO CLOCK PINS
# The tiles and the SRAMs leave the core_clk net before the tree is built. The tree builder would otherwise put
# them on a macro tree of their own, balanced only roughly against the flops.
set tiles {}
set srams {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        olr_tile { lappend tiles [list [ord::dbu_to_microns [[$inst getBBox] xMin]] $inst] }
        fakeram7_256x32 { lappend srams $inst }
    }
}
set tiles [lmap tile [lsort -real -index 0 $tiles] {lindex $tile 1}]
set clock_net [[$block findBTerm core_clk] getNet]
foreach inst $tiles {
    [$inst findITerm core_clk] disconnect
}
foreach inst $srams {
    [$inst findITerm clk] disconnect
}

# HELPERS
# Balancing reads nominal arrivals at SS, without the OCV derates.
set_timing_derate -early -cell_delay -net_delay 1.0
set_timing_derate -late -cell_delay -net_delay 1.0

# Flop clock pins only: the tiles and the clock gates are registers too.
proc clock_pins {clock} {
    set pins {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock == 1"] {
        if {[regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

proc driver_of {pin} {
    return [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
}

proc location {iterm} {
    set xy [$iterm getAvgXY]
    return [list [ord::dbu_to_microns [lindex $xy 1]] [ord::dbu_to_microns [lindex $xy 2]]]
}

# Sizes a cell for the least distance between the mean arrival of the given pins and the target, and returns
# that arrival. A trial reads the timing without new parasitics, which runs about 12 ps early on the changed
# pins, so the caller estimates parasitics afterwards and may choose again with that error as the offset. A
# size that gives a clock pin it drives (a register's, a clock gate's or an SRAM's) a slew over 55 ps at SS is
# passed over, because run 10 slowed a leaf of ten compaction flops with a BUFx2 and broke the 60 ps clock slew
# limit at TT; the inputs of further clock buffers are held to 100 ps. Where every size fails, the one with the
# least slew is kept. The slew is read at the cell's own loads, not at the group's flops: run 12 judged a delay
# cell by the flops two buffers down, where a slow leaf set the slew whatever the delay cell's size, so the
# fastest size was kept and the east group lost 80 ps of its delay.
proc choose_size {cell pins target masters offset} {
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] \
        -filter "direction == input"]
    set best {}
    set sharpest {}
    foreach master $masters {
        replace_cell $cell $master
        set excess -1.0e9
        foreach pin $loads {
            set limit [expr {[regexp {^(BUF|HB)} [get_property [get_cells -of_objects $pin] ref_name]] ? 100.0 : 55.0}]
            set excess [expr {max($excess, [get_property $pin slew_max] - $limit)}]
        }
        if {$sharpest eq {} || $excess < [lindex $sharpest 1]} {
            set sharpest [list $master $excess [arrival $pins]]
        }
        if {$excess > 0.0} continue
        set error [expr {abs([arrival $pins] + $offset - $target)}]
        if {$best eq {} || $error < [lindex $best 1]} {
            set best [list $master $error [arrival $pins]]
        }
    }
    if {$best eq {}} {
        set best $sharpest
    }
    replace_cell $cell [lindex $best 0]
    return [lindex $best 2]
}

proc size_for_arrival {cell pins target masters} {
    set offset 0.0
    for {set pass 0} {$pass < 2} {incr pass} {
        set predicted [choose_size $cell $pins $target $masters $offset]
        estimate_parasitics -placement
        set offset [expr {[arrival $pins] - $predicted}]
    }
}

# Adds a placed clock buffer on an existing net and returns its output net.
proc add_clock_buffer {name master x y input} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $output
}

set buffer_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Puts delay cells in front of a cell's clock input, one at a time, until the given sinks reach the target, and
# sizes the last one for the remainder. Returns the number of cells. The kit's hold buffer HB4 gives about
# three times the delay of a BUFx4 for the same area. Every cell goes in as an HB4, the slowest size, so the
# chain first passes the target and the last cell is then made faster, down to a BUFx12's 12 ps or so; a chain
# within 6 ps of the target gets no further cell. A chain stopped short of the target, as in a trial of the tree
# stage before run 14 (up to 24 ps short), could not be made slower by sizing.
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
    BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

proc delay_to_target {cell sinks target name} {
    set input [get_pins -quiet [get_full_name $cell]/CLK]
    if {$input eq ""} {
        set input [get_pins [get_full_name $cell]/A]
    }
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    set stage 0
    set short 0.0
    while {[arrival $sinks] < $target - 6.0} {
        set short [expr {$target - [arrival $sinks]}]
        insert_buffer -load_pins $input -buffer_cell HB4xp67_ASAP7_75t_L -buffer_name ${name}_$stage \
            -net_name ${name}_${stage}_net -location [list [expr {$x - 0.6 * ($stage + 1)}] $y]
        estimate_parasitics -placement
        set input [get_pins [get_full_name [driver_of $input]]/A]
        incr stage
        if {$stage > 20} {
            error "$name needs more than 20 delay cells"
        }
    }
    if {$stage == 0} {
        return 0
    }
    size_for_arrival [get_cells -of_objects $input] $sinks $target $::delay_cells

    # Even its fastest size adds some 20 ps, so a last cell that leaves the sinks further past the target than
    # they were short of it goes again. In the first run of the M6 estimate, assembler groups 6 to 11 ps short
    # ended 16 to 19 ps late.
    if {[arrival $sinks] - $target > $short} {
        set last [sta::sta_to_db_inst [get_cells -of_objects $input]]
        set upstream [[$last findITerm A] getNet]
        set downstream [[$last findITerm Y] getNet]
        foreach iterm [$downstream getITerms] {
            if {[$iterm getInst] ne $last} {
                $iterm disconnect
                $iterm connect $upstream
            }
        }
        odb::dbInst_destroy $last
        odb::dbNet_destroy $downstream
        estimate_parasitics -placement
        incr stage -1
    }
    return $stage
}

# SPINE
# core_clk enters at the middle of the south edge. A root buffer beside the port drives the tile branch and two
# buffered spines along the bottom of the strip, one to the west cluster (feeders, SRAMs, assembler, APB) and
# one to the east cluster (compaction and list register). The few registers in between hang on taps of the
# spine. The tree builder alone spread this top's flops over 360 ps, with long repaired wires from one H-tree
# branch to the far end of the die.
set row_west [ord::dbu_to_microns [[[lindex $tiles 0] getBBox] xMin]]
set row_east [ord::dbu_to_microns [[[lindex $tiles end] getBBox] xMax]]
set row_middle [expr {($row_west + $row_east) / 2}]
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set spine_y 1.6
set sinks [$clock_net getITerms]
set root_net [add_clock_buffer clock_root BUFx24_ASAP7_75t_L $port_x $spine_y $clock_net]

set clusters {west {} east {} middle {}}
foreach iterm $sinks {
    set x [lindex [location $iterm] 0]
    if {$x < $row_west + 60.0} {
        dict lappend clusters west $iterm
    } elseif {$x > $row_east - 60.0} {
        dict lappend clusters east $iterm
    } else {
        dict lappend clusters middle $iterm
    }
}

# Spine buffers stand up to 90 um apart, and the last one of each side, below the cluster's centre, drives the
# cluster's trees. A BUFx24 every 90 um gave a faster line than a BUFx12 every 50 um (0.55 against 0.8 ps/um).
set spine_points [list [list $port_x $root_net]]
set cluster_nets {}
foreach side {west east} {
    set total 0.0
    foreach iterm [dict get $clusters $side] {
        set total [expr {$total + [lindex [location $iterm] 0]}]
    }
    set centre [expr {$total / [llength [dict get $clusters $side]]}]
    set count [expr {max(1, int(ceil(abs($centre - $port_x) / 90.0)))}]
    set net $root_net
    for {set index 1} {$index <= $count} {incr index} {
        set x [expr {$port_x + ($centre - $port_x) * $index / $count}]
        set net [add_clock_buffer clock_${side}_$index BUFx24_ASAP7_75t_L $x $spine_y $net]
        lappend spine_points [list $x $net]
    }

    # The clock gates get a tree of their own, apart from the ungated flops, so that the gated flops, the
    # deepest ones, pass as few buffers as possible. A gate of more than 300 flops hangs on the spine itself,
    # because its own tree has two levels more than the others.
    dict set cluster_nets ${side}_spine $net
    foreach part {gates flops} {
        set members {}
        set total_x 0.0
        set total_y 0.0
        foreach iterm [dict get $clusters $side] {
            set inst [$iterm getInst]
            set gate [string match ICG* [[$inst getMaster] getName]]
            if {$gate && [llength [[[$inst findITerm GCLK] getNet] getITerms]] > 300} {
                $iterm disconnect
                $iterm connect $net
                continue
            }
            if {$gate == ($part eq "gates")} {
                lappend members $iterm
                lassign [location $iterm] x y
                set total_x [expr {$total_x + $x}]
                set total_y [expr {$total_y + $y}]
            }
        }
        set part_net [add_clock_buffer clock_${side}_$part BUFx16f_ASAP7_75t_L [expr {$total_x / [llength $members]}] \
            [expr {$total_y / [llength $members]}] $net]
        foreach iterm $members {
            $iterm disconnect
            $iterm connect $part_net
        }
        dict set cluster_nets ${side}_$part $part_net
    }
}

# Registers between the clusters go on a tap of the nearest spine buffer, with clock gates and flops on taps
# of their own, so that each can be balanced alone.
set taps {}
foreach iterm [dict get $clusters middle] {
    set x [lindex [location $iterm] 0]
    set nearest {}
    foreach point $spine_points {
        set distance [expr {abs([lindex $point 0] - $x)}]
        if {$nearest eq {} || $distance < [lindex $nearest 1]} {
            set nearest [list [lindex $point 1] $distance]
        }
    }
    set gate [string match ICG* [[[$iterm getInst] getMaster] getName]]
    dict lappend taps [list [lindex $nearest 0] $gate] $iterm
}
set index 0
dict for {key members} $taps {
    set net [lindex $key 0]
    set total_x 0.0
    set total_y 0.0
    foreach iterm $members {
        lassign [location $iterm] x y
        set total_x [expr {$total_x + $x}]
        set total_y [expr {$total_y + $y}]
    }
    set tap [add_clock_buffer clock_tap_$index BUFx4_ASAP7_75t_L [expr {$total_x / [llength $members]}] \
        [expr {$total_y / [llength $members]}] $net]
    foreach iterm $members {
        $iterm disconnect
        $iterm connect $tap
    }
    dict set cluster_nets tap_$index $tap
    incr index
}

# CLUSTER TREES
# The tree builder works on the cluster nets, on every gated net below them and on apb_clk, with LVT buffers
# only. Its own balancing of the clock gates against the flops finds no path through the gates, so it is left
# out and the groups are balanced below.
set tree_nets [concat [dict values [dict filter $cluster_nets key *_gates *_flops tap_*]] [[$block findBTerm apb_clk] getNet]]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend tree_nets [[$inst findITerm GCLK] getNet]
    }
}
clock_tree_synthesis -clk_nets [join [lmap net $tree_nets {$net getName}]] -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -no_insertion_delay
estimate_parasitics -placement

# LEAF SLEW
# A leaf buffer drives the flops' clock pins over wires that the tree builder does not bound. In run 12 one BUFx12
# leaf of the east cluster sat 20 um from its 17 flops: 57.7 ps of clock slew at SS in this stage's estimate,
# 73.2 ps once routed, and 69.3 ps at TT against the 60 ps limit. So each leaf over 40 ps at SS moves to the
# middle of its flops and, if still over, takes the next larger size. The balancing below then sees its delay.
proc sink_slew {cell} {
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] \
        -filter "direction == input"]
    return [tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin slew_max}]]
}

set leaf_sizes {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set leaves [lsort -unique [lmap pin [clock_pins core_clk] {get_full_name [driver_of $pin]}]]
set leaf_fixes 0
foreach leaf $leaves {
    set cell [get_cells $leaf]
    if {![string match BUF* [get_property $cell ref_name]] || [sink_slew $cell] <= 40.0} continue
    set before [sink_slew $cell]
    set inst [sta::sta_to_db_inst $cell]
    set loads [[[$inst findITerm Y] getNet] getITerms]
    set total_x 0.0
    set total_y 0.0
    set count 0
    foreach iterm $loads {
        if {[$iterm isOutputSignal]} continue
        lassign [location $iterm] x y
        set total_x [expr {$total_x + $x}]
        set total_y [expr {$total_y + $y}]
        incr count
    }
    $inst setLocation [ord::microns_to_dbu [expr {$total_x / $count}]] [ord::microns_to_dbu [expr {$total_y / $count}]]
    estimate_parasitics -placement
    foreach master $leaf_sizes {
        if {[sink_slew $cell] <= 40.0} break
        if {[lsearch -exact $leaf_sizes [get_property $cell ref_name]] >= [lsearch -exact $leaf_sizes $master]} continue
        replace_cell $cell $master
        estimate_parasitics -placement
    }
    puts [format "Leaf %s: %.1f ps of clock slew at SS, now %.1f ps as %s at the middle of its %d flops" $leaf $before \
        [sink_slew $cell] [get_property $cell ref_name] $count]
    incr leaf_fixes
}
puts "Leaf slew: $leaf_fixes of [llength $leaves] leaves moved or sized"
detailed_placement
estimate_parasitics -placement

# TILE BRANCH
# A binary tree of buffers in the strip feeds the eight tile pins from the root: one buffer at the middle of the
# row, one at the middle of each half and one between each pair of tiles. Every pin then sees the same buffers
# and the same wire lengths, so the pins are matched by construction.
set pin_x {}
foreach inst $tiles {
    lappend pin_x [lindex [location [$inst findITerm core_clk]] 0]
}
set branch_y [expr {[ord::dbu_to_microns [[[lindex $tiles 0] getBBox] yMin]] - 3.0}]
set level_nets [list [add_clock_buffer tile_clock_root BUFx24_ASAP7_75t_L \
    [expr {([lindex $pin_x 0] + [lindex $pin_x end]) / 2}] $branch_y $root_net]]
foreach {level master} {1 BUFx24_ASAP7_75t_L 2 BUFx16f_ASAP7_75t_L} {
    set group [expr {8 >> $level}]
    set nets {}
    for {set index 0} {$index < (1 << $level)} {incr index} {
        set first [lindex $pin_x [expr {$index * $group}]]
        set last [lindex $pin_x [expr {($index + 1) * $group - 1}]]
        lappend nets [add_clock_buffer tile_clock_${level}_$index $master [expr {($first + $last) / 2}] \
            $branch_y [lindex $level_nets [expr {$index / 2}]]]
    }
    set level_nets $nets
}
foreach inst $tiles index {0 1 2 3 4 5 6 7} {
    [$inst findITerm core_clk] connect [lindex $level_nets [expr {$index / 2}]]
}

# COMPACTION GATE
# The compaction input register captures from tile 7's E3 flops. Its clock gate hung on the east spine in run
# 14, so the two clocks shared only the root buffer: the OCV derates took 27 ps from those hold paths and 918
# hold buffers went in. The gate now takes its clock from the east half of the tile branch, beside the buffer
# of tiles 6 and 7, and shares the branch down to that point.
set compaction_gate [$block findInst u_compact.u_gate_word.u_cell]
if {$compaction_gate eq "NULL"} {
    error "no compaction clock gate u_compact.u_gate_word.u_cell"
}
set east_branch [[[$block findInst tile_clock_2_3] findITerm A] getNet]
lassign [location [[$block findInst tile_clock_2_3] findITerm A]] x y
[$compaction_gate findITerm CLK] disconnect
set compaction_net [add_clock_buffer compaction_clock BUFx12_ASAP7_75t_L [expr {$x + 2.0}] $y $east_branch]
[$compaction_gate findITerm CLK] connect $compaction_net
dict set cluster_nets compaction $compaction_net
estimate_parasitics -placement

# BALANCE
# Every clock group meets the tiles' port flops, which lie a tile's insertion behind the tile pins, or the latest
# group where that is later. A group is the set of flops below one clock gate, or the ungated flops of one
# cluster. Delay buffers go in front of the gate, of the group's first buffer or of the tile branch.
set cluster_of_net [dict create]
dict for {name net} $cluster_nets {
    dict set cluster_of_net [$net getName] $name
}
set register_pins [clock_pins core_clk]
set groups [dict create]
foreach pin $register_pins {
    set net [get_nets -of_objects $pin]
    set gate {}
    set top {}
    for {set level 0} {$level < 40} {incr level} {
        if {[dict exists $cluster_of_net [get_full_name $net]]} {
            break
        }
        set cell [driver_of [lindex [get_pins -of_objects $net -filter "direction == input"] 0]]
        set input [get_pins -quiet [get_full_name $cell]/CLK]
        if {$input eq ""} {
            set input [get_pins [get_full_name $cell]/A]
        } elseif {$gate eq {}} {
            set gate $input
        }
        set top $input
        set net [get_nets -of_objects $input]
    }
    if {![dict exists $cluster_of_net [get_full_name $net]]} {
        error "[get_full_name $pin] is on no cluster of the spine"
    }
    if {$top eq {}} {
        set top [get_pins [get_full_name [driver_of $pin]]/A]
    }
    dict lappend groups [get_full_name [expr {$gate ne {} ? $gate : $top}]] $pin
}

set port_mean [dict get $tile_insertion port_mean]
set tile_pins [get_pins -of_objects [get_cells [lmap inst $tiles {$inst getName}]] -filter "name == core_clk"]
set target [expr {[arrival $tile_pins] + $port_mean}]
set latest {}
set order {}
dict for {root pins} $groups {
    lappend order [list $root [arrival $pins] [llength $pins]]
    if {[arrival $pins] > $target} {
        set target [arrival $pins]
        set latest $root
    }
}
foreach group [lsort -real -index 1 $order] {
    lassign $group root time count
    puts [format "Group %-60s %5d flops at %.1f ps" $root $count $time]
}
puts [format "Tile pins at %.1f ps, port flops at %.1f ps, %d groups, target %.1f ps (%s)" [arrival $tile_pins] \
    [expr {[arrival $tile_pins] + $port_mean}] [dict size $groups] $target $latest]
set delay_buffers [delay_to_target [get_cells tile_clock_root] $tile_pins \
    [expr {$target - $port_mean}] tile_clock_delay]

# Gates sit below the free flops of a tap, so the free groups go first.
set index 0
set ordered [concat [dict filter $groups script {root pins} {expr {![string match */CLK $root]}}] \
    [dict filter $groups script {root pins} {string match */CLK $root}]]
dict for {root pins} $ordered {
    set before [arrival $pins]
    incr delay_buffers [delay_to_target [get_cells -of_objects [get_pins $root]] $pins $target clock_delay_$index]
    puts [format "Group %-60s %5d flops from %.1f to %.1f ps" $root [llength $pins] $before [arrival $pins]]
    incr index
}
puts [format "Tile pins at %.1f ps after %d delay buffers" [arrival $tile_pins] $delay_buffers]

# FACING REGISTERS
# The assembler's output register and the chain controller's outputs launch into tile 0's E0, and the
# compaction input register captures from tile 7's E3. Their leaf buffers, or clock gates where they drive the
# flops themselves, are sized so that these registers arrive with the flops they face.
proc register_group {patterns} {
    set pins {}
    foreach pin $::register_pins {
        set name [get_full_name [get_cells -of_objects $pin]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend pins $pin
                break
            }
        }
    }
    if {[llength $pins] == 0} {
        error "no register matches $patterns"
    }
    return $pins
}

set first_pin [get_pins [[lindex $tiles 0] getName]/core_clk]
set last_pin [get_pins [[lindex $tiles end] getName]/core_clk]
set facing [list \
    [register_group {u_assembler.g_slot* u_assembler.casc_* u_cfg_ctrl.cfg_data_reg u_cfg_ctrl.cfg_shift_reg}] \
    [expr {[arrival $first_pin] + [dict get $tile_insertion e0_mean]}] \
    [register_group {u_compact.word*}] \
    [expr {[arrival $last_pin] + [dict get $tile_insertion e3_mean]}]]
set gate_cells {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}

# Each facing register sits on a leaf that holds no register of the other set, and one level below the tree's
# branch buffers. In run 25 one leaf of the west cluster drove the assembler's casc_valid register and the chain
# controller's output registers together with u_compact.word_update_reg, which faces tile 7's E3: sized for the
# later E3 target, it left the assembler registers 24.7 ps late after extraction. And u_compact.word_valid_reg
# hung straight on a branch buffer of the east cluster beside nine leaf buffers, and came out 17.5 ps early.
# So the registers of the smaller set on a shared leaf move to a new leaf beside it, on the leaf's input net
# (below a clock gate, which must stay above them, on the gate's output net), and facing registers on a net that
# also drives clock cells move to a new leaf on that net. The sizing below then sets each new leaf.
# A branch net is one that the tree builder drives from a buffer above its leaves (clkbuf_ without leaf_ in
# its name), or any net that also feeds clock buffers, gates, tiles or SRAMs, where the driver is not a leaf.
# A leaf that feeds a clock gate's delay cells besides its flops stays a leaf.
# A move off a branch net adds a buffer's delay, so it helps only registers that are early there. In run 27 the
# tree stage moved three groups of ten or eleven assembler registers off branch nets of the slot clocks, where
# they had been within the assembler's spread, and the global routes put them up to 41.6 ps after tile 0's E0.
# So a new leaf on a branch net is sized for its set's target at once, and it stays only if it brings the
# registers' mean arrival nearer to that target than the branch net had them; otherwise the registers go back.
proc on_branch_net {net} {
    set driver [get_full_name [driver_of [lindex [get_pins -of_objects $net -filter "direction == input"] 0]]]
    if {[string match clkbuf_leaf_* $driver]} {
        return 0
    }
    # Run 29: u_compact.word_valid_reg hung with nine other flops and a dummy load on clknet_2_2_0 of the east
    # cluster, driven by the branch buffer clkbuf_2_2_0, and came out 25.2 ps early; no load there is a clock
    # cell, so the driver's name alone marks the net.
    if {[string match clkbuf_* $driver]} {
        return 1
    }
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set master [get_property [get_cells -of_objects $load] ref_name]
        if {[regexp {^(BUF|HB|ICG)} $master] || [string match fakeram* $master] || $master eq "olr_tile"} {
            return 1
        }
    }
    return 0
}

proc move_to_new_leaf {pins master input name} {
    set total_x 0.0
    set total_y 0.0
    foreach pin $pins {
        lassign [location [sta::sta_to_db_pin $pin]] x y
        set total_x [expr {$total_x + $x}]
        set total_y [expr {$total_y + $y}]
    }
    set output [add_clock_buffer $name $master [expr {$total_x / [llength $pins]}] \
        [expr {$total_y / [llength $pins]}] $input]
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        $iterm disconnect
        $iterm connect $output
    }
    return $output
}

# Takes a new leaf out again: its registers go back on the input net, and the buffer and its net are removed.
proc remove_new_leaf {pins name input} {
    set inst [$::block findInst $name]
    set output [[$inst findITerm Y] getNet]
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        $iterm disconnect
        $iterm connect $input
    }
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

set facing_groups [list \
    [register_group {u_assembler.g_slot* u_assembler.casc_* u_cfg_ctrl.cfg_data_reg u_cfg_ctrl.cfg_shift_reg}] \
    [register_group {u_compact.word*}]]
set set_of [dict create]
set by_leaf [dict create]
foreach index {0 1} {
    foreach pin [lindex $facing_groups $index] {
        dict set set_of [get_full_name $pin] $index
        dict lappend by_leaf [get_full_name [driver_of $pin]] $pin
    }
}
set new_leaves 0
dict for {leaf pins} $by_leaf {
    set cell [get_cells $leaf]
    set master [get_property $cell ref_name]
    set net [get_nets -of_objects [lindex $pins 0]]
    set members [dict create]
    foreach pin $pins {
        dict lappend members [dict get $set_of [get_full_name $pin]] $pin
    }
    if {[on_branch_net $net]} {
        dict for {index set_pins} $members {
            set target [lindex $facing [expr {2 * $index + 1}]]
            set input [sta::sta_to_db_net $net]
            estimate_parasitics -placement
            set before [arrival $set_pins]
            set name facing_leaf_$new_leaves
            move_to_new_leaf $set_pins BUFx4_ASAP7_75t_L $input $name
            estimate_parasitics -placement
            size_for_arrival [get_cells $name] $set_pins $target $buffer_cells
            set after [arrival $set_pins]
            if {abs($after - $target) < abs($before - $target)} {
                puts [format "Facing registers: %d of set %d moved off the branch net of %s to %s, %.1f ps from\
                    the target there, %.1f ps on the new leaf" [llength $set_pins] $index $leaf $name \
                    [expr {$before - $target}] [expr {$after - $target}]]
                incr new_leaves
            } else {
                remove_new_leaf $set_pins $name $input
                puts [format "Facing registers: %d of set %d stay on the branch net of %s, %.1f ps from the target\
                    there, %.1f ps on a leaf of their own" [llength $set_pins] $index $leaf \
                    [expr {$before - $target}] [expr {$after - $target}]]
            }
        }
    } elseif {[dict size $members] > 1} {
        set minority [expr {[llength [dict get $members 0]] < [llength [dict get $members 1]] ? 0 : 1}]
        set set_pins [dict get $members $minority]
        if {[string match ICG* $master]} {
            set input [sta::sta_to_db_net $net]
            set leaf_master BUFx4_ASAP7_75t_L
        } else {
            set input [[[sta::sta_to_db_inst $cell] findITerm A] getNet]
            set leaf_master $master
        }
        move_to_new_leaf $set_pins $leaf_master $input facing_leaf_$new_leaves
        puts [format "Facing registers: %d of set %d moved off %s, shared with the other set, to facing_leaf_%d" \
            [llength $set_pins] $minority $leaf $new_leaves]
        incr new_leaves
    }
}
estimate_parasitics -placement

set facing_index 0
foreach {pins group_target} $facing {
    set leaves [dict create]
    foreach pin $pins {
        dict lappend leaves [get_full_name [driver_of $pin]] $pin
    }
    set offsets [dict create]
    for {set pass 0} {$pass < 2} {incr pass} {
        set predicted [dict create]
        dict for {leaf leaf_pins} $leaves {
            set cell [get_cells $leaf]
            set masters [expr {[string match ICG* [get_property $cell ref_name]] ? $gate_cells : $buffer_cells}]
            set offset [expr {[dict exists $offsets $leaf] ? [dict get $offsets $leaf] : 0.0}]
            dict set predicted $leaf [choose_size $cell $leaf_pins $group_target $masters $offset]
        }
        estimate_parasitics -placement
        dict for {leaf leaf_pins} $leaves {
            dict set offsets $leaf [expr {[arrival $leaf_pins] - [dict get $predicted $leaf]}]
        }
    }

    # A leaf that is still early even at its slowest size gets delay cells in front.
    dict for {leaf leaf_pins} $leaves {
        if {[arrival $leaf_pins] < $group_target - 8.0} {
            incr delay_buffers [delay_to_target [get_cells $leaf] $leaf_pins $group_target facing_delay_$facing_index]
            incr facing_index
        }
    }
    puts [format "Facing registers: %d flops on %d leaves at %.1f ps against %.1f ps" \
        [llength $pins] [dict size $leaves] [arrival $pins] $group_target]
}

# SRAM CLOCK PINS
# Each SRAM clock pin gets a buffer of its own, hung on the net that feeds the leaf buffer of the nearest
# ungated register and sized so that the pin leads the feeder flops that drive the SRAM's inputs by 45 ps at SS.
# The kit's SRAM asks 50 ps of hold on every input, and its inputs had 350 ps of setup slack in run 19, so the
# lead takes the place of about three hold buffers an input. A pin
# hung on a leaf would add 25 fF to it and delay that leaf's flops by about 30 ps. A net counts as ungated only
# if no clock gate stands between it and the clock port: run 10 hung two SRAMs below a gate, two buffers down,
# which the timing did not show and the gate-level simulation did.
proc ungated {net} {
    for {set level 0} {$level < 40} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [expr {[$net getName] eq [$::clock_net getName]}]
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

set ungated_leaves {}
foreach pin $register_pins {
    set leaf [driver_of $pin]
    if {[string match BUF* [get_property $leaf ref_name]] &&
        [ungated [[[sta::sta_to_db_inst $leaf] findITerm A] getNet]]} {
        lappend ungated_leaves $leaf
    }
}
set ungated_leaves [lsort -unique $ungated_leaves]
set sram_lead 45.0
foreach inst $srams {
    set name [$inst getName]
    set feeders {}
    set inputs [get_pins $name/* -filter "direction == input && name != clk"]
    foreach cell [get_fanin -to $inputs -flat -only_cells -startpoints_only] {
        set clock [get_pins -quiet [get_full_name $cell]/CLK]
        if {$clock ne "" && [lsearch -exact $register_pins $clock] >= 0} {
            lappend feeders $clock
        }
    }
    set feeders [lsort -unique $feeders]
    if {[llength $feeders] == 0} {
        error "no flop drives $name"
    }
    set location [[$inst findITerm clk] getAvgXY]
    set x [ord::dbu_to_microns [lindex $location 1]]
    set y [ord::dbu_to_microns [lindex $location 2]]
    set nearest {}
    foreach leaf $ungated_leaves {
        set leaf_location [[[sta::sta_to_db_inst $leaf] findITerm A] getAvgXY]
        set distance [expr {abs([ord::dbu_to_microns [lindex $leaf_location 1]] - $x) + abs([ord::dbu_to_microns [lindex $leaf_location 2]] - $y)}]
        if {$nearest eq {} || $distance < [lindex $nearest 1]} {
            set nearest [list $leaf $distance]
        }
    }
    set parent [[[sta::sta_to_db_inst [lindex $nearest 0]] findITerm A] getNet]
    set side [expr {[$inst getOrient] eq "MY" ? 1.5 : -1.5}]
    [$inst findITerm clk] connect [add_clock_buffer ${name}_clock BUFx4_ASAP7_75t_L [expr {$x + $side}] $y $parent]
    estimate_parasitics -placement
    set sram_pin [get_pins $name/clk]
    set buffer [sta::sta_to_db_inst [get_cells ${name}_clock]]

    # Where even the fastest size arrives late, the buffer moves one level up the tree and is sized again, at
    # most twice. A level whose net lies far from the SRAM arrives later for its wire, so the earliest level
    # tried is kept: a trial that could climb four levels left the pins 90 ps after their feeders.
    set sram_target [expr {[arrival $feeders] - $sram_lead}]
    set best {}
    for {set level 0} {$level < 3} {incr level} {
        size_for_arrival [get_cells ${name}_clock] $sram_pin $sram_target $buffer_cells
        if {$best eq {} || [arrival $sram_pin] < [lindex $best 1]} {
            set best [list $parent [arrival $sram_pin]]
        }
        if {[arrival $sram_pin] < $sram_target + 5.0} break
        set driver [[$parent getFirstOutput] getInst]
        if {![string match BUF* [[$driver getMaster] getName]] || ![ungated [[$driver findITerm A] getNet]]} break
        set parent [[$driver findITerm A] getNet]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $parent
        estimate_parasitics -placement
    }
    if {[lindex $best 0] ne $parent} {
        set parent [lindex $best 0]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $parent
        estimate_parasitics -placement
        size_for_arrival [get_cells ${name}_clock] $sram_pin $sram_target $buffer_cells
    }
    incr delay_buffers [delay_to_target [get_cells ${name}_clock] $sram_pin $sram_target ${name}_clock_delay]
    puts [format "SRAM %s: clock pin at %.1f ps, %d feeder flops at %.1f ps, target %.1f ps" $name \
        [arrival $sram_pin] [llength $feeders] [arrival $feeders] $sram_target]
}
foreach inst $srams {
    if {![ungated [[$inst findITerm clk] getNet]]} {
        error "[$inst getName] is clocked below a clock gate"
    }
}
detailed_placement
estimate_parasitics -placement
puts [format "Tree at SS, nominal: tile pins %.1f ps, top registers %.1f ps" [arrival $tile_pins] [arrival $register_pins]]

# Port budgets now count from the propagated clock, so the constraints are read again, with their derates.
set ::clock_tree_built 1
read_constraints constraints/olr_top.func.sdc
estimate_parasitics -placement

# SCAN ORDER
# The chains were stitched by location before the tree existed, so neighbours often hang on different leaf
# buffers and share little of the clock path. In run 14, 2,261 of the top's 5,268 hold buffers sat on scan
# paths whose slack before repair was 0.0 ps on average, with 10.7 ps taken by the derates on the part of the
# clock path that the two flops do not share. Each chain segment is reordered so that the flops of one leaf
# follow each other.
source [file join [file dirname [info script]] scan_order.tcl]
order_scan_by_leaf $block
estimate_parasitics -placement

# FUNCTIONAL REPAIR
# Hold keeps a margin of 5 ps for the difference between estimated and extracted parasitics. As in the tile,
# hold repair alone may use the kit's RVT delay cells.
repair_design
repair_timing -setup -setup_margin 10 -sequence unbuffer,sizeup,swap,buffer,vt_swap -repair_tns 100
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 5
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
detailed_placement
estimate_parasitics -placement

# SHIFT REPAIR
# Scan shift holds scan enable high, so the scan paths between neighbouring flops are only timed here.
read_constraints constraints/olr_top.shift.sdc
estimate_parasitics -placement
report_worst_slack -min -digits 1
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 5
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
detailed_placement
optimize_mirroring

# CHECKS
read_constraints constraints/olr_top.func.sdc
estimate_parasitics -placement
check_placement -verbose
check_top_constraints
check_top_supplies $block

write_db $build/5_cts.odb

# REPORTS
report_cts -out_file $build/reports/cts.txt
set stream [open $build/reports/cts_summary.txt w]
foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    puts $stream [format "%-24s %.2f" setup_wns_ps_$corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    puts $stream [format "%-24s %.2f" setup_tns_ps_$corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
    puts $stream [format "%-24s %.2f" hold_wns_ps_$corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    puts $stream [format "%-24s %.2f" hold_tns_ps_$corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
puts $stream [format "%-24s %d" clock_delay_buffers $delay_buffers]
puts $stream [format "%-24s %.1f" cell_area_um2 [sta::format_area [rsz::design_area] 1]]
close $stream
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $build/reports/cts_setup.txt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} > $build/reports/cts_hold.txt
