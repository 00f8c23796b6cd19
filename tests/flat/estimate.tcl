source [file join [file dirname [info script]] .. .. flow platform.tcl]
set database $::env(DATABASE)
set out $::env(OUT)

read_libraries SS
read_liberty $lib_dir/fakeram7_256x32.lib
if {[info exists ::env(TILE_LIB)]} {
    read_liberty $::env(TILE_LIB)
}
read_db $database

# PLACED PARASITICS
# The same wire model as the tile views, so that flat and model timing differ only in how the tile is seen.
set_platform_rc
estimate_parasitics -placement -spef_file $out.spef
write_verilog $out.v
puts "estimated parasitics of [[ord::get_db_block] getName] written to $out.spef"
