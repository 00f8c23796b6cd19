source [file join [file dirname [info script]] .. platform.tcl]
set_thread_count 4
set corner $::env(CORNER)
set views $::env(TILE_VIEWS)

read_libraries $corner
read_db $::env(TILE_SOURCE)
set_platform_rc
estimate_parasitics -placement

# CONSTRAINTS
# The tile's view constraints leave out set_driving_cell, which write_timing_model would count into every arc.
# The clock is propagated once the tile has its tree (clock buffers named clkbuf_*) and ideal before.
# Uncertainty and the OCV derates are the top's to add, so they are left out here.
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_constraints constraints/olr_tile.views.sdc
set_clock_uncertainty 0 [all_clocks]
set_timing_derate -early -cell_delay -net_delay 1.0
set_timing_derate -late -cell_delay -net_delay 1.0
puts "Tile views at $corner, clock tree built: $::clock_tree_built"

# VIEWS
set name olr_tile_[string tolower $corner]
write_timing_model -library_name $name -cell_name olr_tile $views/$name.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/olr_tile.lef
}
