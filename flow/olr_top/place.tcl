source [file join [file dirname [info script]] .. platform.tcl]
set_thread_count 4
set build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/olr_top"}]
set views $::env(TILE_VIEWS)
file mkdir $build/reports

read_libraries SS
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $views/olr_tile_ss.lib
read_db $build/3_pdn.odb
read_constraints constraints/olr_top.func.sdc
set_platform_rc
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set density 0.6

# FIRST PLACEMENT
# ABC's fanout buffers go, because the resizer buffers from placed wires. A placement by wire length alone then
# gives the flop locations for the scan chains. Macros stay where the floorplan put them.
remove_buffers
global_placement -density $density

# SCAN CHAINS
# Chains 0 to 7 run in core_clk from scan_in[j] through a west part into tile 0, through the tiles, and from
# tile 7 through an east part to scan_out[j]. The west part takes the core flops west of the middle of the
# tile row and the east part the others, each split into eighths counted from the south, so that part j
# meets band j of the tile pins. Chain 8 holds the apb_clk flops. Inside a part the flops are taken in
# columns 2 um wide from west to east, snaking north and south. SDFH has only QN, so every stage inverts.
proc driver_of {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return {}
}

proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set gate [driver_of [lindex [$net getITerms] 0]]
        if {$gate eq {} || [$gate findITerm CLK] eq "NULL"} break
        set net [[$gate findITerm CLK] getNet]
    }
    error "no clock port reaches [$inst getName]"
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Members of a part in chain order, from a list of {inst x y}.
proc chain_order {flops} {
    set members {}
    foreach flop $flops {
        lassign $flop inst x y
        set column [expr {int($x / 2.0)}]
        lappend members [list $inst $column [expr {$column % 2 ? -$y : $y}]]
    }
    set order {}
    foreach member [lsort -integer -index 1 [lsort -real -index 2 $members]] {
        lappend order [lindex $member 0]
    }
    return $order
}

# Threads the flops from a net and returns the last output net. A chain never ends on a synchronizer's first
# stage, which would leave scan data in the first flop of a crossing.
proc stitch {net flops last} {
    if {$last && [string match *stage_first* [[lindex $flops end] getName]] && [llength $flops] > 1} {
        set flops [concat [lrange $flops 0 end-2] [lindex $flops end] [lindex $flops end-1]]
    }
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }
    return $net
}

set row_west 1e9
set row_east 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "olr_tile"} {
        set row_west [expr {min($row_west, [ord::dbu_to_microns [[$inst getBBox] xMin]])}]
        set row_east [expr {max($row_east, [ord::dbu_to_microns [[$inst getBBox] xMax]])}]
    }
}
set row_middle [expr {($row_west + $row_east) / 2}]

set parts {west {} east {} apb {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set flop [list $inst [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set clock [clock_port $inst]
    if {$clock eq "apb_clk"} {
        dict lappend parts apb $flop
    } elseif {$clock eq "core_clk"} {
        dict lappend parts [expr {[lindex $flop 1] < $row_middle ? "west" : "east"}] $flop
    } else {
        error "[$inst getName] is clocked from $clock"
    }
}

set first_tile [$block findInst u_tile_0]
set last_tile [$block findInst u_tile_7]
foreach side {west east} {
    set flops [lsort -real -index 2 [dict get $parts $side]]
    set count [llength $flops]
    for {set chain 0} {$chain < 8} {incr chain} {
        set part [chain_order [lrange $flops [expr {$chain * $count / 8}] [expr {($chain + 1) * $count / 8 - 1}]]]
        if {$side eq "west"} {
            set tile_pin [$first_tile findITerm "scan_in\[$chain\]"]
            set net [$tile_pin getNet]
            $tile_pin disconnect
            $tile_pin connect [stitch $net $part 0]
        } else {
            # The tile's net keeps the port's name after the port leaves it, so it is renamed, or the
            # written netlist would join the tile pin and the port again.
            set port [$block findBTerm "scan_out\[$chain\]"]
            set net [[$last_tile findITerm "scan_out\[$chain\]"] getNet]
            $port disconnect
            $net rename "tile_scan_out_$chain"
            $port connect [stitch $net $part 1]
        }
    }
}

set port [$block findBTerm "scan_in\[8\]"]
set net [$port getNet]
if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[8\]"]
    $port connect $net
}
set net [stitch $net [chain_order [dict get $parts apb]] 1]

# The RTL ties scan_out[8] low. The tie cell goes and the port moves onto the chain's last output.
set port [$block findBTerm "scan_out\[8\]"]
set tied [$port getNet]
foreach iterm [$tied getITerms] {
    odb::dbInst_destroy [$iterm getInst]
}
$port disconnect
$port connect $net
odb::dbNet_destroy $tied
puts [format "Scan chains: %d west, %d east and %d apb_clk flops" \
    [llength [dict get $parts west]] [llength [dict get $parts east]] [llength [dict get $parts apb]]]

# SECOND PLACEMENT
# The timing-driven mode is left out while the tile's view gives scan_en_in 2.3 pF (its placed database has no
# buffer behind that pin): its rebuffering then stops on the scan enable nets with RSZ-2008.
buffer_ports -inputs -outputs
global_placement -density $density
write_db $build/4_global_place.odb

# TILE RESETS
# The flop that drives a tile's rst_n moves, with the inverter after its QN and any buffer, into the
# strip right under the tile's pin. Detailed placement then puts them on the nearest free sites.
set strip_offset [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "olr_tile"} continue
    set pin [$inst findITerm rst_n]
    set x [[$pin getBBox] xMin]
    set y [expr {[[$inst getBBox] yMin] - $strip_offset}]
    set driver [driver_of $pin]
    while {$driver ne {} && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
        $driver setLocation $x $y
        set driver [driver_of [$driver findITerm A]]
    }
    if {$driver eq {} || ![[$driver getMaster] isSequential]} {
        error "rst_n of [$inst getName] is not driven by a flop"
    }
    $driver setLocation $x $y
}

# SIDE CHANNEL
# The ET and quality pipeline runs along the strip from the feeder channel to the compaction unit. Wire length
# alone piles its stages at one end, so stage k moves to k fifths of the way, its cells in a small block at the
# bottom of the strip. The first stage captures the SRAMs' read data and the last one feeds the compaction
# unit's buffer.
set stages {}
foreach inst [$block getInsts] {
    if {[regexp {^u_side_channel\.g_stage\\?\[(\d+)\\?\]} [$inst getName] -> stage]} {
        dict lappend stages $stage $inst
    }
}
if {[dict size $stages] == 0} {
    error "no side channel stages found"
}
set sram_x {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
        lappend sram_x [ord::dbu_to_microns [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]]
    }
}
set strip_west [expr {([tcl::mathfunc::min {*}$sram_x] + [tcl::mathfunc::max {*}$sram_x]) / 2}]
set strip_east [expr {($row_east + [ord::dbu_to_microns [[$block getDieArea] xMax]]) / 2}]
set strip_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set step [expr {($strip_east - $strip_west) / ([dict size $stages] + 1)}]
dict for {stage members} $stages {
    set x [expr {$strip_west + $stage * $step}]
    set index 0
    foreach inst $members {
        $inst setLocation [ord::microns_to_dbu [expr {$x + ($index % 6) * 1.5}]] \
            [ord::microns_to_dbu [expr {$strip_bottom + 0.54 + ($index / 6) * 1.62}]]
        incr index
    }
}

# REPAIR
# Scan enable and test mode are constant in both modes by case analysis, and repair_design leaves constant nets
# alone, which left scan_en on one buffer with 6,440 pins. The case analysis is lifted for the repair.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_constraints constraints/olr_top.func.sdc
estimate_parasitics -placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# CHECKS
# The asynchronous resets have no input delay on purpose: a set_max_delay bounds them. Every other check
# of check_constraints applies.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set log [sta::redirect_string_end]
if {[string trim $log] ne ""} {
    puts $log
    error "check_setup found unconstrained or unclocked logic"
}
sta::redirect_string_begin
check_setup -verbose -no_input_delay
set log [sta::redirect_string_end]
foreach line [split $log \n] {
    if {[regexp {^\s+(\S+)$} $line -> port] && $port ni {core_rst_n apb_rst_n}} {
        puts $log
        error "input $port has no input delay"
    }
}

# Macros must be fixed, inside the core, on the manufacturing grid and clear of each other, with the tiles
# unmirrored and every SRAM facing the feeder channel.
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        error "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "$name is off the manufacturing grid"
    }
    set orientation [$inst getOrient]
    if {[$master getName] eq "olr_tile" && $orientation ne "R0"} {
        error "$name is $orientation, not R0"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "$name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
set srams {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
        lappend srams $inst
    }
}
set channel_x 0
foreach inst $srams {
    set channel_x [expr {$channel_x + ([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0 / [llength $srams]}]
}
foreach inst $srams {
    set expected [expr {[[$inst getBBox] xMin] + [[$inst getBBox] xMax] < 2 * $channel_x ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} {
        error "[$inst getName] is [$inst getOrient], so its pins do not face the feeder channel"
    }
}

global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -dont_require_terminals
}
set unpowered {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unpowered [$inst getName]
        }
    }
}
if {[llength $unpowered]} {
    error "[llength $unpowered] instances have an unconnected supply pin, among them [lrange $unpowered 0 4]"
}

# REPORTS
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -format full_clock_expanded > $build/reports/place_setup.txt

set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set die [$block getDieArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set stream [open $build/reports/place_summary.txt w]
puts $stream [format "die           %.3f x %.3f um" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
puts $stream [format "cells         %d standard cells, %.0f um2 (taps left out)" $cells $cell_area]
puts $stream [format "macros        %.0f um2" $macro_area]
puts $stream [format "utilization   %.1f%% of the core (cells, taps and macros), %.1f%% of the core beside the macros" \
    [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}] [expr {100 * $cell_area / ($core_area - $macro_area)}]]
puts $stream [format "setup at SS   WNS %.1f ps, TNS %.1f ps (pre-tree allowance included)" [worst_slack -max] [total_negative_slack -max]]
close $stream

write_db $build/4_place.odb
source [file join [file dirname [info script]] picture.tcl]
