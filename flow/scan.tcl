source [file join [file dirname [info script]] config.tcl]
source $flow_dir/geometry.tcl
source $flow_dir/scan_trace.tcl

open_stage $build/2_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16

# Clock ports and the domains that they name
set domains {core_clk core rx_clk0 rx0 rx_clk1 rx1 host_clk host apb_clk apb}
# Domains that get exactly one chain
set single_chain {apb rx0 rx1}

# SCAN FLOPS
# Each flop is rebuilt as its scan twin under the same name, since swapMaster refuses masters with more pins.
# The reset synchronisers (DFFASRHQN) have no twin and stay out of the chains.
set scan_enable [$block findBTerm scan_en]
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
    set scan_enable_net [odb::dbNet_create $block scan_en]
    $scan_enable connect $scan_enable_net
}
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(L|R|SL)$} $master -> edge size vt]} {
        continue
    }
    set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "no scan twin for $master"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable_net
    incr swapped
}
global_connect
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]] && ![regexp {^DFFASR} [[$inst getMaster] getName]]} {
        error "flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
}

# COARSE PLACEMENT
# Chains are ordered by location, so the flops get a first place before stitching.
global_placement -density [placement_density $block]

# DOMAINS
set units {}
set flop_count {}
set excluded 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDF([HL])|DFFASR)} $master -> kind edge]} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq "" || ![dict exists $domains [lindex $root 0]]} {
        error "flop [$inst getName] has no clock from a known port"
    }
    set domain [dict get $domains [lindex $root 0]]
    if {$kind eq "DFFASR"} {
        incr excluded
        continue
    }
    set falling [expr {($edge eq "L") != [lindex $root 1]}]
    dict set clock_of $inst [list $domain $falling]
    dict incr flop_count $domain
}

# SYNCHRONISERS
# A first stage is followed by its own second stage in the chain, so it drives no other flop.
set second_of {}
set is_second {}
dict for {inst clock} $clock_of {
    set second [first_stage $inst]
    if {$second eq "" || ![dict exists $clock_of $second] || [dict get $clock_of $second] ne $clock} {
        continue
    }
    dict set second_of $inst $second
    dict set is_second $second 1
}

dict for {inst clock} $clock_of {
    if {[dict exists $is_second $inst]} {
        continue
    }
    set flops [list $inst]
    if {[dict exists $second_of $inst]} {
        lappend flops [dict get $second_of $inst]
    }
    lassign [$inst getLocation] x y
    dict lappend units [join $clock ,] [list [dbu_um $x] [dbu_um $y] $flops]
}

# CHAIN COUNTS
# Chains follow the flop counts by largest remainder, with one chain at least for every domain.
set shares {}
set free_chains $chain_count
set free_flops 0
dict for {domain count} $flop_count {
    if {$domain in $single_chain} {
        dict set shares $domain 1
        incr free_chains -1
    } else {
        incr free_flops $count
    }
}
set remainders {}
set given 0
dict for {domain count} $flop_count {
    if {$domain in $single_chain} {
        continue
    }
    set exact [expr {double($free_chains) * $count / $free_flops}]
    set whole [expr {max(1, int($exact))}]
    dict set shares $domain $whole
    incr given $whole
    lappend remainders [list $domain [expr {$exact - int($exact)}]]
}
foreach pair [lsort -real -decreasing -index 1 $remainders] {
    if {$given >= $free_chains} {
        break
    }
    dict incr shares [lindex $pair 0]
    incr given
}
if {$given != $free_chains} {
    error "chain shares $shares do not add up to $chain_count"
}

# ORDER
# A domain's units are cut by x into its chains; each chain runs east in the lower half and back west in the upper.
proc serpentine {units} {
    set ys [lsort -real [lmap unit $units {lindex $unit 1}]]
    set middle [lindex $ys [expr {[llength $ys] / 2}]]
    set lower {}
    set upper {}
    foreach unit $units {
        if {[lindex $unit 1] < $middle} {
            lappend lower $unit
        } else {
            lappend upper $unit
        }
    }
    return [concat [lsort -real -index 0 $lower] [lsort -real -decreasing -index 0 $upper]]
}

proc split_by_x {units parts} {
    set sorted [lsort -real -index 0 $units]
    set total [llength $sorted]
    set groups {}
    for {set part 0} {$part < $parts} {incr part} {
        set first [expr {$part * $total / $parts}]
        set last [expr {($part + 1) * $total / $parts - 1}]
        lappend groups [lrange $sorted $first $last]
    }
    return $groups
}

# Falling-edge flops lead every chain that has them.
set chains {}
dict for {domain share} $shares {
    set falling [expr {[dict exists $units $domain,1] ? [dict get $units $domain,1] : {}}]
    set rising [expr {[dict exists $units $domain,0] ? [dict get $units $domain,0] : {}}]
    foreach head [split_by_x $falling $share] tail [split_by_x $rising $share] {
        set flops {}
        foreach unit [concat [serpentine $head] [serpentine $tail]] {
            lappend flops {*}[lindex $unit 2]
        }
        set xs [lmap unit [concat $head $tail] {lindex $unit 0}]
        set centre [expr {[llength $xs] ? [tcl::mathop::+ {*}$xs] / [llength $xs] : 0}]
        lappend chains [list $centre $domain $flops]
    }
}
set chains [lsort -real -index 0 $chains]

# STITCH
# SDFH has only QN, so every stage inverts; an odd chain gets an inverter ahead of its scan output.
# The scan input is gated by scan_en and the scan output by test_mode, so in functional mode no path
# starts at a scan input and the scan outputs stay low.
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc release_output {block name} {
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    $bterm disconnect
    while {$old ne "NULL" && ![llength [loads_of $old]] && ![llength [$old getBTerms]]} {
        set driver [driver_of $old]
        set next "NULL"
        if {$driver ne ""} {
            set inst [$driver getInst]
            if {[regexp {^(BUF|HB|INV|TIE)} [[$inst getMaster] getName]]} {
                set input [$inst findITerm A]
                if {$input ne "NULL"} {
                    set next [$input getNet]
                }
                odb::dbInst_destroy $inst
            }
        }
        odb::dbNet_destroy $old
        set old $next
    }
    set net [odb::dbNet_create $block "${name}_scan"]
    $bterm connect $net
    return $net
}

set test_mode_net [port_net $block test_mode]
set and_master [$db findMaster AND2x2_ASAP7_75t_L]
set inverter_master [$db findMaster INVx1_ASAP7_75t_L]
set handle [open $build/scan_chains.txt w]
puts $handle "# written by flow/scan.tcl: chain, domain, scan port pair, flops with edge and polarity against scan_in"
set index 0
foreach chain $chains {
    lassign $chain centre domain flops
    set input "scan_in\[$index\]"
    set output "scan_out\[$index\]"
    set gate [odb::dbInst_create $block $and_master "scan_in_gate_$index"]
    [$gate findITerm A] connect [port_net $block $input]
    [$gate findITerm B] connect $scan_enable_net
    set net [odb::dbNet_create $block "scan_in_gated_$index"]
    [$gate findITerm Y] connect $net
    set position 0
    puts $handle "chain $index $domain $input $output [llength $flops]"
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
            [$flop findITerm QN] connect $net
        }
        set edge [expr {[lindex [dict get $clock_of $flop] 1] ? "fall" : "rise"}]
        puts $handle "  [$flop getName] $edge [expr {$position % 2 ? "inverted" : "true"}]"
        incr position
    }
    set out_net [release_output $block $output]
    if {[llength $flops] % 2} {
        set inverter [odb::dbInst_create $block $inverter_master "scan_out_invert_$index"]
        [$inverter findITerm A] connect $net
        set net [odb::dbNet_create $block "scan_out_true_$index"]
        [$inverter findITerm Y] connect $net
    }
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $test_mode_net
    [$gate findITerm Y] connect $out_net
    incr index
}
close $handle
global_connect

# REPORT
set handle [open $build/scan.rpt w]
puts $handle "scan flops $swapped, reset synchroniser flops left out $excluded, synchronisers kept in order [dict size $second_of]"
dict for {domain count} $flop_count {
    puts $handle [format "%-6s %6d flops %3d chains" $domain $count [dict get $shares $domain]]
}
set index 0
foreach chain $chains {
    puts $handle [format "chain %2d %-6s %6d flops" $index [lindex $chain 1] [llength [lindex $chain 2]]]
    incr index
}
close $handle

write_stage 3_scan
