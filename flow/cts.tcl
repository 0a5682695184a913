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

# TRUNKS
# core_clk and host_clk cross the whole strip. Each gets a trunk of its own: registers are split by x into
# groups of equal size, each group hangs on a tap buffer at its centre, and the taps are joined in pairs by
# buffers at their midpoints up to one root, so that every tap sees the same wire and the same number of
# buffers. The tree builder then works below the taps only.
# core_clk's trunk joins its taps two at a time. On the routed D8 layout its last level drove four taps over
# 264 um of wire (57 ps of slew), the wire to the farthest tap took 63 ps, and the eight taps' means spread from
# 322 to 392 ps, against 305 to 326 ps estimated after the tree. host_clk, whose taps lie closer together,
# met its targets with four (SO6) and keeps them.
# A long edge gets a repeater. On M6 (11.9 ohm and 0.176 fF a micron) 150 um of wire costs about 23 ps, a
# BUFx16f repeater 28 to 32 ps at the slow corner with the wire on each side (D8), so edges up to 150 um stay whole.
set trunk_buffer BUFx16f_ASAP7_75t_SL
set head_buffer BUFx4_ASAP7_75t_SL
set max_trunk_edge 150
set clock_taps {core_clk {8 {2 2 2}} host_clk {8 {4 2}}}

set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set macro_boxes {}
foreach inst [all_macros $block] {
    set box [$inst getBBox]
    lappend macro_boxes [list [dbu_um [$box xMin]] [dbu_um [$box yMin]] [dbu_um [$box xMax]] [dbu_um [$box yMax]]]
}

# A cell that lands on a macro is moved sideways past its nearer edge.
proc clear_spot {x y} {
    global macro_boxes core_box
    set x [expr {min(max($x, [dbu_um [$core_box xMin]] + 1), [dbu_um [$core_box xMax]] - 4)}]
    set y [expr {min(max($y, [dbu_um [$core_box yMin]]), [dbu_um [$core_box yMax]] - 0.3)}]
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - 4 && $x < $x1 + 1.5 && $y > $y0 - 1.5 && $y < $y1 + 1.5} {
            set x [expr {$x - $x0 < $x1 - $x ? $x0 - 4 : $x1 + 1.5}]
        }
    }
    return [list $x $y]
}

proc place_cell {master name x y} {
    global block dbu
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    lassign [clear_spot $x $y] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# A net named like a cell clashes in SPEF, whose readers take the node core_clk_tap5:10 for a pin of the cell
# core_clk_tap5 and drop it (STA-1652 on the routed D4 layout), so the nets carry a suffix.
proc clock_net {name} {
    global block
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    return $net
}

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list [dbu_um $x] [dbu_um $y]]
}

proc centre_of {pins} {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        lassign [location [$pin getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

proc move_pins {pins net} {
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
}

# Joins a child input to a net driven at x y, with repeaters every max_trunk_edge on a long edge.
proc join_child {net x y child prefix} {
    global trunk_buffer max_trunk_edge
    lassign $child child_x child_y input
    set length [expr {abs($child_x - $x) + abs($child_y - $y)}]
    set segments [expr {int(ceil($length / $max_trunk_edge))}]
    for {set step 1} {$step < $segments} {incr step} {
        set fraction [expr {double($step) / $segments}]
        set name ${prefix}_repeater[llength [$net getITerms]]_[$input getId]_$step
        set repeater [place_cell $trunk_buffer $name \
            [expr {$x + $fraction * ($child_x - $x)}] [expr {$y + $fraction * ($child_y - $y)}]]
        [$repeater findITerm A] connect $net
        set net [clock_net $name]
        [$repeater findITerm Y] connect $net
    }
    $input connect $net
}

# A tap buffer stands halfway between its trunk buffer and the centre of its registers, where the tree builder
# puts its first buffer, so that the tap splits that wire instead of adding a level.
proc halfway {child x y} {
    global dbu
    lassign $child child_x child_y input
    lassign [clear_spot [expr {($child_x + $x) / 2}] [expr {($child_y + $y) / 2}]] child_x child_y
    [$input getInst] setLocation [expr {round($child_x * $dbu)}] [expr {round($child_y * $dbu)}]
    return [list {*}[location [$input getInst]] $input]
}

# Nodes are joined in x order, fanout of them at a time (two above the listed levels), under a buffer at
# their centre.
proc build_trunk {prefix nodes fanouts} {
    global trunk_buffer
    set level 0
    while {[llength $nodes] > 1} {
        set fanout [expr {$level < [llength $fanouts] ? [lindex $fanouts $level] : 2}]
        incr level
        set parents {}
        for {set index 0} {$index < [llength $nodes]} {incr index $fanout} {
            set children [lrange $nodes $index [expr {$index + $fanout - 1}]]
            if {[llength $children] == 1} {
                lappend parents [lindex $children 0]
                continue
            }
            set sum_x 0.0
            set sum_y 0.0
            foreach child $children {
                set sum_x [expr {$sum_x + [lindex $child 0]}]
                set sum_y [expr {$sum_y + [lindex $child 1]}]
            }
            set name ${prefix}_trunk${level}_[expr {$index / $fanout}]
            set buffer [place_cell $trunk_buffer $name [expr {$sum_x / [llength $children]}] \
                [expr {$sum_y / [llength $children]}]]
            set net [clock_net $name]
            [$buffer findITerm Y] connect $net
            lassign [location $buffer] x y
            foreach child $children {
                if {$level == 1} {
                    set child [halfway $child $x $y]
                }
                join_child $net $x $y $child $prefix
            }
            lappend parents [list $x $y [$buffer findITerm A]]
        }
        set nodes $parents
    }
    return [lindex $nodes 0]
}

# HEADS
# A head is the cell that drives one subtree of the tree builder: the tap buffer itself where the clock has no
# gates, else one clone of each clock gate and one buffer for the free registers at each tap. Gated and free
# registers then sit at the same depth, and each gate drives only the registers near its tap.
set heads {}
set head_of_pin {}
set tap_nets {}

proc add_head {clock input net pins} {
    global heads head_of_pin
    set index [llength $heads]
    lappend heads [list $clock $input $net]
    foreach pin $pins {
        dict set head_of_pin $pin $index
    }
}

proc build_clock {port taps fanouts} {
    global block trunk_buffer head_buffer tap_nets
    set port_net [[$block findBTerm $port] getNet]
    set sinks {}
    set gates {}
    foreach pin [loads_of $port_net] {
        set inst [$pin getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
            foreach load [loads_of [[$inst findITerm GCLK] getNet]] {
                lappend sinks [list {*}[location [$load getInst]] $load $inst]
            }
        } else {
            lappend sinks [list {*}[location $inst] $pin ""]
        }
    }
    set sinks [lsort -real -index 0 $sinks]
    set group_size [expr {double([llength $sinks]) / $taps}]

    # Each gate keeps its own instance at the tap where it has the most registers.
    set groups {}
    set gate_home {}
    for {set tap 0} {$tap < $taps} {incr tap} {
        set group [lrange $sinks [expr {round($tap * $group_size)}] [expr {round(($tap + 1) * $group_size) - 1}]]
        lappend groups $group
        foreach gate $gates {
            set count [llength [lsearch -all -index 3 -exact $group $gate]]
            if {![dict exists $gate_home $gate] || $count > [lindex [dict get $gate_home $gate] 1]} {
                dict set gate_home $gate [list $tap $count]
            }
        }
    }

    set nodes {}
    for {set tap 0} {$tap < $taps} {incr tap} {
        set group [lindex $groups $tap]
        set pins [lmap sink $group {lindex $sink 2}]
        lassign [centre_of $pins] x y
        set buffer [place_cell $trunk_buffer ${port}_tap$tap $x $y]
        set net [clock_net ${port}_tap$tap]
        [$buffer findITerm Y] connect $net
        lappend nodes [list {*}[location $buffer] [$buffer findITerm A]]
        if {![llength $gates]} {
            move_pins $pins $net
            lappend tap_nets $net
            add_head $port [$buffer findITerm A] $net $pins
            continue
        }
        set free {}
        foreach sink $group {
            if {[lindex $sink 3] eq ""} {
                lappend free [lindex $sink 2]
            }
        }
        if {[llength $free]} {
            set head [place_cell $head_buffer ${port}_tap${tap}_free {*}[centre_of $free]]
            set head_net [clock_net ${port}_tap${tap}_free]
            [$head findITerm A] connect $net
            [$head findITerm Y] connect $head_net
            move_pins $free $head_net
            lappend tap_nets $head_net
            add_head $port [$head findITerm A] $head_net $free
        }
        foreach gate $gates {
            set gated {}
            foreach sink $group {
                if {[lindex $sink 3] eq $gate} {
                    lappend gated [lindex $sink 2]
                }
            }
            if {![llength $gated]} {
                continue
            }
            lassign [centre_of $gated] gate_x gate_y
            if {[lindex [dict get $gate_home $gate] 0] == $tap} {
                set clone $gate
                set gate_net [[$gate findITerm GCLK] getNet]
                [$gate findITerm CLK] disconnect
                lassign [clear_spot $gate_x $gate_y] gate_x gate_y
                $gate setLocation [expr {round($gate_x * $::dbu)}] [expr {round($gate_y * $::dbu)}]
            } else {
                set clone [place_cell [[$gate getMaster] getName] [$gate getName]_tap$tap $gate_x $gate_y]
                foreach pin [$gate getITerms] {
                    set name [[$pin getMTerm] getName]
                    if {[$pin isInputSignal] && $name ne "CLK" && [$pin getNet] ne "NULL"} {
                        [$clone findITerm $name] connect [$pin getNet]
                    }
                }
                set gate_net [clock_net [[[$gate findITerm GCLK] getNet] getName]_tap$tap]
                [$clone findITerm GCLK] connect $gate_net
                move_pins $gated $gate_net
            }
            [$clone findITerm CLK] connect $net
            lappend tap_nets $gate_net
            add_head $port [$clone findITerm CLK] $gate_net $gated
        }
    }

    set root [build_trunk $port $nodes $fanouts]
    set port_box [[$block findBTerm $port] getBBox]
    set pin_x [dbu_um [$port_box xMin]]
    set pin_y [dbu_um [$port_box yMin]]
    set buffer [place_cell $trunk_buffer ${port}_root $pin_x $pin_y]
    [$buffer findITerm A] connect $port_net
    set net [clock_net ${port}_root]
    [$buffer findITerm Y] connect $net
    join_child $net {*}[location $buffer] $root $port
    puts [format "%s: %d registers and %d gates on %d taps" $port [llength $sinks] [llength $gates] $taps]
}

dict for {port trunk} $clock_taps {
    build_clock $port {*}$trunk
}

# CLOCK GATES
# The RTL's gates are the library's smallest, in RVT. At the head of a subtree each drives the tree builder's first
# buffer and its wire: on the routed D5 layout that gave 123 ps of slew and 63 ps at the slow corner in the gate
# of host_clk's latest register (310 ps, against 209 ps for the earliest free one). Every gate and clone takes the
# SLVT gate of three times the drive, which has the same pins and function.
set clock_gate_master ICGx3_ASAP7_75t_SL
set resized_gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster $clock_gate_master]
        incr resized_gates
    }
}
puts "clock gates resized to $clock_gate_master: $resized_gates"

# CLOCK TREES
# Below the taps only. The receive and APB clocks keep the tree builder's own trees from their pins.
# Clock wires are estimated on the layer where the trunks run, instead of the platform's average.
set_wire_rc -clock -layer $clock_rc_layer
clock_tree_synthesis \
    -clk_nets [join [list {*}[lmap net $tap_nets {$net getName}] rx_clk0 rx_clk1 apb_clk] " "] \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -apply_ndr none
repair_clock_nets

# TAP BYPASS
# The tree builder puts its first buffer beside the driver of each net that it is given, so a tap without clock
# gates drove only that buffer (1.4 fF on D8), a level that adds about 25 ps and no drive. Such a tap is taken out
# and the tree's first buffer fed from the trunk in its place. Taps that feed clock gates and a free head keep
# their buffer, so that gated and free registers stay at the same depth.
set bypassed 0
for {set index 0} {$index < [llength $heads]} {incr index} {
    lassign [lindex $heads $index] clock input head_net
    set tap [$input getInst]
    if {![regexp "^${clock}_tap\\d+\$" [$tap getName]]} {
        continue
    }
    set tap_net [[$tap findITerm Y] getNet]
    set loads [loads_of $tap_net]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }
    set load [lindex $loads 0]
    set feed [$input getNet]
    $load disconnect
    $load connect $feed
    $input disconnect
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $tap_net
    lset heads $index [list $clock $load $head_net]
    incr bypassed
}
puts "taps bypassed: $bypassed"

# PROPAGATED CLOCKS
# Port budgets count from the mean arrival at the port registers, which exists only once the tree is built.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_rc_layer
estimate_parasitics -placement

# BALANCE
# With a net list the tree builder balances no subtree against another, so the heads are levelled here against the
# latest head of each clock, by mean register arrival. A head that is more than 8 ps early gets the delay buffer
# that fits its gap best, by the delays that the buffers showed in the round before. The target stays fixed over
# the rounds, because a buffer that overshot would otherwise raise it for every other head.
set delay_buffers {BUFx2_ASAP7_75t_SL 19.0 BUFx2_ASAP7_75t_L 22.0 BUFx2_ASAP7_75t_R 30.0}

proc head_means {} {
    global heads head_of_pin
    set sums {}
    set counts {}
    foreach clock [lsort -unique [lmap head $heads {lindex $head 0}]] {
        foreach pin [all_registers -rise_clock $clock -clock_pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {![dict exists $head_of_pin $iterm]} {
                continue
            }
            set index [dict get $head_of_pin $iterm]
            if {![dict exists $sums $index]} {
                dict set sums $index 0.0
            }
            dict set sums $index [expr {[dict get $sums $index] + [get_property $pin arrival_max_rise]}]
            dict incr counts $index
        }
    }
    return [dict map {index sum} $sums {expr {$sum / [dict get $counts $index]}}]
}

set target {}
for {set round 0} {$round < 6} {incr round} {
    set means [head_means]
    if {!$round} {
        dict for {index mean} $means {
            set clock [lindex $heads $index 0]
            if {![dict exists $target $clock] || $mean > [dict get $target $clock]} {
                dict set target $clock $mean
            }
        }
    }
    set inserted {}
    dict for {index mean} $means {
        lassign [lindex $heads $index] clock input
        set early [expr {[dict get $target $clock] - $mean}]
        set choice ""
        set best 0.0
        dict for {master delay} $delay_buffers {
            if {$delay <= $early + 3 && $delay > $best} {
                set choice $master
                set best $delay
            }
        }
        if {$early < 8 || $choice eq ""} {
            continue
        }
        set parent [$input getNet]
        set name clock_delay_[$input getId]_$round
        set buffer [place_cell $choice $name {*}[location [$input getInst]]]
        set net [clock_net $name]
        $input disconnect
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        $input connect $net
        lappend inserted $name $choice
    }
    puts [format "balance round %d: %d delay buffers against %s" $round [expr {[llength $inserted] / 2}] \
        [dict map {clock time} $target {format %.1f $time}]]
    if {![llength $inserted]} {
        break
    }
    estimate_parasitics -placement
    set measured {}
    foreach {name master} $inserted {
        set delay [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
        dict lappend measured $master $delay
    }
    dict for {master delays} $measured {
        dict set delay_buffers $master [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    }
}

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

estimate_parasitics -placement

# MACRO CLOCK LEVEL
# A macro far from its registers is still clocked late through the long wire to its buffer. Such a buffer moves
# up the tree one level at a time, at most three, while its macro is clocked after the mean of the registers of its
# clock, and a move is taken back when it leaves the macro further from that mean than before. On the routed D9
# layout the macro pins came out 30 ps later against the register mean than this estimate had them: with a 20 ps
# allowance here, core_clk's latest sink was a macro pin (elastic buffer 1 macro 0, 386.7 ps, against 376.3 ps for
# the latest register), and the worst hold at FF was into delivery queue macro 1, clocked 58 ps after its launching
# register. A level is 20 to 45 ps, so without the check a macro 3 ps late moved to 45 ps early (delivery queue
# macros 3 and 4 on D11's first tree, 240.7 ps against a register mean of 286.0 ps on global-route parasitics),
# which core_clk's skew, counted over registers and macro pins, cannot afford.
# A buffer that moves up stands beside the driver of its new net, so that the long wire to its macro hangs on the
# buffer's own net. Left beside the pin, it hung that wire on an upper level of the register tree: on D12 three
# delivery queue macros at y 96 um loaded the second level of core_clk's tap 6 from y 36 um, and a tenth of that
# tap's registers were clocked about 30 ps after the other taps' (global-route estimate).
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

proc macro_lateness {means} {
    global macro_buffers
    set late {}
    foreach entry $macro_buffers {
        lassign $entry buffer macro_pin clock
        dict set late $macro_pin [expr {[get_property [get_pins $macro_pin] arrival_max_rise] - [dict get $means $clock]}]
    }
    return $late
}

for {set round 0} {$round < 3} {incr round} {
    set means {}
    foreach clock {core_clk host_clk rx_clk0 rx_clk1} {
        dict set means $clock [mean_register_arrival $clock]
    }
    set before [macro_lateness $means]
    set moves {}
    foreach entry $macro_buffers {
        lassign $entry buffer macro_pin clock
        set late [dict get $before $macro_pin]
        if {$late <= 0} {
            continue
        }
        set feed_net [[$buffer findITerm A] getNet]
        set feed_driver [driver_of $feed_net]
        if {$feed_driver eq "" || ![string match BUF* [[[$feed_driver getInst] getMaster] getName]]} {
            continue
        }
        set upper_net [[[$feed_driver getInst] findITerm A] getNet]
        set upper_driver [driver_of $upper_net]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $upper_net
        set location [$buffer getLocation]
        if {$upper_driver ne ""} {
            $buffer setLocation {*}[[$upper_driver getInst] getLocation]
        }
        lappend moves [list $buffer $macro_pin $feed_net $upper_net $location]
    }
    if {![llength $moves]} {
        break
    }
    estimate_parasitics -placement
    set after [macro_lateness $means]
    set kept 0
    foreach move $moves {
        lassign $move buffer macro_pin feed_net upper_net location
        set old [dict get $before $macro_pin]
        set new [dict get $after $macro_pin]
        if {abs($new) > abs($old)} {
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $feed_net
            $buffer setLocation {*}$location
            puts [format "%s clocked %.1f ps after its registers; one level up gave %.1f, move taken back" \
                $macro_pin $old $new]
        } else {
            puts [format "%s clocked %.1f ps after its registers, buffer moved to %s (%.1f)" $macro_pin $old \
                [$upper_net getName] $new]
            incr kept
        }
    }
    estimate_parasitics -placement
    if {!$kept} {
        break
    }
}

# FAR SINKS
# The tree builder's sink clustering can hang a register on a leaf whose buffer stands far from it, and the leaf
# wire to that one sink then sets its clock slew: 80 to 100 um of it gave 61 to 96 ps at TT, over the sign-off limit
# of 60 ps at every clock pin. Each sink more than far_sink_distance from its leaf buffer moves to the nearest
# leaf buffer of the same subtree (the same net above the tree builder's buffers: a port, a trunk, a tap or a clock
# gate), among those whose output arrives within far_sink_window of its own leaf's, so that its clock time stays.
# Where no such leaf is near enough, the sink gets a buffer of its own beside it, of its leaf buffer's type and fed
# from its leaf buffer's input, at the same depth. Every clock is treated, and the stage reports the sinks over the
# distance before and after.
set far_sink_distance 40.0
set far_sink_window 10.0

proc centre_um {inst} {
    set box [$inst getBBox]
    return [list [dbu_um [expr {([$box xMin] + [$box xMax]) / 2}]] [dbu_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc is_tree_buffer {inst} {
    return [expr {[string match clkbuf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}]
}

# The net above the tree builder's buffers that feed a leaf.
proc subtree_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_tree_buffer [$driver getInst]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

# Every register clock pin on a leaf that a tree buffer drives: sink, leaf buffer, distance in um.
proc leaf_sinks {} {
    global block
    set sinks {}
    foreach inst [$block getInsts] {
        if {![is_flop $inst]} {
            continue
        }
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
            continue
        }
        set driver [driver_of [$pin getNet]]
        if {$driver eq "" || ![is_tree_buffer [$driver getInst]]} {
            continue
        }
        lassign [centre_um $inst] x y
        lassign [centre_um [$driver getInst]] driver_x driver_y
        lappend sinks [list $pin [$driver getInst] [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    }
    return $sinks
}

proc far_sink_report {title} {
    global far_sink_distance
    set counts {20 0 30 0 40 0 60 0 80 0}
    set far {}
    foreach sink [leaf_sinks] {
        lassign $sink pin buffer distance
        foreach limit [dict keys $counts] {
            if {$distance > $limit} {
                dict incr counts $limit
            }
        }
        if {$distance > $far_sink_distance} {
            lappend far [format "  %s/CLK %.1f um from %s" [[$pin getInst] getName] $distance [$buffer getName]]
        }
    }
    puts "$title: leaf sinks farther than [join [lmap {limit count} $counts {format "%d um: %d" $limit $count}] {, }]"
    foreach line $far {
        puts $line
    }
}

proc output_arrival {inst} {
    return [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
}

far_sink_report "before"
set leaves {}
foreach sink [leaf_sinks] {
    set buffer [lindex $sink 1]
    set name [$buffer getName]
    if {![dict exists $leaves $name]} {
        dict set leaves $name [list $buffer [subtree_root [[$buffer findITerm A] getNet]] [output_arrival $buffer]]
    }
}
set moved 0
set buffered 0
foreach sink [leaf_sinks] {
    lassign $sink pin buffer distance
    if {$distance <= $far_sink_distance} {
        continue
    }
    lassign [dict get $leaves [$buffer getName]] unused root arrival
    lassign [centre_um [$pin getInst]] x y
    set best ""
    set best_distance $far_sink_distance
    dict for {name leaf} $leaves {
        lassign $leaf other other_root other_arrival
        if {$other_root ne $root || abs($other_arrival - $arrival) > $far_sink_window} {
            continue
        }
        lassign [centre_um $other] other_x other_y
        set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$other_distance < $best_distance} {
            set best $other
            set best_distance $other_distance
        }
    }
    if {$best ne ""} {
        $pin disconnect
        $pin connect [[$best findITerm Y] getNet]
        puts [format "%s/CLK moved from %s (%.1f um) to %s (%.1f um)" [[$pin getInst] getName] [$buffer getName] \
            $distance [$best getName] $best_distance]
        incr moved
        continue
    }
    set name far_sink_buffer_[[$pin getInst] getId]
    set own [place_cell [[$buffer getMaster] getName] $name $x $y]
    set net [clock_net $name]
    [$own findITerm A] connect [[$buffer findITerm A] getNet]
    [$own findITerm Y] connect $net
    $pin disconnect
    $pin connect $net
    puts [format "%s/CLK (%.1f um from %s) given its own buffer %s" [[$pin getInst] getName] $distance \
        [$buffer getName] $name]
    incr buffered
}
puts "far sinks moved to a nearer leaf: $moved; given a buffer of their own: $buffered"
estimate_parasitics -placement
far_sink_report "after"

# TRUNK WIRES
# On the routed D9 layout each 50 to 100 um edge of core_clk's trunk came out about 15 ps slower than its M6
# estimate, and wire made up 85 to 100 ps of the 200 to 223 ps at the taps' first buffers. The trunk nets take the next
# width of the kit's width table on the clock layers (0.16 um on M6 and M7, 0.12 um on M5, five and six times the
# default), with the spacing that the kit's spacing table asks for a wire that wide, which cuts their resistance
# about fivefold. The estimates here do not see the width; only the extraction of the routed layout does.
create_ndr -name clock_trunk -width {M5 0.12 M6 0.16 M7 0.16} -spacing {M5 0.072 M6 0.072 M7 0.072}
set trunk_nets 0
foreach net [$block getNets] {
    if {[regexp {^core_clk_(root|trunk|repeater)} [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
    }
}
puts "trunk nets on the wide rule: $trunk_nets"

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
set_wire_rc -clock -layer $clock_rc_layer
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal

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
