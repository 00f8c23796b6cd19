# Chain segments run between non-scan endpoints: a port, a tile pin or an I/O buffer. A flop's predecessor is
# the scan flop whose QN reaches its SI directly or through repair buffers.
proc scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

proc buffer_cell {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}

proc net_driver_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Walks back from a scan input through buffers to the flop whose QN feeds it, or returns {}.
proc scan_predecessor {si} {
    set net [$si getNet]
    for {set depth 0} {$depth < 50} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq {}} {
            return {}
        }
        set inst [$driver getInst]
        if {[scan_flop $inst] && [[$driver getMTerm] getName] eq "QN"} {
            return $inst
        }
        if {![buffer_cell $inst]} {
            return {}
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

proc leads_to_scan_end {iterm} {
    for {set depth 0} {$depth < 50} {incr depth} {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "olr_tile"} {
            return [string match scan_in* [[$iterm getMTerm] getName]]
        }
        if {![buffer_cell $inst]} {
            return 0
        }
        set net [net_driver_output $inst]
        if {$net eq "NULL"} {
            return 0
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return 1
            }
        }
        set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
        if {[llength $loads] != 1} {
            return 0
        }
        set iterm [lindex $loads 0]
    }
    return 0
}

proc location_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Nearest neighbour from a point through a list of {key location} entries.
proc nearest_order {start entries} {
    set order {}
    set here $start
    while {[llength $entries] > 0} {
        set best 0
        set best_distance [distance $here [lindex $entries 0 1]]
        for {set index 1} {$index < [llength $entries]} {incr index} {
            set value [distance $here [lindex $entries $index 1]]
            if {$value < $best_distance} {
                set best $index
                set best_distance $value
            }
        }
        lappend order [lindex $entries $best 0]
        set here [lindex $entries $best 1]
        set entries [lreplace $entries $best $best]
    }
    return $order
}

proc leaf_of {inst} {
    set driver [net_driver [[$inst findITerm CLK] getNet]]
    return [expr {$driver eq {} ? "none" : [[$driver getInst] getName]}]
}

# Reorders every chain segment so that the flops of one leaf clock buffer follow each other, leaves taken
# nearest first. Returns the number of flops in the segments, which must not change.
proc order_scan_by_leaf {block} {
    set heads {}
    set successor [dict create]
    set flops 0
    foreach inst [$block getInsts] {
        if {![scan_flop $inst]} continue
        incr flops
        set predecessor [scan_predecessor [$inst findITerm SI]]
        if {$predecessor eq {}} {
            lappend heads $inst
        } else {
            if {[dict exists $successor [$predecessor getName]]} {
                error "[$predecessor getName] feeds two scan inputs"
            }
            dict set successor [$predecessor getName] $inst
        }
    }

    set reordered 0
    set counted 0
    foreach head $heads {
        set segment [list $head]
        set inst $head
        while {[dict exists $successor [$inst getName]]} {
            set inst [dict get $successor [$inst getName]]
            lappend segment $inst
        }
        incr counted [llength $segment]
        if {[llength $segment] < 3} continue

        # The sink is the load of the last QN net that leads off the segment, to a tile's scan input or a
        # scan output port, directly or through buffers.
        set tail [lindex $segment end]
        set tail_net [[$tail findITerm QN] getNet]
        set sinks {}
        foreach iterm [$tail_net getITerms] {
            if {[$iterm isInputSignal] && [leads_to_scan_end $iterm]} {
                lappend sinks $iterm
            }
        }
        if {[llength $sinks] != 1} {
            puts "Scan order: segment from [$head getName] ([llength $segment] flops) has [llength $sinks] ends, kept"
            continue
        }
        set sink [lindex $sinks 0]
        set head_net [[$head findITerm SI] getNet]

        set groups [dict create]
        foreach inst $segment {
            dict lappend groups [leaf_of $inst] $inst
        }
        set entries {}
        dict for {leaf members} $groups {
            set x 0
            set y 0
            foreach inst $members {
                lassign [location_of $inst] mx my
                set x [expr {$x + $mx}]
                set y [expr {$y + $my}]
            }
            lappend entries [list $leaf [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]]
        }
        set driver [net_driver $head_net]
        set here [expr {$driver eq {} ? [location_of $head] : [location_of [$driver getInst]]}]
        set order {}
        foreach leaf [nearest_order $here $entries] {
            set members [lmap inst [dict get $groups $leaf] {list $inst [location_of $inst]}]
            foreach inst [nearest_order $here $members] {
                lappend order $inst
                set here [location_of $inst]
            }
        }
        # A chain never ends on a synchronizer's first stage.
        if {[string match *stage_first* [[lindex $order end] getName]]} {
            set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
        }

        set net $head_net
        foreach inst $order {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $net
            set net [[$inst findITerm QN] getNet]
        }
        $sink disconnect
        $sink connect $net
        incr reordered [llength $order]
    }
    if {$counted != $flops} {
        error "scan segments hold $counted of $flops scan flops: a chain loops or branches"
    }

    # Repair buffers left without a load go, with the nets they drove.
    set removed 1
    set buffers 0
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            if {![buffer_cell $inst]} continue
            set net [net_driver_output $inst]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
            if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                set removed 1
                incr buffers
            }
        }
    }
    puts "Scan order: $reordered of $flops scan flops reordered by leaf clock buffer, $buffers idle buffers removed"
    return $flops
}
