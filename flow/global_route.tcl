source [file join [file dirname [info script]] config.tcl]

set ::clock_tree_built 1
open_stage $build/5_cts.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# ROUTING RESOURCES
# M2 and M3 lose capacity to pin access and the rails' vias, so the router sees less of them than it will get.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$max_routing_layer 0.15

# GLOBAL ROUTE
global_route \
    -congestion_iterations 30 \
    -congestion_report_file $build/global_route_congestion.rpt \
    -allow_congestion \
    -verbose

# REPAIR ON ROUTED PARASITICS
# Repairs are routed incrementally, so the guides stay true to the netlist for the detailed router.
set_wire_rc -clock -layer M5
estimate_parasitics -global_routing
utl::teeFileBegin $build/global_route_before_repair.rpt
puts "worst setup slack, slow corner; worst hold slack, fast corner"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
utl::teeFileEnd

global_route -start_incremental
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design
read_constraints
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10 -allow_setup_violations
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/global_route_congestion_final.rpt
global_connect

# REPORTS
estimate_parasitics -global_routing
require_constrained $build/global_route_check_setup.rpt
utl::teeFileBegin $build/global_route.rpt
puts "after global routing and repair:"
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
