source [file join [file dirname [info script]] config.tcl]

set ::clock_tree_built 1
open_stage $build/6_global_route.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# DETAILED ROUTE
# ASAP7 has no antenna rules in its technology LEF, so no diodes are inserted. The search stops after eight
# iterations: on the data-flow floorplan the violations fell from 41,083 to 538 in eight, and then by about 10%
# an iteration (480, 418, 291, 235), each taking 10 to 23 minutes on one or two threads (run D3). The ECO
# stage's route goes on from the violations left.
detailed_route \
    -output_drc $build/detail_route_drc.rpt \
    -droute_end_iter 7 \
    -save_guide_updates \
    -verbose 1
check_antennas -report_file $build/detail_route_antenna.rpt

write_stage 7_route
