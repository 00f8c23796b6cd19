source [file join [file dirname [info script]] .. platform.tcl]
set_thread_count 8
set build build/olr_tile
set views $build/views
set corner $::env(CORNER)
set suffix [string tolower $corner]
file mkdir $views

# DESIGN
# One corner a session: with several loaded, every view would get the slow corner's clock-to-output.
read_libraries $corner
read_db $build/6_final.odb
read_spef $build/6_final_$suffix.spef

# CONSTRAINTS
# Functional constraints after the tree, without the ports' driving cell. Uncertainty and the OCV derates are
# left to the top, which applies its own to the model's arcs.
set ::clock_tree_built 1
read_constraints constraints/olr_tile.views.sdc
set_clock_uncertainty 0 [all_clocks]
set_timing_derate -early -cell_delay -net_delay 1.0
set_timing_derate -late -cell_delay -net_delay 1.0

# VIEWS
write_timing_model -library_name olr_tile_$suffix -cell_name olr_tile $views/olr_tile_$suffix.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/olr_tile.lef
}
