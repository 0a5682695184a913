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
# The queue belongs to the receive half, east of the centre channel, along the north edge under the host pins.
# Its macros stand in pairs, back to back with their pins facing out, in the gaps between the module 1 elastic
# buffer columns, so that no vertical line crosses two macros and M2 and M4 keep the rest of the core height there. Macro k holds lanes 4k to 4k+3, so
# the pairs run west to east in host bit order.
set queue [macros_by_pattern $block fakeregfile_128x64 {u_delivery_queue}]
if {[llength $queue] != 8} {
    error "expected 8 delivery queue macros, found [llength $queue]"
}
set queue_y [snap_down [expr {$core_y1 - $queue_height}] $macro_grid_y]
set queue_width [macro_width [lindex $queue 0]]
set gap_edges [list [expr {$centre_x + $centre_channel / 2}]]
foreach inst [macros_by_pattern $block fakeregfile_64x64 u_elastic_buffer1] {
    set box [$inst getBBox]
    lappend gap_edges [dbu_um [$box xMin]] [dbu_um [$box xMax]]
}
lappend gap_edges [expr {[lindex $replay_x 2] - $macro_halo}]
set pair_width [expr {2 * $queue_width + 2 * $macro_halo}]
set gaps {}
foreach {gap_x0 gap_x1} $gap_edges {
    if {$gap_x1 - $gap_x0 >= $pair_width + 2 * $macro_halo} {
        lappend gaps [list $gap_x0 $gap_x1]
    }
}
if {[llength $gaps] < 4} {
    error "the receive half has [llength $gaps] gaps wide enough for a queue pair, 4 are needed"
}
foreach k {0 1 2 3 4 5 6 7} {
    lassign [lindex $gaps [expr {$k / 2}]] gap_x0 gap_x1
    set pair_x0 [expr {($gap_x0 + $gap_x1 - $pair_width) / 2}]
    set x [snap_nearest [expr {$pair_x0 + ($k % 2) * ($queue_width + 2 * $macro_halo)}] $macro_grid_x]
    place_macro -macro_name [[lindex $queue $k] getName] -location [list $x $queue_y] \
        -orientation [expr {$k % 2 ? "MY" : "R0"}] -exact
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
# The protocol port stands over the transmit half and the host port over the receive half, each bus in bit
# order. Each host ECC byte follows the 64 data bits that it covers, and the host clock, reset and handshake
# sit in the middle of the host pins.
proc north_span {names x0 x1} {
    set count [llength $names]
    for {set i 0} {$i < $count} {incr i} {
        edge_pin [lindex $names $i] north [expr {$x0 + ($x1 - $x0) * ($i + 0.5) / $count}]
    }
}

set transmit_x0 [expr {$core_x0 + $west_strip}]
set transmit_x1 [expr {$centre_x - $centre_channel / 2}]
north_span [concat [bus_bits pl_data 512] {pl_valid pl_ready}] $transmit_x0 $transmit_x1

set host_names {}
for {set group 0} {$group < 8} {incr group} {
    if {$group == 4} {
        lappend host_names host_valid host_ready host_clk host_rst_n
    }
    for {set bit 0} {$bit < 64} {incr bit} {
        lappend host_names "host_data\[[expr {64 * $group + $bit}]\]"
    }
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend host_names "host_ecc\[[expr {8 * $group + $bit}]\]"
    }
}
set receive_x0 [expr {$centre_x + $centre_channel / 2}]
set receive_x1 [expr {$core_x1 - $macro_halo}]
north_span $host_names $receive_x0 $receive_x1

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
