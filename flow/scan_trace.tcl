proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc is_flop {inst} {
    return [regexp {^(SDF[HL]|DFF[HL]Q|DFFASR)} [[$inst getMaster] getName]]
}

# Port and inversion at the root of a clock net, through buffers, inverters and clock gates.
proc clock_root {net} {
    set inverted 0
    for {set depth 0} {$depth < 2000} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inverted]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            ICG* {set net [[$inst findITerm CLK] getNet]}
            BUF* - HB* {set net [[$inst findITerm A] getNet]}
            INV* - CKINV* {
                set net [[$inst findITerm A] getNet]
                set inverted [expr {!$inverted}]
            }
            default {return {}}
        }
    }
    return {}
}

# Flops in the fan-in of a net, through a few levels of logic.
proc fanin_flops {net levels} {
    set driver [driver_of $net]
    if {$driver eq ""} {
        return {}
    }
    set inst [$driver getInst]
    if {[is_flop $inst]} {
        return [list $inst]
    }
    if {$levels == 0 || [[$inst getMaster] isBlock]} {
        return {}
    }
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend found {*}[fanin_flops [$iterm getNet] [expr {$levels - 1}]]
        }
    }
    return $found
}

# A synchroniser's first stage takes data from another domain and feeds one flop of its own.
proc first_stage {flop} {
    set domain [lindex [clock_root [[$flop findITerm CLK] getNet]] 0]
    foreach source [fanin_flops [[$flop findITerm D] getNet] 4] {
        if {[lindex [clock_root [[$source findITerm CLK] getNet]] 0] ne $domain} {
            set second [flop_ahead [[$flop findITerm QN] getNet]]
            if {$second ne "" && [lindex [clock_root [[$second findITerm CLK] getNet]] 0] eq $domain} {
                return $second
            }
            return ""
        }
    }
    return ""
}

# The one flop that a net feeds through buffers and inverters, or "".
proc flop_ahead {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set loads [loads_of $net]
        if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
            return ""
        }
        set inst [[lindex $loads 0] getInst]
        if {[is_flop $inst]} {
            return [expr {[[[lindex $loads 0] getMTerm] getName] eq "D" ? $inst : ""}]
        }
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm Y] getNet]
    }
    return ""
}

# Scan inputs and the scan output port reached from a net through buffers, inverters and the
# output gates that the scan stage adds, each with the inversions on the way.
proc chain_reach {net inversions} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port $bterm $inversions]
        }
    }
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI"} {
            lappend found [list flop $inst $inversions]
        } elseif {[regexp {^(BUF|HB)} $master] || [regexp {^scan_(in|out)_gate_} [$inst getName]] && $pin eq "A"} {
            lappend found {*}[chain_reach [[$inst findITerm Y] getNet] $inversions]
        } elseif {[regexp {^INV} $master]} {
            lappend found {*}[chain_reach [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
        }
    }
    return $found
}

proc port_domain {port} {
    return [dict get {core_clk core rx_clk0 rx0 rx_clk1 rx1 host_clk host apb_clk apb} $port]
}

proc check_scan_chains {block} {
    set chains {}
    set seen {}
    set problems {}
    set per_domain {}
    set flops_per_domain {}
    set all_scan 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^SDF} $master]} {
            incr all_scan
            set root [clock_root [[$inst findITerm CLK] getNet]]
            dict incr flops_per_domain [port_domain [lindex $root 0]]
        } elseif {[regexp {^DFF} $master] && ![regexp {^DFFASR} $master]} {
            lappend problems "[$inst getName] is a plain flop ($master)"
        }
    }
    for {set index 0} {$index < 16} {incr index} {
        set bterm [$block findBTerm "scan_in\[$index\]"]
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        if {$net eq "NULL"} {
            lappend problems "scan_in\[$index\] drives nothing"
            continue
        }
        set inversions 0
        set flops {}
        set domains {}
        set last_falling 1
        set end ""
        while {$end eq ""} {
            set reach [chain_reach $net 0]
            set next [lsearch -all -inline -index 0 $reach flop]
            set ports [lsearch -all -inline -index 0 $reach port]
            if {[llength $next] == 1 && ![llength $ports]} {
                lassign [lindex $next 0] kind flop step
                if {[dict exists $seen $flop]} {
                    set end "loops back to [$flop getName]"
                    break
                }
                dict set seen $flop $index
                lappend flops $flop
                set inversions [expr {$inversions + $step + 1}]
                set root [clock_root [[$flop findITerm CLK] getNet]]
                set falling [expr {[string match SDFL* [[$flop getMaster] getName]] != [lindex $root 1]}]
                if {$falling && !$last_falling} {
                    lappend problems "chain $index: falling-edge [$flop getName] after a rising-edge flop"
                }
                set last_falling $falling
                dict set domains [port_domain [lindex $root 0]] 1
                set net [[$flop findITerm QN] getNet]
            } elseif {![llength $next] && [llength $ports] == 1} {
                lassign [lindex $ports 0] kind port step
                set inversions [expr {$inversions + $step}]
                set end [$port getName]
            } else {
                set end "branches into [llength $next] scan inputs and [llength $ports] ports"
            }
        }
        if {$end ne "scan_out\[$index\]"} {
            lappend problems "chain $index ends at: $end"
            continue
        }
        if {[dict size $domains] != 1} {
            lappend problems "chain $index mixes domains [dict keys $domains]"
        }
        if {$inversions % 2} {
            lappend problems "chain $index inverts from scan_in to scan_out"
        }
        set last [lindex $flops end]
        if {[first_stage $last] ne ""} {
            lappend problems "chain $index ends on synchroniser first stage [$last getName]"
        }
        dict incr per_domain [lindex [dict keys $domains] 0]
        lappend chains [list $index [lindex [dict keys $domains] 0] [llength $flops]]
    }
    verdict scan_chains [expr {![llength $problems] && [llength $chains] == 16}] \
        [expr {[llength $problems] ? [lrange $problems 0 5] : "[llength $chains] chains stitched, each non-inverting and in one domain"}]

    # Every scan flop is on exactly one chain, and its scan enable comes from the scan_en port.
    set loose [expr {$all_scan - [dict size $seen]}]
    set enable_wrong 0
    foreach inst [$block getInsts] {
        if {[regexp {^SDF} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm SE] getNet]
            set root [expr {$net eq "NULL" ? {} : [clock_root $net]}]
            if {[lindex $root 0] ne "scan_en" || [lindex $root 1]} {
                incr enable_wrong
            }
        }
    }
    verdict scan_coverage [expr {$loose == 0 && $enable_wrong == 0}] \
        "$all_scan scan flops, $loose off every chain, $enable_wrong without scan_en"

    # One chain each for apb, rx0 and rx1, the rest by flop count.
    set free_flops 0
    dict for {domain count} $flops_per_domain {
        if {$domain ni {apb rx0 rx1}} {
            incr free_flops $count
        }
    }
    set wrong {}
    dict for {domain count} $flops_per_domain {
        set chains_here [expr {[dict exists $per_domain $domain] ? [dict get $per_domain $domain] : 0}]
        if {$domain in {apb rx0 rx1}} {
            set ok [expr {$chains_here == 1}]
        } else {
            set exact [expr {13.0 * $count / $free_flops}]
            set ok [expr {$chains_here >= 1 && abs($chains_here - $exact) < 1.0}]
        }
        if {!$ok} {
            lappend wrong "$domain $chains_here chains for $count flops"
        }
    }
    verdict scan_split [expr {![llength $wrong]}] [expr {[llength $wrong] ? $wrong : "chains per domain $per_domain"}]
}
