source [file join [file dirname [info script]] .. platform.tcl]
set_thread_count 4
set corner $::env(CORNER)
set views $::env(TILE_VIEWS)

read_libraries $corner
read_db $::env(TILE_SOURCE)
set_platform_rc
estimate_parasitics -placement

# CONSTRAINTS
# write_timing_model counts a port's driving cell into every arc, about 25 ps on this kit, which the top would
# count a second time, so the views come from the tile's func constraints without set_driving_cell. The clock
# is propagated once the tile has its tree (clock buffers named clkbuf_*) and ideal before. Uncertainty is the
# top's to add, so it is zero here.
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
set mode func
set core_period 1000
set stream [open constraints/olr_tile.sdc]
set text [read $stream]
close $stream
regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
set view_sdc $views/olr_tile_views.sdc
set stream [open $view_sdc w]
puts -nonewline $stream $text
close $stream
read_constraints $view_sdc
set_clock_uncertainty 0 [all_clocks]
puts "Tile views at $corner, clock tree built: $::clock_tree_built"

# VIEWS
set name olr_tile_[string tolower $corner]
write_timing_model -library_name $name -cell_name olr_tile $views/$name.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/olr_tile.lef
}
