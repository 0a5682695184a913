source [file join [file dirname [info script]] config.tcl]
source $flow_dir/geometry.tcl

read_libraries
read_lefs
read_verilog $build/synth.v
link_design $design_name
read_constraints

# Synthesis buffers are dropped; repair after placement buffers what the layout needs.
remove_buffers

# OUTLINE
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set strip [strip_geometry $block]
dict with strip {}

# REPLAY MACROS
# The replay buffer holds the only fakeram_256x128 macros. Each pair faces a shared pin channel, and the
# outer macro of the east pair stands flush with the core edge.
set replay [macros_by_pattern $block fakeram_256x128 {}]
if {[llength $replay] != 4} {
    error "expected 4 replay macros, found [llength $replay]"
}
foreach inst $replay x $replay_x orient {MY R0 MY R0} {
    place_macro -macro_name [$inst getName] -location [list $x $replay_y] -orientation $orient -exact
}

# ELASTIC BUFFERS
# Macro k of module m stands over lanes 4k to 4k+3 of its band, above the capture rows, pins towards the centre.
set eb_y [snap_up [expr {$core_y0 + $south_rows}] $macro_grid_y]
foreach module {0 1} {
    set macros [macros_by_pattern $block fakeregfile_64x64 "u_elastic_buffer$module"]
    if {[llength $macros] != 4} {
        error "expected 4 elastic buffer macros in module $module, found [llength $macros]"
    }
    foreach inst $macros k {0 1 2 3} {
        set centre [lane_centre $strip $module [expr {4 * $k + 2}] 0]
        set x [snap_nearest [expr {$centre - [macro_width $inst] / 2}] $macro_grid_x]
        place_macro -macro_name [$inst getName] -location [list $x $eb_y] \
            -orientation [centre_facing $module] -exact
    }
}

# DELIVERY QUEUE
# Macro k stands along the north edge over lanes 4k to 4k+3, macros 0 to 3 in the module 0 band. It is centred
# on lane 4k+1, one lane west of its elastic buffer, so that no vertical line crosses two macros. Stacked in one
# column, the pair left M2 and M4 only 37 um of the core height, and global routing overflowed at the columns.
set queue_lane 1
set queue [macros_by_pattern $block fakeregfile_128x64 {u_delivery_queue}]
if {[llength $queue] != 8} {
    error "expected 8 delivery queue macros, found [llength $queue]"
}
set queue_y [snap_down [expr {$core_y1 - $queue_height}] $macro_grid_y]
foreach inst $queue k {0 1 2 3 4 5 6 7} {
    set module [expr {$k / 4}]
    set centre [lane_centre $strip $module [expr {4 * ($k % 4) + $queue_lane}] 0]
    set x [snap_nearest [expr {$centre - [macro_width $inst] / 2}] $macro_grid_x]
    place_macro -macro_name [$inst getName] -location [list $x $queue_y] \
        -orientation [centre_facing $module] -exact
}

foreach inst [all_macros $block] {
    $inst setPlacementStatus FIRM
}

# ROWS AND TAPS
# Rows are cut around every macro, which gives each its keep-out, and tapcell then ends every cut row.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# SOUTH PINS
# Each lane's 16 receive pins are followed by its 16 transmit pins, over 90% of the lane so that lanes stay apart.
foreach module {0 1} {
    for {set lane 0} {$lane < $lanes} {incr lane} {
        for {set bit 0} {$bit < 32} {incr bit} {
            set index [expr {16 * $lane + ($bit % 16)}]
            set port [expr {$bit < 16 ? "rx_data$module\[$index\]" : "tx_data$module\[$index\]"}]
            set x [lane_centre $strip $module $lane [expr {0.9 * (($bit + 0.5) / 32.0 - 0.5)}]]
            edge_pin $port south $x
        }
    }
    set centre [band_centre $strip $module]
    edge_pin rx_clk$module south $centre
    edge_pin rx_valid$module south [expr {$centre - 0.192}]
    edge_pin tx_valid$module south [expr {$centre + 0.192}]
}
edge_pin core_clk south $centre_x
edge_pin core_rst_n south [expr {$centre_x + 0.384}]

# NORTH PINS
# Group g carries pl_data and host_data bits 64g to 64g+63 and host_ecc byte g; groups 0 to 3 cover the module 0 band.
for {set group 0} {$group < 8} {incr group} {
    set names {}
    for {set bit 0} {$bit < 64} {incr bit} {
        lappend names "pl_data\[[expr {64 * $group + $bit}]\]"
    }
    for {set bit 0} {$bit < 64} {incr bit} {
        lappend names "host_data\[[expr {64 * $group + $bit}]\]"
    }
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend names "host_ecc\[[expr {8 * $group + $bit}]\]"
    }
    set module [expr {$group / 4}]
    set width [expr {$band_width / 4.0}]
    set left [expr {[band_x0 $strip $module] + ($group % 4) * $width}]
    set count [llength $names]
    for {set i 0} {$i < $count} {incr i} {
        edge_pin [lindex $names $i] north [expr {$left + $width * (0.05 + 0.9 * ($i + 0.5) / $count)}]
    }
}
edge_pin host_clk north $centre_x
set offset 0.384
foreach port {host_rst_n host_valid host_ready} {
    edge_pin $port north [expr {$centre_x + $offset}]
    set offset [expr {$offset + 0.384}]
}
set offset -0.384
foreach port {pl_valid pl_ready} {
    edge_pin $port north [expr {$centre_x + $offset}]
    set offset [expr {$offset - 0.384}]
}

# WEST PINS
set names [concat {apb_clk apb_rst_n} [bus_bits apb_paddr 12] {apb_psel apb_penable apb_pwrite} \
    [bus_bits apb_pwdata 32] [bus_bits apb_prdata 32] {apb_pready apb_pslverr test_mode scan_en} \
    [bus_bits scan_in 16] [bus_bits scan_out 16]]
set count [llength $names]
for {set i 0} {$i < $count} {incr i} {
    edge_pin [lindex $names $i] west [expr {$core_y1 - $core_height * (0.05 + 0.9 * ($i + 0.5) / $count)}]
}

foreach bterm [$block getBTerms] {
    set pins [$bterm getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        error "port [$bterm getName] has no place in the floorplan"
    }
}

# REPORT
set handle [open $build/floorplan.rpt w]
puts $handle [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height \
    [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts $handle [format "module bands %.2f um wide, lane pitch %.3f um, centre channel at x %.2f" \
    $band_width $lane_pitch $centre_x]
foreach inst [all_macros $block] {
    set box [$inst getBBox]
    puts $handle [format "%-60s %-20s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [dbu_um [$box xMin]] [dbu_um [$box yMin]] [dbu_um [$box xMax]] [dbu_um [$box yMax]]]
}
puts $handle "synthesised cells by unit (taps left out):"
set units {}
set area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    set unit [lindex [split [$inst getName] /] 0]
    if {![string match u_* $unit]} {
        set unit (top)
    }
    dict incr units $unit
    set previous [expr {[dict exists $area $unit] ? [dict get $area $unit] : 0.0}]
    dict set area $unit [expr {$previous + [dbu_um [$master getWidth]] * [dbu_um [$master getHeight]]}]
}
foreach unit [lsort [dict keys $units]] {
    puts $handle [format "  %-24s %7d cells %9.1f um2" $unit [dict get $units $unit] [dict get $area $unit]]
}
close $handle

write_stage 1_floorplan
