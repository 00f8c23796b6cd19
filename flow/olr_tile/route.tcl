source [file join [file dirname [info script]] .. platform.tcl]
set_thread_count 8
set build [expr {[info exists ::env(TILE_BUILD)] ? $::env(TILE_BUILD) : "build/olr_tile"}]

# DESIGN
define_corners SS FF
source $platform_dir/liberty_suppressions.tcl
foreach corner {SS FF} {
    foreach file [liberty_files $corner] {
        read_liberty -corner $corner $file
    }
}
read_db $build/5_cts.odb
set ::clock_tree_built 1
read_constraints constraints/olr_tile.func.sdc
set_platform_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# SCAN ENABLE TREE
# repair_design passes over a net under case analysis, and after the tree it also left the scan enable alone
# with the case analysis lifted, with 1,900 loads on one buffer. In a fresh session it builds the tree.
unset_case_analysis [get_ports {scan_en_in test_mode_in}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en_in test_mode_in}]
detailed_placement
report_check_types -max_slew -max_capacitance -violators > $build/reports/route_electrical.txt

# GLOBAL ROUTE
# Signals stay on M2 to M6, the tile's own layers. The pin columns on M4 and M6 take tracks at both edges.
set_global_routing_layer_adjustment M2-M6 0.25
pin_access
set congestion $build/reports/route_congestion.rpt
global_route -congestion_report_file $congestion -allow_congestion -verbose

# A congested tile goes no further: detailed routing would not converge on it.
set overflow 0
if {[file exists $congestion]} {
    set stream [open $congestion]
    set overflow [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
}
puts "Global route overflow markers: $overflow"
if {$overflow > 0} {
    write_db $build/6_route_congested.odb
    puts "global routing left $overflow congested places, listed in $congestion"
    exit 1
}

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    puts [format "Global route %s: setup %.1f ps, hold %.1f ps" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

# REPAIR AT GLOBAL ROUTE
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -sequence unbuffer,sizeup,swap,buffer,vt_swap
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 6
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing
set grt_slack [dict create]
foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    dict set grt_slack setup_wns_ps_$corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    dict set grt_slack hold_wns_ps_$corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
}

# ANTENNAS
# The kit's technology LEF states no antenna rules and the library has no diode, so the check finds nothing on
# this kit. The repair stays for a violation that a later LEF would show.
if {[check_antennas -report_file $build/reports/antenna_global.txt] > 0} {
    repair_antennas -iterations 5
    check_placement -verbose
}

# FILL
# Fill and decap cells go in before detailed routing, so that the router sees their metal. The placer keeps
# each threshold flavour's implant apart, so every gap needs fill of its neighbours' flavour.
set cell_area [sta::format_area [rsz::design_area] 1]
set utilization [expr {100.0 * [rsz::utilization]}]
set flavour_fill {}
foreach suffix {L R SL} {
    foreach cell $fill_cells {
        lappend flavour_fill [regsub {_L$} $cell _$suffix]
    }
}
filler_placement $flavour_fill
check_placement -verbose
global_connect

# DETAILED ROUTE
set drc_report $build/reports/route_drc.rpt
source [file join [file dirname [info script]] .. route_tail.tcl]
foreach file [glob -nocomplain $drc_report-*.rpt] {
    file delete $file
}
detailed_route -output_drc $drc_report -drc_report_iter_step 1 -verbose 1
set tail_passes [list_routing_tail $drc_report $build/reports/route_tail.txt]
set antennas [check_antennas -report_file $build/reports/antenna_route.txt]

write_db $build/6_route.odb

# CHECKS
set violations 0
if {[file exists $drc_report]} {
    set stream [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
}
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}

set stream [open $build/reports/route_summary.txt w]
puts $stream [format "%-24s %d" overflow $overflow]
dict for {key value} $grt_slack {
    puts $stream [format "%-24s %.2f" grt_$key $value]
}
puts $stream [format "%-24s %d" drc_violations $violations]
puts $stream [format "%-24s %d" passes_after_eighth $tail_passes]
puts $stream [format "%-24s %d" antenna_violations $antennas]
puts $stream [format "%-24s %d" unrouted_nets [llength $unrouted]]
puts $stream [format "%-24s %.1f" cell_area_um2 $cell_area]
puts $stream [format "%-24s %.1f%%" utilization $utilization]
close $stream

if {$violations > 0 || [llength $unrouted] > 0} {
    puts "detailed routing left $violations violations and [llength $unrouted] unrouted nets"
    exit 1
}
