# PATHS
set flow_dir [file dirname [file normalize [info script]]]
set root [file dirname $flow_dir]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef
set build $::env(BUILD_DIR)
set design_name frt
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "$root/constraints/frt_func.sdc"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_thread_count $threads

# LIBRARIES
# The first Vt gives flops, ties, taps and clock buffers.
set vt_tags {L R SL}
set vt_names {L LVT R RVT SL SLVT}
set corner_tags {slow SS fast FF}
set macro_masters {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}

proc corner_liberty {corner} {
    global lib_dir vt_tags vt_names corner_tags macro_masters
    set tag [dict get $corner_tags $corner]
    set files {}
    foreach vt $vt_tags {
        set name [dict get $vt_names $vt]
        lappend files \
            $lib_dir/asap7sc7p5t_AO_${name}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${name}_${tag}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${name}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${name}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${name}_${tag}_nldm_220123.lib
    }
    # The macros have a typical view only, used at every corner with a wider derate.
    foreach macro $macro_masters {
        lappend files $lib_dir/$macro.lib
    }
    return $files
}

proc read_libraries {} {
    global corner_tags platform
    define_corners {*}[dict keys $corner_tags]
    foreach corner [dict keys $corner_tags] {
        foreach file [corner_liberty $corner] {
            read_liberty -corner $corner $file
        }
    }
    source $platform/liberty_suppressions.tcl
}

proc read_lefs {} {
    global lef_dir vt_tags macro_masters
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt $vt_tags {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $lef_dir/$macro.lef
    }
}

# A constraint that matches nothing stops the stage, so CI sees it.
proc read_constraints {} {
    global sdc_file platform dont_use_cells
    utl::teeStringBegin
    read_sdc $sdc_file
    set text [utl::teeStringEnd]
    foreach line [split $text "\n"] {
        if {[regexp {WARNING STA-\d+.*(not found|matches nothing|no objects)} $line]} {
            error "SDC: $line"
        }
    }
    source $platform/setRC.tcl
    set_dont_use $dont_use_cells
}

proc open_stage {odb} {
    read_libraries
    read_db $odb
    read_constraints
}

proc write_stage {name} {
    global build
    write_db $build/$name.odb
}

# Stops the stage on any unconstrained endpoint in the loaded mode.
proc require_constrained {report} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set text [utl::teeStringEnd]
    set handle [open $report w]
    puts $handle $text
    close $handle
    if {[regexp {(?i)unconstrained endpoint|no clock|combinational loop|multiple clock} $text]} {
        error "check_setup is not clean, see $report"
    }
}

# FLOORPLAN
# Core height is set by area, not by the 84 um replay columns: 368 rows hold the placed cells and macros at
# about 51%, which leaves room for the clock trees and repair to end near 53% on a 5:1 die.
set row_height 0.27
set core_margin 1.08
set core_height [expr {368 * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
set die_width [expr {5 * $die_height}]
set west_strip 15.12
set replay_channel 10.8
set centre_channel 10.8
set south_rows 8.64
set macro_halo 1.08
set lanes 16

# Macro corners sit on this grid so that their M4 pins fall on tracks and their edges on sites.
set macro_grid_x 0.432
set macro_grid_y 2.16

# Utilisation counts cells, taps and macros over the core; the target holds on the final layout.
set target_utilisation 53
set max_utilisation 60

# PINS AND LAYERS
set pin_layer_north_south M5
set pin_layer_west M4
set min_routing_layer M2
set max_routing_layer M7
# Clock nets that drive no register (trunks, taps and the tree builder's upper levels) route on M5 to M7, so that
# their horizontal runs take M6, whose resistance is 40% below M4's in the platform's extraction table. With M4 and
# up allowed, the routed trunks clocked core_clk's latest register at 412 ps against the 354 ps of the estimate
# (run D5). The global router applies the clock range to those nets only, so the leaf nets keep every layer. M6
# and M7 alone left 440 of layer overflow, 237 of it on M7, whose supply straps leave the upright runs little room
# (G10); M5 to M7 leaves 216, on M6 (G10b).
set clock_min_layer M5
set clock_rc_layer M6
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_L

# PLACEMENT
set place_density 0.62
set place_density_margin 0.10
set place_repair_timing 1
