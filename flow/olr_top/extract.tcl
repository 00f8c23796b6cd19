source [file join [file dirname [info script]] .. platform.tcl]
set_thread_count 4
set build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/olr_top"}]

# The extraction runs in a session of its own, because it drops the router's patches from the database in
# memory, and the ECO stage must write the database with them.
read_db $build/6_route.odb
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_route.spef
