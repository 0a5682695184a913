source [file join [file dirname [info script]] config.tcl]

set ::clock_tree_built 1
open_stage $build/6_global_route.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# DETAILED ROUTE
# ASAP7 has no antenna rules in its technology LEF, so no diodes are inserted. The search runs to 30
# iterations, and the router stops sooner once no violation is left. On the rebuilt layout the first three
# iterations took 74 minutes and each of the later ones two to three (run D5, 352 violations after eight), so the
# longer search costs far less than the repair after routing, which needs the whole machine (runs E2, E3).
# The router names its violations only in its report, so it writes one every fifth iteration: D11's route spent
# 10 to 12 minutes an iteration on one window from its eighth iteration on, with nothing to read until the end.
detailed_route \
    -output_drc $build/detail_route_drc.rpt \
    -drc_report_iter_step 5 \
    -droute_end_iter 29 \
    -save_guide_updates \
    -verbose 1

# THE ROUTE BEFORE ITS LAST MARKERS
# The router's own iterations are the longest part of the stage (D26: 2 h 27 min), and what follows them is sessions
# of the same router, which route only what changed since; a stop there lost the route. The route as the iterations
# leave it is written first, so that its markers can be read while the stage goes on. make does not resume from it:
# the nets that changed since a route are known only in the session that routed them.
write_db $build/7_route_main.odb

# LAST MARKERS
# A route can end with a few markers that its own iterations do not clear, at a macro's pin edge most of all: D26's
# ended with two on M4 at the east pin edge of elastic buffer 0's macro 3, between the nets to two of its pins,
# and a second route of those two nets alone, 80 minutes long, left them. Each marker's neighbourhood is therefore
# cleared: every signal net that the marker names, and every signal net whose guide lies within a micron of the
# marker on its layer or the layers next to it, loses its wires, and the router routes the cleared nets again in
# the same session with their guides. The ECO's route takes the main route's markers so (eco.tcl), and the
# markers after it get one more such route; whatever is left stays in the report, where the sign-off's routing
# check reads it.
set marker_margin 1.0
proc read_route_report {report} {
    if {![file exists $report]} {
        error "the router wrote no report $report"
    }
    set handle [open $report]
    set text [read $handle]
    close $handle
    return $text
}
proc route_markers {report} {
    return [regexp -all {violation type:} [read_route_report $report]]
}
# The signal nets to clear around the markers of a report, and a line that says how they were found.
proc marked_nets {report margin} {
    global block
    set text [read_route_report $report]
    set dbu [$block getDbUnitsPerMicron]
    set tech [$block getTech]
    set nets [dict create]
    foreach source [regexp -all -inline {net:\S+} $text] {
        dict set nets [string range $source 4 end] 1
    }
    set windows {}
    set number {(-?[0-9.]+)}
    set box "bbox = \\( *$number, *$number *\\) - \\( *$number, *$number *\\) on Layer (\\S+)"
    foreach {match x0 y0 x1 y1 layer_name} [regexp -all -inline $box $text] {
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            continue
        }
        set level [$layer getRoutingLevel]
        if {!$level} {
            # a cut layer: the metals on either side of it
            set level [expr {[[$layer getLowerLayer] getRoutingLevel]}]
            set levels [list $level [expr {$level + 1}]]
        } else {
            set levels [list [expr {$level - 1}] $level [expr {$level + 1}]]
        }
        lappend windows [list \
            [expr {round(($x0 - $margin) * $dbu)}] [expr {round(($y0 - $margin) * $dbu)}] \
            [expr {round(($x1 + $margin) * $dbu)}] [expr {round(($y1 + $margin) * $dbu)}] $levels]
    }
    if {[llength $windows]} {
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach guide [$net getGuides] {
                set level [[$guide getLayer] getRoutingLevel]
                set rect [$guide getBox]
                set hit 0
                foreach window $windows {
                    lassign $window wx0 wy0 wx1 wy1 levels
                    if {$level in $levels && [$rect xMin] < $wx1 && [$rect xMax] > $wx0
                            && [$rect yMin] < $wy1 && [$rect yMax] > $wy0} {
                        set hit 1
                        break
                    }
                }
                if {$hit} {
                    dict set nets [$net getName] 1
                    break
                }
            }
        }
    }
    set signal {}
    foreach name [dict keys $nets] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        lappend signal $net
    }
    set markers [regexp -all {violation type:} $text]
    puts "$markers router markers in [file tail $report], [llength $windows] with a box read:\
        [llength $signal] signal nets to clear"
    return $signal
}
# Takes the wires off the nets around the markers of a report; returns how many nets lost them.
proc clear_marked {report} {
    global marker_margin
    set nets [marked_nets $report $marker_margin]
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    if {[llength $nets]} {
        puts "wires taken off: [join [lmap net [lrange $nets 0 19] {$net getName}] {, }]\
            [expr {[llength $nets] > 20 ? "and [expr {[llength $nets] - 20}] more" : ""}]"
    }
    return [llength $nets]
}
# One more route of the cleared neighbourhoods of a report's markers, if it has any.
proc reroute_marked {report} {
    if {![route_markers $report]} {
        return
    }
    if {![clear_marked $report]} {
        puts "the router markers name no signal net, left as they are"
        return
    }
    detailed_route -output_drc $report -droute_end_iter 20 -verbose 1
    puts "router markers left: [route_markers $report]"
}
set block [ord::get_db_block]
check_antennas -report_file $build/detail_route_antenna.rpt

# ECO
# With ECO=1 (the default) the routed layout is written as it stands, then repaired on its own extraction and
# routed again in this session (eco.tcl), which writes 7_route; ECO=0 routes the markers' neighbourhoods once and
# stops at the route.
if {[info exists ::env(ECO)] && $::env(ECO) eq "0"} {
    reroute_marked $build/detail_route_drc.rpt
    write_stage 7_route
    exit
}
write_stage 7_route_before_eco
source $flow_dir/eco.tcl
