source [file join [file dirname [info script]] .. platform.tcl]
set_thread_count 8
set build build/olr_tile

read_libraries SS
read_db $build/3_pdn.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set pin_length 0.2

# Free tracks of a layer between two coordinates (um), skipping those that a supply strap of the layer covers
# or comes within one spacing of.
proc free_tracks {layer_name low high} {
    set layer [$::tech findLayer $layer_name]
    set grid [$::block findTrackGrid $layer]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set positions [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set keepout [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]

    set straps {}
    foreach net {VDD VSS} {
        foreach swire [[$::block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne $layer} continue
                if {$horizontal} {
                    lappend straps [list [$box yMin] [$box yMax]]
                } else {
                    lappend straps [list [$box xMin] [$box xMax]]
                }
            }
        }
    }

    set free {}
    foreach position $positions {
        set micron [ord::dbu_to_microns $position]
        if {$micron < $low || $micron > $high} continue
        set blocked 0
        foreach strap $straps {
            if {$position > [lindex $strap 0] - $keepout && $position < [lindex $strap 1] + $keepout} {
                set blocked 1
                break
            }
        }
        if {!$blocked} {
            lappend free $micron
        }
    }
    return $free
}

# Pick count tracks spread evenly over a list.
proc spread {tracks count} {
    set picked {}
    set total [llength $tracks]
    for {set i 0} {$i < $count} {incr i} {
        lappend picked [lindex $tracks [expr {int(($i + 0.5) * $total / $count)}]]
    }
    return $picked
}

# WEST AND EAST PINS BY OBJECT SLOT
# Band j of eight equal bands, counted from the south, takes the objects of slot j of every class (objects j,
# 8+j, 16+j, 24+j) with their mask bits, and scan chain j. Control and test pins join band 4, just north of the middle. Pins
# alternate between M4 and M6, and each east pin sits on its west partner's layer and track.
set band_height [expr {$die_height / 8}]
set control_band 4

for {set band 0} {$band < 8} {incr band} {
    set names {}
    foreach class {0 1 2 3} {
        set object [expr {8 * $class + $band}]
        for {set bit 0} {$bit < 17} {incr bit} {
            lappend names "casc_in\[[expr {17 * $object + $bit}]\]"
        }
        lappend names "casc_in\[[expr {544 + $object}]\]"
    }
    lappend names "scan_in\[$band\]"
    if {$band == $control_band} {
        lappend names casc_in_valid casc_in_update cfg_in_data cfg_in_shift scan_en_in test_mode_in
    }

    set low [expr {$band * $band_height + 0.1}]
    set high [expr {($band + 1) * $band_height - 0.1}]
    set by_layer {}
    foreach layer_name $pin_layers {
        dict set by_layer $layer_name {}
    }
    set index 0
    foreach name $names {
        dict lappend by_layer [lindex $pin_layers [expr {$index % 2}]] $name
        incr index
    }

    dict for {layer_name layer_pins} $by_layer {
        set layer [$tech findLayer $layer_name]
        set width [ord::dbu_to_microns [$layer getWidth]]
        set tracks [spread [free_tracks $layer_name $low $high] [llength $layer_pins]]
        foreach name $layer_pins y $tracks {
            regsub {_in} $name _out partner
            place_pin -pin_name $name -layer $layer_name -location [list [expr {$pin_length / 2}] $y] \
                -pin_size [list $pin_length $width]
            place_pin -pin_name $partner -layer $layer_name -location [list [expr {$die_width - $pin_length / 2}] $y] \
                -pin_size [list $pin_length $width]
        }
    }
}

# CLOCK AND RESET
# Both enter at the middle of the south edge on M5, on free tracks about 1 um apart.
set middle [expr {$die_width / 2}]
set width [ord::dbu_to_microns [[$tech findLayer M5] getWidth]]
foreach name {core_clk rst_n} target [list $middle [expr {$middle + 1}]] {
    set nearest {}
    foreach x [free_tracks M5 [expr {$target - 1}] [expr {$target + 1}]] {
        if {$nearest eq {} || abs($x - $target) < abs($nearest - $target)} {
            set nearest $x
        }
    }
    place_pin -pin_name $name -layer M5 -location [list $nearest [expr {$pin_length / 2}]] \
        -pin_size [list $width $pin_length]
}

# CHECK
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "[llength $unplaced] pins have no place, among them [lrange $unplaced 0 9]"
}

write_db $build/3_pins.odb
