source [file join [file dirname [info script]] config.tcl]
source $flow_dir/geometry.tcl

open_stage $build/4_global_place.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# REPAIR
# The resizer leaves nets under case analysis alone, so scan_en and test_mode are freed while it buffers them.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design
read_constraints
# Buffer removal is skipped: on the first endpoint, the flit encoder's CRC register, it took the resizer more than
# 20 minutes without one move, while sizing and buffering alone reached -150 ps from -280 ps in three.
if {$place_repair_timing} {
    repair_timing -setup -setup_margin 0 -repair_tns 20 -skip_buffer_removal
}

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
report_cuts $block $build/place_cuts.rpt
estimate_parasitics -placement
require_constrained $build/place_check_setup.rpt
set handle [open $build/place.rpt w]
set core [$block getCoreArea]
set core_area [expr {[dbu_um [$core dx]] * [dbu_um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set units {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[dbu_um [$master getWidth]] * [dbu_um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] in {CORE_SPACER}} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    set unit [lindex [split [$inst getName] /] 0]
    if {![string match u_* $unit]} {
        set unit (top)
    }
    dict incr units $unit
}
puts $handle [format "cells %d (taps and tie cells included), standard cell area %.1f um2, macros %.1f um2" \
    $cells $cell_area $macro_area]
puts $handle [format "utilisation %.1f%% of the %.1f um2 core" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] $core_area]
puts $handle "cells by unit:"
foreach unit [lsort [dict keys $units]] {
    puts $handle [format "  %-24s %7d" $unit [dict get $units $unit]]
}
close $handle

utl::teeFileAppendBegin $build/place.rpt
puts "setup at the slow corner, placed, ideal clocks:"
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 12 -format end
report_checks -path_delay max -corner slow -digits 1 -fields {fanout cap slew}
utl::teeFileEnd

write_stage 4_place
