source [file join [file dirname [info script]] .. platform.tcl]
set_thread_count 8
set build [expr {[info exists ::env(TILE_BUILD)] ? $::env(TILE_BUILD) : "build/olr_tile"}]
file mkdir $build/reports

# DESIGN
define_corners SS TT FF
source $platform_dir/liberty_suppressions.tcl
foreach corner {SS TT FF} {
    foreach file [liberty_files $corner] {
        read_liberty -corner $corner $file
    }
}
read_db $build/6_route.odb
set ::clock_tree_built 1
read_constraints constraints/olr_tile.func.sdc
set block [ord::get_db_block]

# DATABASE, DEF AND NETLIST
# Both are written before extraction, which drops the router's patches.
global_connect
write_db $build/6_final.odb
write_def $build/6_final.def
set physical_only {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]} {
        lappend physical_only [$master getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical_only] $build/6_final.v
write_sdc $build/6_final.sdc

# PARASITICS
# The kit has one set of extraction rules, so the three corners share one extraction. Each corner still gets
# its own file, under its own name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {SS TT FF} {
    write_spef $build/6_final_[string tolower $corner].spef
}
foreach corner {SS TT FF} {
    read_spef -corner $corner $build/6_final_[string tolower $corner].spef
}

# TIMING BY MODE AND CORNER
# The shift constraints are read into the same session. After that, OpenSTA's worst and total slack figures
# kept values from the functional clock (a setup miss of 1 ns that no path shows), so every figure here is
# taken from the worst reported path instead.
proc worst_slack {corner side} {
    sta::redirect_string_begin
    report_checks -path_delay $side -scenes $corner -format end -group_path_count 1 -digits 2
    set text [sta::redirect_string_end]
    if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
        return $slack
    }
    return none
}

set stream [open $build/reports/final_summary.txt w]
foreach mode {func shift} {
    if {$mode ne "func"} {
        read_constraints constraints/olr_tile.$mode.sdc
    }
    foreach corner {SS TT FF} {
        puts $stream [format "%-28s %s" setup_wns_ps_${mode}_$corner [worst_slack $corner max]]
        puts $stream [format "%-28s %s" hold_wns_ps_${mode}_$corner [worst_slack $corner min]]
    }
    report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $build/reports/final_setup_$mode.txt
    report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} > $build/reports/final_hold_$mode.txt
    report_checks -path_delay min -format end -group_path_count 10000 -slack_max 0 > $build/reports/final_hold_misses_$mode.txt
    report_checks -path_delay max -format end -group_path_count 10000 -slack_max 0 > $build/reports/final_setup_misses_$mode.txt
}

# AREA AND CELLS
set counts [dict create cells 0 LVT 0 RVT 0 SLVT 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]} continue
    dict incr counts cells
    switch -glob [$master getName] {
        *_SL { dict incr counts SLVT }
        *_R { dict incr counts RVT }
        default { dict incr counts LVT }
    }
}
dict for {key value} $counts {
    puts $stream [format "%-28s %d" $key $value]
}
puts $stream [format "%-28s %.1f%%" slvt_share [expr {100.0 * [dict get $counts SLVT] / [dict get $counts cells]}]]
puts $stream [format "%-28s %.1f" cell_area_um2 [sta::format_area [rsz::design_area] 1]]
close $stream
