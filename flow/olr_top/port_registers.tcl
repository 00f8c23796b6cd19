source [file join [file dirname [info script]] .. platform.tcl]
set_thread_count 4

# PORT REGISTER SPREAD
# The specification's clock plan puts the top's core_clk port registers (link input registers, list and count
# output register) within 30 ps of their own mean clock arrival (late rising arrival). The sign-off's port skew
# measures the same registers from the mean of all core_clk registers instead, against 50 ps. This check
# measures the plan's figure, lists the registers by unit, and prints PORTS <corner> PASS or FAIL; it exits 1
# on a miss or when it cannot run. MAX_PORT_OFFSET_PS can only tighten the 30 ps.
# Usage: CLOCK_DB=build/olr_top/6_final.odb SPEF=build/olr_top/6_final_ss.spef CORNER=SS \
#        TILE_VIEWS=build/olr_tile/views openroad -no_init -exit flow/olr_top/port_registers.tcl
foreach name {CLOCK_DB SPEF CORNER TILE_VIEWS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "PORTS FAIL $name is not set"
        exit 1
    }
}
set corner $::env(CORNER)
set limit 30.0
if {[info exists ::env(MAX_PORT_OFFSET_PS)] && $::env(MAX_PORT_OFFSET_PS) ne ""} {
    if {$::env(MAX_PORT_OFFSET_PS) > $limit} {
        puts "PORTS FAIL MAX_PORT_OFFSET_PS = $::env(MAX_PORT_OFFSET_PS) is looser than the specification's $limit"
        exit 1
    }
    set limit $::env(MAX_PORT_OFFSET_PS)
}
read_libraries $corner
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $::env(TILE_VIEWS)/olr_tile_[string tolower $corner].lib
read_db $::env(CLOCK_DB)
set_platform_rc
set ::clock_tree_built 1
read_constraints constraints/olr_top.func.sdc
read_spef $::env(SPEF)

# The core_clk data ports: the links in and the lists and counts out. Scan, test, reset and APB ports are left out.
set registers [dict create]
foreach port [get_ports -quiet in_*] {
    foreach cell [get_fanout -from $port -endpoints_only -only_cells] {
        dict set registers [get_full_name $cell] input
    }
}
foreach port [get_ports -quiet out_*] {
    foreach cell [get_fanin -to $port -startpoints_only -only_cells] {
        dict set registers [get_full_name $cell] output
    }
}
if {[dict size $registers] == 0} {
    puts "PORTS FAIL no port register found"
    exit 1
}

# ARRIVALS
set rows {}
foreach {cell side} $registers {
    set clock_pins [get_pins -quiet -of_objects [get_cells $cell] -filter "is_clock == 1"]
    if {[llength $clock_pins] != 1} {
        puts "PORTS FAIL $cell has [llength $clock_pins] clock pins"
        exit 1
    }
    set time [get_property [lindex $clock_pins 0] arrival_max_rise]
    if {$time eq "" || abs($time) > 1e6} {
        puts "PORTS FAIL $cell has no clock arrival"
        exit 1
    }
    regsub {\..*$} [string map {\\ {}} $cell] {} unit
    lappend rows [list $cell $side $unit $time]
}
set total 0.0
foreach row $rows { set total [expr {$total + [lindex $row 3]}] }
set mean [expr {$total / [llength $rows]}]
puts [format "PORTS %s %d registers, mean %.1f ps" $corner [llength $rows] $mean]

set groups [dict create]
foreach row $rows {
    dict lappend groups "[lindex $row 1] [lindex $row 2]" [lindex $row 3]
}
foreach key [lsort [dict keys $groups]] {
    set times [lsort -real [dict get $groups $key]]
    set sum 0.0
    foreach time $times { set sum [expr {$sum + $time}] }
    puts [format "PORTS %s %-28s %5d  mean %6.1f  from %6.1f to %6.1f ps  (%+.1f to %+.1f from the mean)" $corner \
        $key [llength $times] [expr {$sum / [llength $times]}] [lindex $times 0] [lindex $times end] \
        [expr {[lindex $times 0] - $mean}] [expr {[lindex $times end] - $mean}]]
}
set sorted [lsort -real -decreasing -index 0 [lmap row $rows {list [expr {abs([lindex $row 3] - $mean)}] {*}$row}]]
foreach row [lrange $sorted 0 9] {
    lassign $row offset cell side unit time
    puts [format "PORTS %s far %-60s %s %6.1f ps (%+.1f)" $corner $cell $side $time [expr {$time - $mean}]]
}
set worst [lindex $sorted 0 0]
if {$worst > $limit} {
    puts [format "PORTS %s FAIL worst %.1f ps from the mean (at most %.1f)" $corner $worst $limit]
    exit 1
}
puts [format "PORTS %s PASS worst %.1f ps from the mean (at most %.1f)" $corner $worst $limit]
