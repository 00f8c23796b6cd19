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
read_db $build/5_cts.odb
set ::clock_tree_built 1
read_constraints constraints/olr_top.func.sdc
set_platform_rc
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# GLOBAL ROUTE
# Signals and clocks stay on M2 to M7 (M1 only for pin access), and M8 and M9 carry the supply mesh alone. The
# channels between the tiles hold the straight partner wires on M4 and M6, so those layers keep some room.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
set congestion $build/reports/route_congestion.rpt
global_route -congestion_report_file $congestion -allow_congestion -verbose

# A congested top goes no further: detailed routing would not converge on it.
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

# CLOCK AT GLOBAL ROUTE
# The tree stage balances on placement estimates. These are the same arrivals on the global routes, at SS and
# without the derates, against the tile flops that the facing registers meet.
set tile_insertion [read_tile_insertion $build/reports/tile_insertion_ss.txt {e0_mean e3_mean}]
set_timing_derate -early -cell_delay -net_delay 1.0
set_timing_derate -late -cell_delay -net_delay 1.0
set tile_names [lsort -dictionary [lmap cell [get_cells u_tile_*] {get_full_name $cell}]]
set pin_arrivals [lmap name $tile_names {get_property [get_pins $name/core_clk] arrival_max_rise}]
puts [format "Clock at global route: tile pins %s ps, spread %.1f ps" [join [lmap value $pin_arrivals {format %.1f $value}] " "] \
    [expr {[tcl::mathfunc::max {*}$pin_arrivals] - [tcl::mathfunc::min {*}$pin_arrivals]}]]
foreach {label pattern tile key} [list assembler u_assembler.g_slot* 0 e0_mean compaction u_compact.word* end e3_mean] {
    set facing [expr {[lindex $pin_arrivals $tile] + [dict get $tile_insertion $key]}]
    set offsets [lmap cell [get_cells -hierarchical $pattern -filter "ref_name =~ SDF*"] {
        expr {[get_property [get_pins [get_full_name $cell]/CLK] arrival_max_rise] - $facing}
    }]
    puts [format "Clock at global route: %s registers %.1f to %.1f ps from the tile flops they face" $label \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

global_route -start_incremental
# Run 10 met the slew limit here and broke it by up to 76 ps on the side channel's long stage-to-stage wires
# after detailed routing, so the repair keeps a margin of 20%.
repair_design -slew_margin 20 -cap_margin 20
# Hold buffers and legalisation cost setup slack (run 09 went from +6.3 ps after setup repair to -9.9 ps), so
# setup is repaired again after hold, with 10 ps for the difference to extracted parasitics. Hold keeps 4 ps:
# at 10 ps this repair added 633 buffers in run 19, and 470 of them sat on endpoints that meet without them in
# the extracted timing. The ECO stage repairs what misses after extraction.
repair_timing -setup -setup_margin 10 -sequence unbuffer,sizeup,swap,buffer,vt_swap
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 4
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_timing -setup -setup_margin 10 -sequence sizeup,swap,vt_swap
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing

# A net that the repair creates is laid by the incremental route that ends it, after its slew was judged. In run
# 25 one such net, from a BUFx24 slew buffer to a side-channel register, got 336 um of M2 along the strip's bottom
# and 531 ps of slew at SS after extraction, against the 320 ps limit. So slew and capacitance are repaired again
# on the final global routes, with the same margins.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing
set grt_slack [dict create]
foreach corner {SS FF} {
    dict set grt_slack setup_wns_ps_$corner [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
    dict set grt_slack hold_wns_ps_$corner [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
}
dict for {key value} $grt_slack {
    puts [format "Global route after repair: %s %.1f" $key $value]
}

# ANTENNAS
# The kit's technology LEF states no antenna rules, so the check finds nothing on this kit. The repair stays for
# a rule that a later LEF would bring.
if {[check_antennas -report_file $build/reports/antenna_global.txt] > 0} {
    repair_antennas -iterations 5
    check_placement -verbose
}

# FILL
# Fill and decap cells go in before detailed routing, so that the router sees their metal. The placer keeps
# each threshold flavour's implant apart, so every gap needs fill of its neighbours' flavour.
set cell_area [sta::format_area [rsz::design_area] 1]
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
write_db $build/6_grt.odb
# The database is written at once, because detailed routing takes most of the run.
set drc_report $build/reports/route_drc.rpt
source [file join [file dirname [info script]] .. route_tail.tcl]
foreach file [glob -nocomplain $drc_report-*.rpt] {
    file delete $file
}
detailed_route -output_drc $drc_report -drc_report_iter_step 1 -verbose 1
set tail_passes [list_routing_tail $drc_report $build/reports/route_tail.txt]
write_db $build/6_route.odb
set antennas [check_antennas -report_file $build/reports/antenna_route.txt]

# CHECKS
set violations 0
if {[file exists $drc_report]} {
    set stream [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
}
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        lappend unrouted [$net getName]
    }
}
check_top_supplies $block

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
close $stream

if {$violations > 0 || [llength $unrouted] > 0} {
    puts "detailed routing left $violations violations and [llength $unrouted] unrouted nets"
    exit 1
}
