source [file join [file dirname [info script]] .. platform.tcl]
set_thread_count 8
set build build/olr_tile
file mkdir $build/reports

read_libraries SS
read_db $build/3_pins.odb
read_constraints constraints/olr_tile.func.sdc
set_platform_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set density 0.62

# FIRST PLACEMENT
# ABC's fanout buffers go, because the resizer buffers from placed wires. The buffers of the test feedthroughs
# stay, or their two ports would end up on one net. A placement by wire length alone then gives the flop
# locations for the scan chains.
set feedthroughs [lmap cell [get_cells -of_objects [get_nets {scan_en_out test_mode_out}]] {
    get_full_name $cell
}]
set buffers {}
foreach cell [get_cells -filter "ref_name =~ BUF*"] {
    set name [get_full_name $cell]
    if {$name ni $feedthroughs} {
        lappend buffers $name
    }
}

# An empty or unmatched list makes remove_buffers strip every buffer.
if {[llength $buffers]} {
    remove_buffers {*}$buffers
}
global_placement -density $density

# SCAN CHAINS
# Chain j runs from scan_in[j] to scan_out[j] through the j-th eighth of the flops counted from the south, which
# is band j of the pins. Inside a chain the flops are taken in columns 2 um wide from west to east, snaking north
# and south. SDFH has only QN, so every stage of a chain inverts.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        lappend flops [list $inst $x $y]
    }
}
set flops [lsort -real -index 2 $flops]
set chains 8
set column 2.0
set count [llength $flops]

for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set members {}
    foreach flop [lrange $flops $first $last] {
        lassign $flop inst x y
        set slot [expr {int($x / $column)}]
        set key [expr {$slot % 2 ? -$y : $y}]
        lappend members [list $inst $slot $key]
    }
    set members [lsort -integer -index 1 [lsort -real -index 2 $members]]

    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach member $members {
        set inst [lindex $member 0]
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }

    # The RTL ties scan_out low. The tie cell goes and the port moves onto the last flop's output net.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    $port disconnect
    $port connect $net
    odb::dbNet_destroy $tied
}

# TIMING-DRIVEN PLACEMENT
buffer_ports -inputs -outputs
global_placement -timing_driven -density $density
estimate_parasitics -placement

# REPAIR
# Timing repair may move cells to SLVT. The summary reports the share.
repair_design
repair_timing -setup -sequence unbuffer,sizeup,swap,buffer,vt_swap
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# CHECKS
check_placement -verbose
check_constraints

# Cells added by the resizer join the supplies here.
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}
set bare {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [[$bterm getNet] getITerms]] == 0} {
        lappend bare [$bterm getName]
    }
}
if {[llength $bare]} {
    error "ports that reach no cell: $bare"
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
    error "[llength $unpowered] cells have an unconnected supply pin, among them [lrange $unpowered 0 4]"
}

# REPORTS
set counts [dict create cells 0 flops 0 buffers 0 inverters 0 LVT 0 RVT 0 SLVT 0 taps 0]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master]} {
        dict incr counts taps
        continue
    }
    dict incr counts cells
    switch -glob $master {
        SDFH* { dict incr counts flops }
        BUF* { dict incr counts buffers }
        INV* { dict incr counts inverters }
    }
    switch -glob $master {
        *_SL { dict incr counts SLVT }
        *_R { dict incr counts RVT }
        default { dict incr counts LVT }
    }
}

set stream [open $build/reports/place_summary.txt w]
dict for {key value} $counts {
    puts $stream [format "%-24s %d" $key $value]
}
puts $stream [format "%-24s %.1f%%" slvt_share [expr {100.0 * [dict get $counts SLVT] / [dict get $counts cells]}]]
puts $stream [format "%-24s %.1f" cell_area_um2 [sta::format_area [rsz::design_area] 1]]
puts $stream [format "%-24s %.1f%%" utilization [expr {100.0 * [rsz::utilization]}]]
puts $stream [format "%-24s %.2f" setup_wns_ps [sta::worst_slack -max]]
puts $stream [format "%-24s %.2f" setup_tns_ps [sta::total_negative_slack -max]]
close $stream

report_design_area
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} > $build/reports/place_setup.txt

write_db $build/4_place.odb
write_def $build/4_place.def
