# ROUTING TAIL
# The router writes its violations after every pass (REPORT-PASS.rpt). Passes up to the eighth are dropped,
# and each later one is kept and listed by type, layer and place, so that a slow tail can be traced to its
# cause. A routed block always runs at least one pass after the first, so a missing pass report stops the stage.
proc list_routing_tail {report summary} {
    set passes {}
    set files [glob -nocomplain $report-*.rpt]
    if {[llength $files] == 0} {
        error "the router wrote no pass report beside $report"
    }
    foreach file $files {
        if {![regexp -- {-(\d+)\.rpt$} $file -> pass]} {
            error "cannot read the pass of $file"
        }
        if {$pass <= 8} {
            file delete $file
        } else {
            lappend passes [list $pass $file]
        }
    }
    set stream [open $summary w]
    puts $stream "passes after the eighth: [llength $passes]"
    foreach entry [lsort -integer -index 0 $passes] {
        lassign $entry pass file
        set input [open $file]
        set text [read $input]
        close $input
        set found [regexp -all -inline -line {^violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*) on Layer (\S+)} $text]
        set count [regexp -all -line {^violation type} $text]
        if {[llength $found] / 5 != $count} {
            close $stream
            error "cannot read every violation of $file"
        }
        puts $stream "pass $pass: $count violations"
        foreach {match type sources box layer} [lrange $found 0 99] {
            puts $stream "  $type on $layer at $box, $sources"
        }
    }
    close $stream
    return [llength $passes]
}
