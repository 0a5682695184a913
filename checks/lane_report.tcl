source [file join [file dirname [info script]] target_session.tcl]

set corner $::env(TARGETS_CORNER)
set file [file join $out_dir lane_report_$corner.txt]
file delete $file
open_corner $corner
set max_lane_spread 30

proc bus_ports {bus low} {
    set names {}
    for {set bit $low} {$bit < $low + 16} {incr bit} {
        lappend names "$bus\[$bit\]"
    }
    set ports [get_ports $names]
    if {[llength $ports] != 16} {
        error "found [llength $ports] of the 16 ports $bus\[[expr {$low + 15}]:$low\]"
    }
    return $ports
}

# Worst slack over the 16 paths of a lane, one per endpoint. A lane with fewer constrained paths is an error,
# because its missing bits would otherwise pass unseen.
proc worst_slack {lane delay args} {
    set ends [find_timing_paths {*}$args -path_delay $delay -group_path_count 64 -endpoint_path_count 1]
    set endpoints {}
    set worst 1e30
    foreach path_end $ends {
        dict set endpoints [get_full_name [get_property $path_end endpoint]] 1
        set worst [expr {min($worst, [get_property $path_end slack])}]
    }
    if {[dict size $endpoints] != 16} {
        error "only [dict size $endpoints] of 16 paths of $lane are constrained for $delay delay"
    }
    return $worst
}

# LANES
set rows {}
set spread_misses {}
set receive_misses {}
set transmit_misses {}
foreach module {0 1} {
    set flops [capture_flops $module]
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set low [expr {16 * $lane}]
        set cells {}
        set latencies {}
        for {set bit $low} {$bit < $low + 16} {incr bit} {
            set cell [dict get $flops $bit]
            lappend cells $cell
            lappend latencies [pin_latency [clock_pin $cell] rx_clk$module fall]
        }
        set lane_spread [spread $latencies]

        set rx_ports [bus_ports rx_data$module $low]
        set tx_ports [bus_ports tx_data$module $low]
        set rx_setup [worst_slack "rx_data$module lane $lane" max -from $rx_ports -to $cells]
        set rx_hold [worst_slack "rx_data$module lane $lane" min -from $rx_ports -to $cells]
        set tx_setup [worst_slack "tx_data$module lane $lane" max -to $tx_ports]
        set tx_hold [worst_slack "tx_data$module lane $lane" min -to $tx_ports]

        set name "$module/$lane"
        set result PASS
        if {$lane_spread > $max_lane_spread} {
            lappend spread_misses [format "%s (%.1f ps)" $name $lane_spread]
            set result FAIL
        }
        if {min($rx_setup, $rx_hold) < 0} {
            lappend receive_misses [format "%s (setup %.1f ps, hold %.1f ps)" $name $rx_setup $rx_hold]
            set result FAIL
        }
        if {min($tx_setup, $tx_hold) < 0} {
            lappend transmit_misses [format "%s (setup %.1f ps, hold %.1f ps)" $name $tx_setup $tx_hold]
            set result FAIL
        }
        lappend rows [format "%-6d %-4d %-16s %7.1f %7.1f %7.1f %9.1f %8.1f %9.1f %8.1f  %s" \
            $module $lane "\[[expr {$low + 15}]:$low\]" [tcl::mathfunc::min {*}$latencies] \
            [tcl::mathfunc::max {*}$latencies] $lane_spread $rx_setup $rx_hold $tx_setup $tx_hold $result]
    }
}

# HAND-OFF TABLE
set handle [open $file w]
puts $handle "Savaiite-FRT per-lane timing, $corner corner"
puts $handle "Written by checks/lane_report.tcl from $odb with parasitics $::env(TARGETS_PARASITICS)."
puts $handle ""
puts $handle "Lane l of module M is rx_dataM\[16l+15:16l\] and tx_dataM\[16l+15:16l\]. Arrival is the late latency of the"
puts $handle "falling edge of rx_clkM from its pin to each of the lane's 16 capture flops. Receive slack runs from the rx_dataM"
puts $handle "pins to the capture flops, transmit slack from the TX output registers to the tx_dataM pins. A lane passes with"
puts $handle "an arrival spread of at most $max_lane_spread ps and no negative slack. Times are in ps."
puts $handle ""
set header [format "%-6s %-4s %-16s %7s %7s %7s %9s %8s %9s %8s  %s" \
    module lane bits "arr min" "arr max" spread "rx setup" "rx hold" "tx setup" "tx hold" result]
puts $handle $header
puts $handle [string repeat - [string length $header]]
foreach row $rows {
    puts $handle $row
}
close $handle

puts "lane report $file"
puts $header
foreach row $rows {
    puts $row
}
proc misses {lanes} {
    if {![llength $lanes]} {
        return ""
    }
    return ", missed by [join $lanes {, }]"
}

verdict lane_spread [expr {![llength $spread_misses]}] \
    "$corner [expr {32 - [llength $spread_misses]}] of 32 lanes within $max_lane_spread ps[misses $spread_misses]"
verdict lane_receive_slack [expr {![llength $receive_misses]}] \
    "$corner [expr {32 - [llength $receive_misses]}] of 32 lanes with setup and hold met[misses $receive_misses]"
verdict lane_transmit_slack [expr {![llength $transmit_misses]}] \
    "$corner [expr {32 - [llength $transmit_misses]}] of 32 lanes with setup and hold met[misses $transmit_misses]"

finish "lane"
