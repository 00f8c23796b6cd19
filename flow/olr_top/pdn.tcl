source [file join [file dirname [info script]] .. platform.tcl]
set_thread_count 4
set build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/olr_top"}]
file mkdir $build/reports

read_db $build/2_floorplan.odb
set block [ord::get_db_block]

# The kit gives M8 and M9 no resistance, which stops the grid analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and the M5 and M6 straps repeat the tile's grid where standard cells sit. They stop at the tiles,
# which occupy M1 to M6. M7 straps cross the whole die every 5.4 um for each supply and reach the tiles' M6
# supply pins; the top's vertical signals use under 4% of M7 (run 12's global route). M8 and M9 carry no
# signals, so they are filled with straps just under the deck's 2 um width limit, VDD and VSS alternating every
# 3 um. In run 12, with 1.6 um M8 and M9 straps at a 21.6 um pitch for each supply and M7 at 10.8 um, the drop
# reached 3.4% (VDD) and 4.9% (VSS) in the west cluster, where the feeders and the SRAMs draw their current
# from the few bumps near the die's west edge. Run 12's routed top with this grid in place of its own gave 1.19%
# against the 1.5% limit; the grid probes that led here are in run record 14.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 1.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias above M6 get a wider cut pitch. pdngen's default arrays break the deck's V6 spacing and the M8 to M9
# wires rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The tiles' M6 supply pins meet the M7 straps above them. The SRAMs' M4 supply rails, one pair every 0.768 um
# across the macro, meet a grid of their own: M5 and M6 straps every 1.08 um, five times the core's density,
# and the M6 straps reach the M7 straps. With the core's 5.4 um pitch each 8.4 um wide SRAM met only one or two
# M5 straps a supply. The inputs cross the west SRAM column on M6, which keeps about half its tracks there.
define_pdn_grid -name tile -macro -cells olr_tile -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name sram -macro -cells fakeram7_256x32 -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.252 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078

pdngen

# CHECKS
# No supply pins at the top: the bumps are given to sign-off as feed points on the M9 straps.
foreach net {VDD VSS} {
    check_power_grid -net $net -dont_require_terminals
}

set unpowered {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unpowered [$inst getName]
        }
    }
}
if {[llength $unpowered]} {
    error "[llength $unpowered] instances have an unconnected supply pin, among them [lrange $unpowered 0 4]"
}

# LINK PINS
# The west SRAM column's M6 straps begin 1.3 um from the die edge and take every other 0.54 um of M6 across the
# column, and the link inputs enter on M6 at that edge. A pin that faces a strap has no room to leave its track:
# in run 21, 92 of the 136 link pins did, and detailed routing stopped with 2 violations there after 58 passes.
# The pins move, in their order, to M6 tracks clear of the straps and two tracks apart, as near their placed
# heights as the clear tracks allow.
set m6 [[ord::get_db_tech] findLayer M6]
set clearance [expr {[$m6 getSpacing] + [$m6 getWidth] / 2}]
set edge_straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
            if {[$box xMin] > [ord::microns_to_dbu 3.0]} continue
            lappend edge_straps [list [$box yMin] [$box yMax]]
        }
    }
}
if {[llength $edge_straps] == 0} {
    error "no M6 supply strap near the west edge"
}

proc strap_clear {y straps clearance} {
    foreach strap $straps {
        if {$y + $clearance > [lindex $strap 0] && $y - $clearance < [lindex $strap 1]} {
            return 0
        }
    }
    return 1
}

set link_pins {}
foreach bterm [$block getBTerms] {
    if {![string match in_* [$bterm getName]]} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    lappend link_pins [list [$bterm getName] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [ord::dbu_to_microns [$box getDX]] [ord::dbu_to_microns [$box getDY]] [[$box getTechLayer] getName]]
}
set link_pins [lsort -integer -index 1 $link_pins]
set low [tcl::mathfunc::min {*}[lmap strap $edge_straps {lindex $strap 0}]]
set high [tcl::mathfunc::max {*}[lmap strap $edge_straps {lindex $strap 1}]]
set tracks [[$block findTrackGrid $m6] getGridY]
set separation [expr {2 * ([lindex $tracks 1] - [lindex $tracks 0])}]
set clear_tracks {}
foreach y $tracks {
    if {$y < $low || $y > $high || ![strap_clear $y $edge_straps $clearance]} continue
    if {[llength $clear_tracks] == 0 || $y - [lindex $clear_tracks end] >= $separation} {
        lappend clear_tracks $y
    }
}
if {[llength $clear_tracks] < [llength $link_pins]} {
    error "[llength $clear_tracks] clear M6 tracks for [llength $link_pins] link pins"
}

# The window of clear tracks whose mean lies nearest the pins' mean.
set pin_mean [expr {[tcl::mathop::+ {*}[lmap pin $link_pins {lindex $pin 1}]] / double([llength $link_pins])}]
set count [llength $link_pins]
set best {}
for {set start 0} {$start + $count <= [llength $clear_tracks]} {incr start} {
    set window [lrange $clear_tracks $start [expr {$start + $count - 1}]]
    set distance [expr {abs([tcl::mathop::+ {*}$window] / double($count) - $pin_mean)}]
    if {$best eq {} || $distance < [lindex $best 1]} {
        set best [list $start $distance]
    }
}
set moved 0
foreach pin $link_pins y [lrange $clear_tracks [lindex $best 0] [expr {[lindex $best 0] + $count - 1}]] {
    lassign $pin name old_y width height layer
    if {$layer ne "M6"} {
        error "$name is on $layer, not M6"
    }
    if {$y != $old_y} {
        place_pin -pin_name $name -layer M6 -location [list [expr {$width / 2}] [ord::dbu_to_microns $y]] \
            -pin_size [list $width $height]
        incr moved
    }
}
set blocked 0
foreach bterm [$block getBTerms] {
    if {![string match in_* [$bterm getName]]} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {![strap_clear [expr {([$box yMin] + [$box yMax]) / 2}] $edge_straps $clearance]} {
        incr blocked
    }
}
if {$blocked} {
    error "$blocked link pins still face an M6 strap"
}
puts "Link pins: $moved of $count moved to M6 tracks clear of the west SRAM column's straps"

# M9 FEED POINTS
set stream [open $build/reports/m9_straps.csv w]
puts $stream "net,x_um,width_um,y_low_um,y_high_um"
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            puts $stream [format "%s,%.3f,%.3f,%.3f,%.3f" $net \
                [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [$box getDX]] \
                [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
        }
    }
}
close $stream

write_db $build/3_pdn.odb
