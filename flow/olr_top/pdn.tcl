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
