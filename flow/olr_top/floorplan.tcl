source [file join [file dirname [info script]] .. platform.tcl]
set_thread_count 4
set build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/olr_top"}]
set views $::env(TILE_VIEWS)

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $platform_dir/lef/fakeram7_256x32.lef
read_lef $views/olr_tile.lef
read_libraries SS
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $views/olr_tile_ss.lib
read_verilog $build/1_synth.v
link_design olr_top
read_constraints constraints/olr_top.func.sdc

set db [ord::get_db]
set block [ord::get_db_block]

# MACROS
set tiles {}
set srams {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        olr_tile { lappend tiles [list [$inst getName] $inst] }
        fakeram7_256x32 { lappend srams [list [$inst getName] $inst] }
    }
}
set tiles [lsort -dictionary -index 0 $tiles]
set srams [lsort -dictionary -index 0 $srams]
if {[llength $tiles] != 8 || [llength $srams] != 4} {
    error "expected 8 olr_tile and 4 fakeram7_256x32 instances, found [llength $tiles] and [llength $srams]"
}

set tile_master [$db findMaster olr_tile]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set sram_master [$db findMaster fakeram7_256x32]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]

# OUTLINE
# From west to east: two SRAM columns around a 25 um feeder channel, the assembler, the tile row with its
# seven channels, and the compaction unit. A 20 um strip under the row runs the whole width.
# Macro corners sit on a grid of 0.432 um in x (8 M5 tracks, 9 sites) and 0.192 um in y (4 M4 and 3 M6
# tracks), so that every tile pin lands on the track of its partner in the neighbouring tile.
set margin 1.08
set halo 1.08
set feeder_channel 25.0
set strip 20.0
set x_grid 0.432
set y_grid 0.192
proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

set tile_pitch [expr {round(($tile_width + 8.0) / $x_grid) * $x_grid}]
set channel [expr {$tile_pitch - $tile_width}]
if {$channel > 10.0} {
    error [format "tile channel %.3f um exceeds 10 um" $channel]
}
set row_width [expr {8 * $tile_width + 7 * $channel}]
set row_bottom [snap_up [expr {$margin + $strip}] $y_grid]
set die_height [expr {$row_bottom + $tile_height + $halo + $margin}]

# The assembler and compaction widths follow from the cell area, shared out in proportion to the flops of
# each side's units at 55% utilization. The feeders fill the feeder channel first, and the assembler takes
# the rest of the west side. Each region keeps at least 10 um for the register that faces the tile row.
set cell_area 0.0
set flops {all 0 west 0 east 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {![$master isSequential]} continue
    dict incr flops all
    set name [$inst getName]
    if {[string match u_feeder* $name] || [string match u_assembler* $name] || [string match u_read_seq* $name]} {
        dict incr flops west
    } elseif {[string match u_compact* $name] || [string match out_* $name]} {
        dict incr flops east
    }
}
set utilization 0.55
set west_area [expr {$cell_area * [dict get $flops west] / [dict get $flops all]}]
set east_area [expr {$cell_area * [dict get $flops east] / [dict get $flops all]}]
set assembler_width [expr {max(10.0, $west_area / ($utilization * $tile_height) - $feeder_channel)}]
set compaction_width [expr {max(10.0, $east_area / ($utilization * $tile_height))}]

set row_left [snap_up [expr {$margin + 2 * $sram_width + $feeder_channel + $assembler_width}] $x_grid]
set die_width [snap_up [expr {$row_left + $row_width + $compaction_width + $margin}] $x_grid]
puts [format "Outline: cells %.0f um2 (west %.0f, east %.0f), tiles %.3f x %.3f um, channels %.3f um, assembler %.1f um, compaction %.1f um, die %.3f x %.3f um" \
    $cell_area $west_area $east_area $tile_width $tile_height $channel $assembler_width $compaction_width $die_width $die_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $tracks_script

# TILE ROW
# All tiles are R0, so tile k's east pins face tile k+1's west pins on the same tracks.
set index 0
foreach tile $tiles {
    lassign $tile name inst
    set x [expr {$row_left + $index * $tile_pitch}]
    place_macro -macro_name $name -location [list $x $row_bottom] -orientation R0 -exact
    incr index
}

# SRAM COLUMNS
# The kit's SRAM has every pin on its west edge. The west column is mirrored, so both columns face the
# feeder channel. Each column holds two SRAMs around the middle of the row, 10 um apart so that the read
# data of the east column can pass between them to the assembler.
set middle [expr {$row_bottom + $tile_height / 2}]
set sram_gap 10.0
set west_x $margin
set east_x [expr {$margin + $sram_width + $feeder_channel}]
set upper_y [snap_up [expr {$middle + $sram_gap / 2}] $y_grid]
set lower_y [expr {$upper_y - $sram_gap - $sram_height}]
set lower_y [expr {floor($lower_y / $y_grid) * $y_grid}]
foreach sram $srams slot [list [list $west_x $upper_y MY] [list $west_x $lower_y MY] [list $east_x $upper_y R0] [list $east_x $lower_y R0]] {
    lassign $slot x y orientation
    place_macro -macro_name [lindex $sram 0] -location [list $x $y] -orientation $orientation
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ROWS AND KEEP-OUTS
# Rows stop one halo short of every macro, and rows narrower than 2 um (beside the west column) go.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 2.0

# The channels carry only the partner wires and the straps, so their rows go too, and placement blockages
# close them and the space above the row from the strip to the die edge.
set row_top [expr {$row_bottom + $tile_height}]
set channels {}
for {set k 0} {$k < 7} {incr k} {
    set x1 [[[lindex $tiles $k 1] getBBox] xMax]
    set x2 [[[lindex $tiles [expr {$k + 1}] 1] getBBox] xMin]
    lappend channels [list $x1 $x2]
    create_blockage -region [list [ord::dbu_to_microns $x1] $row_bottom [ord::dbu_to_microns $x2] $die_height]
}
create_blockage -region [list $row_left $row_top [expr {$row_left + $row_width}] $die_height]
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach channel $channels {
        if {[$box xMin] >= [lindex $channel 0] && [$box xMax] <= [lindex $channel 1]} {
            odb::dbRow_destroy $row
            break
        }
    }
}

# WELL TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# PINS
# Links enter on the west edge at the height of the feeders, lists leave on the east edge. APB, its clock
# and reset, test mode, scan enable and the scan inputs enter at the west end of the south edge next to the
# APB block, and the scan outputs of chains 0 to 7 leave at its east end. core_clk enters at the middle of
# the south edge, the root of the spine along the strip, with core_rst_n beside it.
proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

set sram_top [expr {$upper_y + $sram_height}]
set south_west [expr {$margin + 2 * $sram_width + $feeder_channel}]
set_io_pin_constraint -pin_names [port_names in_*] -region [format "left:%.3f-%.3f" $lower_y $sram_top]
set_io_pin_constraint -pin_names [port_names out_*] -region [format "right:%.3f-%.3f" $margin [expr {$die_height - $margin}]]
set_io_pin_constraint -pin_names [port_names {apb_* test_mode scan_en scan_in*}] \
    -region [format "bottom:%.3f-%.3f" $margin $south_west]
set_io_pin_constraint -pin_names [port_names {scan_out*}] \
    -region [format "bottom:%.3f-%.3f" [expr {$die_width - 30.0}] [expr {$die_width - $margin}]]

set clock_x [snap_up [expr {$die_width / 2}] $x_grid]
place_pin -pin_name core_clk -layer M5 -location [list [expr {$clock_x + 0.012}] 0.1] -pin_size {0.024 0.2}
place_pin -pin_name core_rst_n -layer M5 -location [list [expr {$clock_x + 1.068}] 0.1] -pin_size {0.024 0.2}
place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 2 -min_distance_in_tracks -corner_avoidance 2

# CHECKS
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "[llength $unplaced] pins have no place, among them [lrange $unplaced 0 9]"
}

report_design_area
write_db $build/2_floorplan.odb
