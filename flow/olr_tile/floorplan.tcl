source [file join [file dirname [info script]] .. platform.tcl]
set_thread_count 8
set build build/olr_tile

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_libraries SS
read_verilog $build/1_synth.v
link_design olr_tile
read_constraints constraints/olr_tile.func.sdc

# OUTLINE
# The core holds the synthesized cells at 52% utilization. The die is twice as tall as wide and keeps a ring of
# 1.08 um (4 rows, 20 sites) around the core for the pins. With the cell area A and ring m, the die width w solves
# (w - 2m)(2w - 2m) = A / 0.52, so w = (6m + sqrt(4m^2 + 8A/0.52)) / 4, rounded to 0.27 um so that both sides
# hold whole rows and sites.
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set utilization 0.52
set ring 1.08
set core_area [expr {$cell_area / $utilization}]
set width [expr {(6 * $ring + sqrt(4 * $ring * $ring + 8 * $core_area)) / 4}]
set width [expr {round($width / 0.27) * 0.27}]
set height [expr {2 * $width}]
puts [format "Outline: cells %.1f um2, die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $width $height [expr {$width - 2 * $ring}] [expr {$height - 2 * $ring}] \
    [expr {100 * $cell_area / (($width - 2 * $ring) * ($height - 2 * $ring))}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $width $height] \
    -core_area [list $ring $ring [expr {$width - $ring}] [expr {$height - $ring}]]
source $tracks_script

# WELL TAPS
# Taps every 25 um keep every cell within 12.5 um of one, against the kit's 30 um.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

report_design_area
write_db $build/2_floorplan.odb
