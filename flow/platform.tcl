set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# LIBERTY BY CORNER AND FLAVOUR
# Corners are SS, TT and FF. The first flavour gives the flops and clock buffers, and SLVT may take at most 32%
# of the cells.
set vt_list {LVT RVT SLVT}
set vt_suffix {LVT L RVT R SLVT SL}

proc liberty_files {corner {vts {LVT RVT SLVT}}} {
    set files {}
    foreach vt $vts {
        lappend files \
            $::lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $::lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

# LAYOUT VIEWS
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
set cell_gds {}
foreach vt $vt_list {
    set suffix [dict get $vt_suffix $vt]
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
    lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${suffix}_220121a.gds
}

# CELLS
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}

# Fractional-drive cells crowd the pins and are kept out, as the kit does. DFFHQx4 has no scan twin, so every
# flop comes out as DFFHQN and is swapped one for one to SDFH, which also has only QN. Scan flops and clock gates
# are placed by the flow and the RTL, never by the mapper or the resizer.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layers {M4 M6}
set power_pin_layer M6
set tracks_script $platform_dir/openRoad/make_tracks.tcl

# Layer RC from the kit. Clock nets are estimated on M5 (19 ohm/um) in place of the kit's average of 51, which
# overstates insertion delay by half.
proc set_platform_rc {} {
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
}

proc read_libraries {corner {vts {LVT RVT SLVT}}} {
    source $::platform_dir/liberty_suppressions.tcl
    foreach file [liberty_files $corner $vts] {
        read_liberty $file
    }
}

# FLOW CHECKS
# A name in the SDC that matches nothing is only a warning in OpenSTA. The flow stops on it.
proc read_constraints {file} {
    sta::redirect_string_begin
    set failed [catch {read_sdc $file} message]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {$failed} {
        error $message
    }
    if {[regexp {not found} $log]} {
        error "$file names objects that are not in the design"
    }
}

proc check_constraints {} {
    sta::redirect_string_begin
    check_setup -verbose
    set log [sta::redirect_string_end]
    if {[string trim $log] ne ""} {
        puts $log
        error "check_setup found unconstrained or unclocked logic"
    }
}
