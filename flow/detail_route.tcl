source [file join [file dirname [info script]] config.tcl]

set ::clock_tree_built 1
open_stage $build/6_global_route.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# DETAILED ROUTE
# ASAP7 has no antenna rules in its technology LEF, so no diodes are inserted. The search ends at zero violations
# or after twenty iterations.
detailed_route \
    -output_drc $build/detail_route_drc.rpt \
    -droute_end_iter 20 \
    -save_guide_updates \
    -verbose 1
check_antennas -report_file $build/detail_route_antenna.rpt

write_stage 7_route
