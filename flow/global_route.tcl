source [file join [file dirname [info script]] config.tcl]

set ::clock_tree_built 1
open_stage $build/5_shift_hold.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# ROUTING RESOURCES
# M2 and M3 lose capacity to pin access and the rails' vias, so the router sees less of them than it will get.
# Above M3 every track is offered.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-$max_routing_layer 0.0

# GLOBAL ROUTE
# Detailed routing starts only from a global route without overflow (the make rule's bound is 0), so the router
# gets its default of 50 rip-up passes. On D24's clock trees, three passes leave 213 of layer overflow, 180 of it
# on M6; 50 passes end without overflow after ten, with or without the resistance cost below (run G11).
# LAYERS FOR CRITICAL NETS
# FastRoute's layer assignment favours the lower layers. On D15 the CRC check's slowest nets, 117 to 135 um long,
# routed mostly on M2 to M4 inside the crowded CRC patch, and setup went from -19.6 ps at global route to -103.2 ps
# routed (R53). The tenth of the nets with the worst slack on placement parasitics are routed with a cost for each
# layer's resistance, which draws them to the upper layers.
set congestion_iterations 50
set critical_nets_percentage 10
set_wire_rc -clock -layer $clock_rc_layer
estimate_parasitics -placement
global_route \
    -congestion_iterations $congestion_iterations \
    -critical_nets_percentage $critical_nets_percentage \
    -resistance_aware \
    -congestion_report_file $build/global_route_congestion.rpt \
    -allow_congestion \
    -verbose
global_connect

# REPAIR
# Repair on global-route parasitics, so that detailed routing starts near timing. On the routed layout the resizer
# has no parasitics for the nets it changes, and each change costs a detailed route (runs E1, E2). The test
# controls are freed for slew, since their case analysis hides the clock gates' scan-enable nets, which extracted
# at up to 600 ps (D4). The margins cover wires that come out longer than their global routes: on D8 the
# repair here left -1.8 ps of setup, and the routed layout missed by 83.9 ps, on the CRC check's crc_ok path.
set_wire_rc -clock -layer $clock_rc_layer
estimate_parasitics -global_routing
utl::teeFileBegin $build/global_route_before_repair.rpt
puts "worst setup slack, slow corner; worst hold slack, fast corner"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
utl::teeFileEnd

unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 30 -cap_margin 20
read_constraints
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 30 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 2 -allow_setup_violations
global_route -start_incremental -allow_congestion
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion
global_connect

# REPORTS
estimate_parasitics -global_routing
require_constrained $build/global_route_check_setup.rpt
utl::teeFileBegin $build/global_route.rpt
puts "after global routing:"
report_design_area
puts "worst setup slack, slow corner; worst hold slack, fast corner"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -setup -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 12 -format end
report_checks -path_delay min -corner fast -group_path_count 12 -format end
report_checks -path_delay max -corner slow -digits 1 -fields {fanout cap slew}
utl::teeFileEnd

write_stage 6_global_route
