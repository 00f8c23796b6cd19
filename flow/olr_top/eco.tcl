source [file join [file dirname [info script]] .. platform.tcl]
source [file join [file dirname [info script]] checks.tcl]
set_thread_count 8
set build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/olr_top"}]
set views $::env(TILE_VIEWS)

# DESIGN
define_corners SS FF
source $platform_dir/liberty_suppressions.tcl
foreach corner {SS FF} {
    foreach file [liberty_files $corner] {
        read_liberty -corner $corner $file
    }
    read_liberty -corner $corner $lib_dir/fakeram7_256x32.lib
    read_liberty -corner $corner $views/olr_tile_[string tolower $corner].lib
}
read_db $build/6_route.odb
set ::clock_tree_built 1
set_platform_rc
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# EXTRACTED TIMING
# The parasitics come from the extraction stage, with the rules that the finishing stage uses.
foreach corner {SS FF} {
    read_spef -corner $corner $build/6_route.spef
}

proc worst {corner path} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $path]]
}

proc slack_summary {label} {
    set line $label
    foreach mode {func shift} {
        read_constraints constraints/olr_top.$mode.sdc
        append line [format "  %s setup SS %.1f, hold FF %.1f" $mode [worst SS max] [worst FF min]]
    }
    read_constraints constraints/olr_top.func.sdc
    puts $line
}
slack_summary "Routed, extracted:"

proc electrical_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set text [sta::redirect_string_end]
    return [regexp -all {VIOLATED} $text]
}

set misses 0
foreach mode {func shift} {
    read_constraints constraints/olr_top.$mode.sdc
    if {[worst SS max] < 0 || [worst FF min] < 0} {
        incr misses
    }
}
read_constraints constraints/olr_top.func.sdc
set electrical [electrical_violators]
puts "Slew, capacitance and fanout violators: $electrical"
if {$misses == 0 && $electrical == 0} {
    puts "No setup, hold or electrical miss on the extracted routing: the routed database goes on unchanged."
    file copy -force $build/6_route.odb $build/6_eco.odb
    exit 0
}

# CHANGED CELLS
# Each cell's master and place are noted, so that the nets of every cell that the repair adds, resizes or
# moves can be rerouted and all other wires stay.
proc cell_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}

remove_fillers
set before [cell_states $block]
global_route -start_incremental

# REPAIR
# Slew and capacitance first, then hold at FF in both modes, then setup at SS, each timing repair with a margin
# of 3 ps for the reroute.
if {$electrical > 0} {
    repair_design
}
foreach mode {func shift} {
    read_constraints constraints/olr_top.$mode.sdc
    if {[worst FF min] < 3} {
        repair_timing -hold -hold_margin 3
    }
}
read_constraints constraints/olr_top.func.sdc
if {[worst SS max] < 3} {
    repair_timing -setup -setup_margin 3 -sequence sizeup,swap,vt_swap
}
detailed_placement

set changed_nets [dict create]
dict for {name state} [cell_states $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed_nets [$net getName] $net
        }
    }
}
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [dict size $changed_nets] nets to reroute"
global_route -end_incremental

# FILL AND ROUTE
set flavour_fill {}
foreach suffix {L R SL} {
    foreach cell $fill_cells {
        lappend flavour_fill [regsub {_L$} $cell _$suffix]
    }
}
filler_placement $flavour_fill
check_placement -verbose
global_connect
set drc_report $build/reports/eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

set violations 0
if {[file exists $drc_report]} {
    set stream [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
}
check_top_supplies $block
estimate_parasitics -global_routing
puts "ECO: slew, capacitance and fanout violators after repair, estimated: [electrical_violators]"
write_db $build/6_eco.odb
puts "ECO: [dict size $changed_nets] nets rerouted, $violations routing violations"
if {$violations > 0} {
    exit 1
}
