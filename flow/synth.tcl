yosys -import
source [file join [file dirname [info script]] platform.tcl]

set top $::env(TOP)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir/reports

# LIBRARIES
# Every flavour is read as a black box so that instantiated cells resolve. Macros and hardened blocks come in
# through EXTRA_LIBS.
set extra_libs [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : {}}]
foreach file [concat [liberty_files SS $vt_list] $extra_libs] {
    read_liberty -lib -overwrite $file
}

# READ
set slang_args [list -D SYNTHESIS --top $top]
if {[info exists ::env(BLACKBOXES)]} {
    foreach module $::env(BLACKBOXES) {
        lappend slang_args --blackboxed-module $module
    }
}
read_slang {*}$slang_args {*}$::env(RTL)
setattr -unset init
hierarchy -check -top $top

# Flops are named after the register they hold (e0_word[12]_reg), which the floorplan and scan scripts query.
# Marking the register wires makes them win over their aliases when nets are merged.
setattr -set register_output 1 {t:$dff*} {%co:+[Q]} w:* %i

# GENERIC SYNTHESIS
# The kit's adder cells and the built-in ABC pass are left out: one ABC run after flop mapping sets the timing.
synth -top $top -flatten -noabc
opt -purge

splitnets
yosys rename -wire -suffix _reg t:*DFF*

# FLOP MAPPING
set seq_lib [lindex [liberty_files SS LVT] end]
set dont_use_args {}
foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# LOGIC MAPPING
# ABC maps in the first flavour. The resizer swaps paths to SLVT later, where it is needed.
set constraints $out_dir/abc.constr
set stream [open $constraints w]
puts $stream "set_driving_cell [lindex $buffer_cell 0]"
puts $stream "set_load 3.9"    ;# four BUFx2 inputs
close $stream

set abc_args [list -D $::env(ABC_DELAY) -constr $constraints]
foreach file [liberty_files SS [lindex $vt_list 0]] {
    lappend abc_args -liberty $file
}
abc {*}$abc_args {*}$dont_use_args
setundef -zero
splitnets
opt_clean -purge

# TIE CELLS AND FEEDTHROUGHS
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell

# SCAN FLOPS
# Each flop becomes its scan twin with the scan enable on SE. Both have only QN and store the inverted D, so no
# inversion changes. SI stays open until the chains are stitched after placement.
if {[info exists ::env(SCAN_ENABLE)]} {
    yosys cd $top
    foreach {plain scan} $scan_twins {
        set flops [tee -q -s result.string select -list t:${plain}_ASAP7_75t_L]
        chtype -map ${plain}_ASAP7_75t_L ${scan}_ASAP7_75t_L
        foreach flop $flops {
            connect -port [lindex [split $flop /] end] SE $::env(SCAN_ENABLE)
        }
    }
    yosys cd
}

# CHECKS AND REPORTS
opt_clean -purge
tee -o $out_dir/reports/synth_check.txt check -assert -mapped
set stat_args {}
foreach file [concat [liberty_files SS $vt_list] $extra_libs] {
    lappend stat_args -liberty $file
}
tee -o $out_dir/reports/synth_stat.txt stat {*}$stat_args

proc count_cells {pattern} {
    set listed [string trim [tee -q -s result.string select -list t:$pattern]]
    return [expr {$listed eq "" ? 0 : [llength [split $listed \n]]}]
}
set cells [count_cells *]
set stream [open $out_dir/reports/synth_summary.txt w]
puts $stream [format "%-12s %d" cells $cells]
puts $stream [format "%-12s %d" flops [count_cells SDF*]]
puts $stream [format "%-12s %d" buffers [count_cells BUF*]]
puts $stream [format "%-12s %d" inverters [count_cells INV*]]
puts $stream [format "%-12s %d" clock_gates [count_cells ICG*]]
puts $stream [format "%-12s %.1f%%" slvt_share [expr {100.0 * [count_cells *_SL] / $cells}]]
close $stream

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
