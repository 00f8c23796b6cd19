source [file join [file dirname [info script]] .. platform.tcl]
source [file join [file dirname [info script]] checks.tcl]
set_thread_count 4
set build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/olr_top"}]
set views $::env(TILE_VIEWS)
file mkdir $build/reports

# DESIGN
define_corners SS TT FF
source $platform_dir/liberty_suppressions.tcl
foreach corner {SS TT FF} {
    foreach file [liberty_files $corner] {
        read_liberty -corner $corner $file
    }
    read_liberty -corner $corner $lib_dir/fakeram7_256x32.lib
    read_liberty -corner $corner $views/olr_tile_[string tolower $corner].lib
}
read_db $build/6_eco.odb
set ::clock_tree_built 1
read_constraints constraints/olr_top.func.sdc
set block [ord::get_db_block]

# DATABASE, DEF AND NETLIST
# All are written before extraction, which drops the router's patches.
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
# its own file, under its own name. M8 and M9 carry only the supply mesh.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {SS TT FF} {
    write_spef $build/6_final_[string tolower $corner].spef
}
foreach corner {SS TT FF} {
    read_spef -corner $corner $build/6_final_[string tolower $corner].spef
}

# TIMING BY MODE AND CORNER
set stream [open $build/reports/final_summary.txt w]
foreach mode {func shift} {
    read_constraints constraints/olr_top.$mode.sdc
    foreach corner {SS TT FF} {
        set scene [sta::find_scene $corner]
        puts $stream [format "%-28s %.2f" setup_wns_ps_${mode}_$corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
        puts $stream [format "%-28s %.2f" setup_tns_ps_${mode}_$corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
        puts $stream [format "%-28s %.2f" hold_wns_ps_${mode}_$corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
        puts $stream [format "%-28s %.2f" hold_tns_ps_${mode}_$corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
        report_checks -path_delay max -corner $corner -group_path_count 5 -fields {fanout capacitance slew} \
            > $build/reports/final_setup_${mode}_[string tolower $corner].txt
        report_checks -path_delay min -corner $corner -group_path_count 5 -fields {fanout capacitance slew} \
            > $build/reports/final_hold_${mode}_[string tolower $corner].txt
    }
}
read_constraints constraints/olr_top.func.sdc

# AREA AND CELLS
set counts [dict create cells 0 LVT 0 RVT 0 SLVT 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]} continue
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

# PICTURE
# The supply mesh hides the cells at this scale, so it is left out.
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/6_final.png
