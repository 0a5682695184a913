# ECO: the repair of the routed layout on its own extraction, sourced by detail_route.tcl in the session of the
# detailed route, which then routes the changed nets again.
#
# Why in that session: the detailed router routes only the nets that changed since its last route when it is
# called again in the same session, and it can tell those nets only there. A fresh session on a routed database
# routes every net that has guides again over its own wires: E5's first pass counted 4.7 million violations at
# 80% of the layout with the guides of the whole global route kept, and 2.2 million at 30% with the guides kept
# only for the nets that the repair had changed.
#
# The repair is in the functional mode only: slew and capacitance, hold with the test controls free, so that the
# shift paths into scan inputs are seen too, and setup. The crossings that are timed only in shift stay with the
# shift-mode repair after the clock trees, since one session holds the constraints of one mode.

# EXTRACTED PARASITICS
# The platform has one rule set. Each corner reads the SPEF on its own, so that the fast corner's hold is
# not timed with the slow corner's annotation. The extraction runs in a session of its own on the database just
# written (extract.tcl): run here, it would drop the router's patches from the layout that this session goes on to
# route and write (R54).
proc annotate_routed {odb spef} {
    global flow_dir threads build
    set ::env(EXTRACT_ODB) $odb
    set ::env(EXTRACT_SPEF) $spef
    file delete $spef
    set log $build/[file rootname [file tail $spef]]_extract.log
    if {[catch {exec [info nameofexecutable] -no_init -threads $threads -exit $flow_dir/extract.tcl >& $log}]
            || ![file exists $spef] || [file size $spef] == 0} {
        error "the extraction of $odb failed, see $log"
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

proc slack_summary {title} {
    puts $title
    puts "worst setup slack, slow corner; worst hold slack, fast corner"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
}

proc eco_report {title} {
    slack_summary $title
    report_design_area
    report_check_types -max_slew -max_capacitance -violators
    report_checks -path_delay max -corner slow -group_path_count 10 -format end
    report_checks -path_delay min -corner fast -group_path_count 10 -format end
}

set block [ord::get_db_block]
annotate_routed $build/7_route_before_eco.odb $build/eco_before.spef
utl::teeFileBegin $build/eco.rpt
eco_report "routed layout, before the ECO:"
utl::teeFileEnd

set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$hold_slack >= 0 && $setup_slack >= 0 && !$electrical} {
    puts "no violation on the routed layout, the ECO changes nothing"
    reroute_marked $build/detail_route_drc.rpt
    write_stage 7_route
    return
}

# REPAIR
# A net that the repair changes is one whose pins are no longer the same pins of the same cells at the same
# places. Resizing changes the pin shapes, pin swaps and clones move loads between nets, and legalisation moves
# cells. A change of threshold voltage alone keeps the cell's layout.
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        regsub {_(R|L|SL)$} [[$inst getMaster] getName] {} footprint
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/$footprint/[$inst getLocation]/[$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [join [lsort $pins] " "]
}
set signatures [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set signatures [$net getName] [net_signature $net]
    }
}
proc footprint {inst} {
    regsub {_(R|L|SL)$} [[$inst getMaster] getName] {} name
    return $name
}
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [$inst getPlacementStatus] [footprint $inst]]
}
# GUIDES FOR THE CHANGED NETS
# Only the changed nets get new guides, from the incremental global router, which hears of each net and cell that
# the repair creates or changes once it has started. A full global route gave every net new guides, and the
# detailed router then routed all of them again over their old wires (two million violations at 30% of its first
# pass, run E1). Started after the repair, the incremental router never heard of the repair's new nets: D12R2's
# second route left 202 of them with no guide and no wire.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-$max_routing_layer 0.0
global_route -start_incremental -allow_congestion

unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design
repair_timing -hold -hold_margin 2 -allow_setup_violations
read_constraints
# The setup repair only sizes cells: a net that keeps its name keeps its extraction, so the change is timed with
# its wires. New nets (buffers, clones) and swapped pins are timed with no wire at all (EST-0027): on D15 the
# repair read -26.5 ps with them, and its extraction after the second route -113.0 ps against -103.2 ps before the
# ECO, with the worst slews, up to 481 ps, on the CRC check's rebuffered nets. No cell becomes SLVT here, since the
# share of SLVT cells is set before routing (25.9% on D15 after 215 threshold-voltage changes, against at most 25%).
set_dont_use *_ASAP7_75t_SL
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal \
    -skip_buffering -skip_gate_cloning -skip_pin_swap

# LEGALISATION OF THE NEW AND RESIZED CELLS
# Only the repair's new and resized cells move: every other placed cell is locked while the detailed placer runs, and
# placed again after it. Run unlocked, the detailed placer may move neighbours of the new cells as well, and every
# net of a moved cell is routed again: in E6, 583 new cells and the resized ones changed 1,722 nets, how many of them
# by moves was not counted, and the router's second call began with 15,287 violations. Should the locked placement
# fail, the placer runs again with nothing locked, and the log says so.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        continue
    }
    lassign [dict get $cells_before $name] status cell
    if {$status eq "PLACED" && [$inst getPlacementStatus] eq "PLACED" && $cell eq [footprint $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "cells locked for the detailed placement: [llength $locked] of [llength [$block getInsts]]"
set placement_failed [catch {detailed_placement} message]
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
if {$placement_failed} {
    puts "detailed placement with the unchanged cells locked failed ($message); run again with none locked"
    detailed_placement
}
check_placement -verbose

set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} {
        continue
    }
    incr changed
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
    }
}
global_route -end_incremental -allow_congestion -congestion_report_file $build/eco_congestion.rpt
puts "nets whose pins changed, moved or were resized: $changed"

# OPEN NETS
# The detailed router routes only nets with guides and counts no open net as a violation, so the ECO counts them
# itself, before its route and after it.
proc open_nets {{guided_too 0}} {
    global block
    set open {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [$net getWire] ne "NULL"} {
            continue
        }
        if {$guided_too || ![llength [$net getGuides]]} {
            lappend open [$net getName]
        }
    }
    return $open
}
set unguided [open_nets]
if {[llength $unguided]} {
    error "[llength $unguided] nets have neither wires nor guides before the route, [lindex $unguided 0] first"
}

# THE MAIN ROUTE'S MARKERS
# The neighbourhoods of the markers that the main route left lose their wires here, so that this route takes them
# with the changed nets, rather than a route of their own before the ECO (detail_route.tcl).
clear_marked $build/detail_route_drc.rpt

# DETAILED ROUTE OF THE CHANGED NETS
# On a routed database the router can stop with DRT-1231 on a pin of an untouched net that has no access
# point left beside the new cells. That net loses its wires too, and the route is run again.
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter 20 -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    set pins [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $text]
    if {$attempt >= 4 || ![llength $pins]} {
        error $message
    }
    foreach {line inst_name pin_name} $pins {
        set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
        puts "DRT-1231 at $inst_name/$pin_name, wires taken off [$net getName] and the route run again"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
reroute_marked $build/eco_drc.rpt
global_connect

set unrouted [open_nets 1]
if {[llength $unrouted]} {
    error "[llength $unrouted] nets have no wires after the ECO's route, [lindex $unrouted 0] first"
}

# REPORTS
# The layout is written before its extraction, which reads the written database in a session of its own.
write_stage 7_route
annotate_routed $build/7_route.odb $build/eco_after.spef
utl::teeFileAppendBegin $build/eco.rpt
eco_report "after the ECO:"
utl::teeFileEnd
