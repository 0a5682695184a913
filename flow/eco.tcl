source [file join [file dirname [info script]] config.tcl]

# One session for each mode, the functional one first, since only one mode's constraints can be loaded at a time.
# The shift session repairs hold only: the crossings, untimed in the functional mode, are hold paths there.
set mode $::env(ECO_MODE)
if {$mode eq "shift"} {
    set sdc_file $root/constraints/frt_shift.sdc
}
set ::clock_tree_built 1
open_stage $build/$::env(ECO_SOURCE).odb
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# EXTRACTED PARASITICS
# The platform has one rule set. Each corner reads the SPEF on its own, so that the fast corner's hold is
# not timed with the slow corner's annotation.
proc annotate_routed {spef} {
    global platform
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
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

annotate_routed $build/eco_${mode}_before.spef
utl::teeFileBegin $build/eco_$mode.rpt
slack_summary "routed layout in $mode, before the ECO:"
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay min -corner fast -group_path_count 10 -format end
utl::teeFileEnd

set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$hold_slack >= 0 && ($mode eq "shift" || ($setup_slack >= 0 && !$electrical))} {
    puts "no violation in $mode on the routed layout, the database is passed on unchanged"
    write_stage $::env(ECO_TARGET)
    exit
}

# REPAIR
# Slew and capacitance come first, from the extracted wires. Hold is repaired with the test controls free, so that the shift paths into scan inputs are seen too, and setup
# in the functional mode. The resizer works on the extracted parasitics, without the incremental global router,
# which stopped with GRT-0703 on this design. A new global route gives guides to the nets that lose their
# wires, for the detailed router.
# A net keeps its wires only if its pins are the same pins of the same cells at the same places. Resizing
# changes the pin shapes, pin swaps and clones move loads between nets, and legalisation moves cells, so a net
# whose signature changed loses its wires. A change of threshold voltage alone keeps the cell's layout.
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
if {$mode eq "shift"} {
    repair_timing -hold -hold_margin 2
} else {
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    repair_design
    repair_timing -hold -hold_margin 2 -allow_setup_violations
    read_constraints
    repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal
}

# GUIDES FOR THE CHANGED NETS
# Only the changed nets get new guides, from the incremental global router, which hears of a net when one of its
# pins is connected again. A full global route gave every net new guides, and the detailed router then routed
# all of them again over their old wires (two million violations at 30% of its first pass, run E1).
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-$max_routing_layer 0.0
global_route -start_incremental -allow_congestion
detailed_placement
check_placement -verbose

set changed {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} {
        continue
    }
    lappend changed $net
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
    }
}
global_route -end_incremental -allow_congestion -congestion_report_file $build/eco_${mode}_congestion.rpt

set touched 0
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr touched
    }
}
puts "wires taken off $touched of [llength $changed] nets whose pins changed, moved or were resized"

# DETAILED ROUTE OF THE CHANGED NETS
# On a routed database the router can stop with DRT-1231 on a pin of an untouched net that has no access
# point left beside the new cells. That net loses its wires too, and the route is run again.
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $build/eco_${mode}_drc.rpt -droute_end_iter 20 -verbose 1} message]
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
global_connect

# REPORTS
annotate_routed $build/eco_${mode}_after.spef
utl::teeFileAppendBegin $build/eco_$mode.rpt
slack_summary "after the ECO in $mode:"
report_design_area
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay min -corner fast -group_path_count 10 -format end
utl::teeFileEnd

write_stage $::env(ECO_TARGET)
