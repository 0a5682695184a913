source [file join [file dirname [info script]] config.tcl]

# Threshold-voltage ECO on the routed layout, after the route stage's own ECO. A cell that changes only its threshold
# voltage keeps its layout and pins, so no wire changes and the extraction stays valid. Setup paths and slew
# drivers move to SLVT, hold paths to RVT, and every swap is kept only while the other side still holds.
set ::clock_tree_built 1
open_stage $build/7_route.odb
set block [ord::get_db_block]
set db [ord::get_db]

# EXTRACTED PARASITICS
# The extraction runs in a session of its own, since extract_parasitics drops the router's patches from the
# database it reads (R54). Each corner reads the SPEF on its own.
set spef $build/vt_eco.spef
set ::env(EXTRACT_ODB) $build/7_route.odb
set ::env(EXTRACT_SPEF) $spef
file delete $spef
if {[catch {exec [info nameofexecutable] -no_init -threads $threads -exit $flow_dir/extract.tcl \
        >& $build/vt_eco_extract.log}] || ![file exists $spef] || [file size $spef] == 0} {
    error "the extraction of 7_route.odb failed, see $build/vt_eco_extract.log"
}
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

proc slack_summary {title} {
    puts $title
    puts "worst setup slack, slow corner; worst hold slack, fast corner"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    puts "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
}

utl::teeFileBegin $build/vt_eco.rpt
slack_summary "routed layout, before the threshold-voltage ECO:"
utl::teeFileEnd

# SWAPS
# The setup, slew and hold swaps change only logic cells of the data paths. A clock buffer changes only in the
# capture clock step, and clock gates stay as the tree built them.
proc vt_of {inst} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
        return $vt
    }
    return ""
}

proc on_clock_tree {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return [string match ICG* [[$inst getMaster] getName]]
}

# Hold is judged with the test controls free, so that the scan paths, which only shift mode times, are seen too: a
# register that moves to SLVT shortens the path from its output to the next scan input.
proc worst_hold {} {
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    set slack [sta::worst_slack -min]
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    return $slack
}

proc swap_vt {inst vt} {
    global db
    regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] _ASAP7_75t_$vt name
    if {[$db findMaster $name] eq "NULL"} {
        return 0
    }
    replace_cell [$inst getName] $name
    return 1
}

proc path_insts {path_end} {
    set insts {}
    foreach point [get_property $path_end points] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $point pin]]]
        if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && ![on_clock_tree $inst] && $inst ni $insts} {
            lappend insts $inst
        }
    }
    return $insts
}

proc slvt_share {} {
    global block
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
            continue
        }
        incr cells
        if {[vt_of $inst] eq "SL"} {
            incr slvt
        }
    }
    return [expr {100.0 * $slvt / $cells}]
}

# SETUP
# The failing endpoints' ten worst paths move to SLVT, at most 24.5% of the cells, while hold stays where it was.
# Taking one path an endpoint left D24's CRC check endpoint at -10.7 ps after twelve rounds, since its XOR tree
# has many paths within a picosecond of each other.
set slvt_limit 24.5
set setup_swaps 0
set hold_floor [expr {min(0.0, [worst_hold])}]
for {set round 0} {$round < 30} {incr round} {
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 10 \
        -slack_max 0]
    if {![llength $paths] || [slvt_share] > $slvt_limit} {
        break
    }
    set changed {}
    foreach path_end $paths {
        foreach inst [path_insts $path_end] {
            set vt [vt_of $inst]
            if {$vt ne "SL" && $vt ne "" && [swap_vt $inst SL]} {
                lappend changed [list $inst $vt]
            }
        }
    }
    if {![llength $changed]} {
        break
    }
    if {[worst_hold] < $hold_floor} {
        foreach entry $changed {
            swap_vt {*}$entry
        }
        puts "setup round $round: hold fell below [format %.1f $hold_floor] ps, swaps taken back"
        break
    }
    incr setup_swaps [llength $changed]
    puts [format "setup round %d: %d cells to SLVT, worst setup %.1f ps" $round [llength $changed] [sta::worst_slack -max]]
}

# CAPTURE CLOCK
# An endpoint whose failing path is SLVT throughout can only gain from a later clock. The clock buffer that drives
# its register moves to LVT, then RVT, and the swap is kept only if the endpoint gains, no setup path falls below
# the worst before it and hold stays where it was. On D24 the flit builder's CRC register stayed 2.9 ps short with
# every cell of its path SLVT.
set clock_swaps 0
for {set round 0} {$round < 4} {incr round} {
    set failing {}
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
            -slack_max 0] {
        lappend failing [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
    }
    set kept 0
    foreach entry $failing {
        lassign $entry endpoint_name slack
        set endpoint [get_pins [string map {[ \\[ ] \\]} $endpoint_name]]
        set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $endpoint] -filter "name == CLK"]
        if {$clock_pin eq ""} {
            continue
        }
        set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
        set buffer [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]] || [vt_of $buffer] ne "SL"} {
            continue
        }
        set before [sta::worst_slack -max]
        foreach vt {L R} {
            swap_vt $buffer $vt
            set endpoint_slack [get_property [lindex [find_timing_paths -to $endpoint -path_delay max -corner slow] 0] \
                slack]
            if {$endpoint_slack > $slack && [sta::worst_slack -max] >= $before && [worst_hold] >= $hold_floor} {
                puts [format "capture clock round %d: %s to %s, endpoint %s %.1f ps" $round [$buffer getName] $vt \
                    $endpoint_name $endpoint_slack]
                incr clock_swaps
                incr kept
                break
            }
            swap_vt $buffer SL
        }
    }
    if {!$kept} {
        break
    }
}
puts [format "after the capture clock swaps: worst setup %.1f ps, worst hold %.1f ps" [sta::worst_slack -max] \
    [worst_hold]]

# SLEW
# The driver of a pin over its slew limit moves to SLVT, for its stronger output.
set slew_swaps 0
for {set round 0} {$round < 3} {incr round} {
    set changed {}
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set text [utl::teeStringEnd]
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {$pin eq ""} {
            continue
        }
        foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
            if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && ![on_clock_tree $inst]
                    && [vt_of $inst] ni {SL ""}} {
                set vt [vt_of $inst]
                if {[swap_vt $inst SL]} {
                    lappend changed [list $inst $vt]
                }
            }
        }
    }
    if {![llength $changed]} {
        break
    }
    if {[worst_hold] < $hold_floor} {
        foreach entry $changed {
            swap_vt {*}$entry
        }
        puts "slew round $round: hold fell below [format %.1f $hold_floor] ps, swaps taken back"
        break
    }
    incr slew_swaps [llength $changed]
    puts "slew round $round: [llength $changed] drivers to SLVT, [sta::max_slew_violation_count] slew violations"
}

# HOLD
# The failing hold paths move to RVT, the slowest flavour, while setup stays where it was.
set setup_floor [expr {min(0.0, [sta::worst_slack -max])}]
set hold_swaps 0
for {set round 0} {$round < 4} {incr round} {
    set paths [find_timing_paths -path_delay min -corner fast -group_path_count 100 -endpoint_path_count 1 -slack_max 0]
    if {![llength $paths]} {
        break
    }
    set changed {}
    foreach path_end $paths {
        foreach inst [path_insts $path_end] {
            set vt [vt_of $inst]
            if {$vt ne "R" && $vt ne "" && [swap_vt $inst R]} {
                lappend changed [list $inst $vt]
            }
        }
    }
    if {![llength $changed]} {
        break
    }
    if {[sta::worst_slack -max] < $setup_floor} {
        foreach entry $changed {
            swap_vt {*}$entry
        }
        puts "hold round $round: setup fell below [format %.1f $setup_floor] ps, swaps taken back"
        break
    }
    incr hold_swaps [llength $changed]
    puts [format "hold round %d: %d cells to RVT, worst hold %.1f ps" $round [llength $changed] [sta::worst_slack -min]]
}

# SHIFT-MODE HOLD
# In shift every clock pin carries the test clock, so the crossings become hold paths, which the functional mode does
# not time. A child session in shift mode lists the cells of its failing hold paths, and they move to RVT here
# while functional setup stays where it stood (SO14: the APB snapshot index into the core's snapshot registers,
# -12.0 ps at FF).
set shift_swaps 0
set ::env(VT_ECO_ODB) $build/vt_eco_shift.odb
set ::env(VT_ECO_SPEF) $spef
set ::env(VT_ECO_LIST) $build/vt_eco_shift.txt
set setup_floor [expr {min(0.0, [sta::worst_slack -max])}]
for {set round 0} {$round < 3} {incr round} {
    write_db $build/vt_eco_shift.odb
    file delete $build/vt_eco_shift.txt
    if {[catch {exec [info nameofexecutable] -no_init -threads $threads -exit $flow_dir/vt_eco_shift.tcl \
            >& $build/vt_eco_shift.log}] || ![file exists $build/vt_eco_shift.txt]} {
        error "the shift-mode session failed, see $build/vt_eco_shift.log"
    }
    set handle [open $build/vt_eco_shift.txt]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    if {![regexp {^worst (\S+)$} [lindex $lines 0] -> shift_hold]} {
        error "the shift-mode session wrote no worst hold slack, see $build/vt_eco_shift.txt"
    }
    puts [format "shift round %d: worst shift-mode hold %.1f ps" $round $shift_hold]
    if {$shift_hold >= 0} {
        break
    }
    set changed {}
    foreach name [lrange $lines 1 end] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "the shift-mode session named $name, which the database does not hold"
        }
        set vt [vt_of $inst]
        if {$vt ni {R ""} && [swap_vt $inst R]} {
            lappend changed [list $inst $vt]
        }
    }
    if {![llength $changed]} {
        break
    }
    if {[sta::worst_slack -max] < $setup_floor} {
        foreach entry $changed {
            swap_vt {*}$entry
        }
        puts "shift round $round: setup fell below [format %.1f $setup_floor] ps, swaps taken back"
        break
    }
    incr shift_swaps [llength $changed]
    puts "shift round $round: [llength $changed] cells to RVT"
}
file delete $build/vt_eco_shift.odb

utl::teeFileAppendBegin $build/vt_eco.rpt
puts "cells to RVT for shift-mode hold: $shift_swaps"
puts "cells to SLVT for setup: $setup_swaps, for slew: $slew_swaps; cells to RVT for hold: $hold_swaps"
puts "clock buffers moved off SLVT for a later capture: $clock_swaps"
puts [format "SLVT share %.2f%%" [slvt_share]]
slack_summary "after the threshold-voltage ECO:"
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
utl::teeFileEnd

write_stage 7_eco
