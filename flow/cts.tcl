source [file join [file dirname [info script]] config.tcl]
source $flow_dir/geometry.tcl
source $flow_dir/scan_trace.tcl

# Buffers in SLVT: an LVT tree of nine levels clocked the core registers at 357 ps on average at the slow
# corner, over the 350 ps limit. The tree's 2,000 or so buffers cost under 2% of the SLVT share.
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set setup_margin 10
set hold_margin 5

open_stage $build/4_place.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# MACRO CLOCK PINS
# The tree builder would put every macro on a tree of its own, clocked well ahead of the registers that
# talk to it. The pins are taken off here and hung on the register tree next to each macro afterwards.
set macro_clock_pins {}
foreach inst [all_macros $block] {
    foreach pin_name {clk wclk rclk} {
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} {
            continue
        }
        set root [clock_root [$iterm getNet]]
        lappend macro_clock_pins [list $iterm [lindex $root 0]]
        $iterm disconnect
    }
}
puts "macro clock pins taken off the tree: [llength $macro_clock_pins]"

# CLOCK TREES
# The host packer's gated branches are levelled against its free registers with -balance_levels.
# Clock wires are estimated on M5, where the tree's trunks run, instead of the platform's average.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -balance_levels \
    -apply_ndr none
repair_clock_nets

# HANG MACROS ON THE REGISTER TREE
# Each macro clock pin gets a buffer of its own beside the pin, fed from the net that feeds the leaf buffer
# of the nearest rising-edge register on the same clock port, so the macro is clocked at about the time of
# the registers around it. Hung on the leaf net itself, the pins' load and long wires clocked the macros
# 40 to 120 ps after those registers. The search passes buffers only, so no macro lands behind a clock gate.
set macro_clock_buffer BUFx8_ASAP7_75t_SL
set macro_buffers {}
proc buffered_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

set leaf_nets {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDFH|DFFH)} $master]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend leaf_nets [list $x $y $net]
}
set root_of_net {}
foreach entry $macro_clock_pins {
    lassign $entry iterm port
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best_net ""
    set best_distance 1e18
    foreach leaf $leaf_nets {
        lassign $leaf x y net
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance >= $best_distance} {
            continue
        }
        set net_name [$net getName]
        if {![dict exists $root_of_net $net_name]} {
            dict set root_of_net $net_name [buffered_root $net]
        }
        if {[dict get $root_of_net $net_name] ne $port} {
            continue
        }
        set best_distance $distance
        set best_net $net
    }
    if {$best_net eq ""} {
        error "no register leaf of $port near [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set feed_net [[[[driver_of $best_net] getInst] findITerm A] getNet]
    set name "macro_clock_[llength [$block getInsts]]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed_net
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    lappend macro_buffers [list $buffer "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $port]
    $buffer setLocation [expr {$pin_x - 2 * [$block getDbUnitsPerMicron]}] $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "%s/%s buffered from %s (%.1f um to the register)" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$feed_net getName] [dbu_um $best_distance]]
}

# PROPAGATED CLOCKS
# Port budgets count from the mean arrival at the port registers, which exists only once the tree is built.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# MACRO CLOCK LEVEL
# A macro far from its registers is still clocked late through the long wire to its buffer. Such a buffer moves
# up the tree one level at a time, at most three, while its macro is clocked more than 20 ps after the mean of
# the registers of its clock.
proc mean_register_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$total / $count}]
}

for {set round 0} {$round < 3} {incr round} {
    set means {}
    foreach clock {core_clk host_clk rx_clk0 rx_clk1} {
        dict set means $clock [mean_register_arrival $clock]
    }
    set moved 0
    foreach entry $macro_buffers {
        lassign $entry buffer macro_pin clock
        set late [expr {[get_property [get_pins $macro_pin] arrival_max_rise] - [dict get $means $clock]}]
        if {$late <= 20} {
            continue
        }
        set feed_driver [driver_of [[$buffer findITerm A] getNet]]
        if {$feed_driver eq "" || ![string match BUF* [[[$feed_driver getInst] getMaster] getName]]} {
            continue
        }
        set upper_net [[[$feed_driver getInst] findITerm A] getNet]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $upper_net
        puts [format "%s clocked %.1f ps after its registers, buffer moved to %s" $macro_pin $late [$upper_net getName]]
        incr moved
    }
    if {!$moved} {
        break
    }
    estimate_parasitics -placement
}

utl::teeFileBegin $build/cts_tree.rpt
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_min_period
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
utl::teeFileEnd

# REPAIR
# Both corners are loaded, so setup is repaired at the slow corner and hold at the fast one in the same pass.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
require_constrained $build/cts_check_setup.rpt
utl::teeFileBegin $build/cts.rpt
puts "after the tree and repair, placed:"
report_design_area
puts "worst setup slack, slow corner; worst hold slack, fast corner"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 12 -format end
report_checks -path_delay min -corner fast -group_path_count 12 -format end
report_checks -path_delay max -corner slow -digits 1 -fields {fanout cap slew}
utl::teeFileEnd

write_stage 5_cts
