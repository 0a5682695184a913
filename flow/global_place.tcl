source [file join [file dirname [info script]] config.tcl]
source $flow_dir/geometry.tcl

open_stage $build/3_scan.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# PORT BUFFERS
# Each switching port gets a buffer of its own, so the block's edge sees one known drive and load. The test
# controls are under case analysis, which buffer_ports skips, so they are freed here and constrained again below.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set port_buffer BUFx4_ASAP7_75t_R
buffer_ports -inputs -outputs -buffer_cell $port_buffer
read_constraints

# GLOBAL PLACEMENT
# At the floor of 0.62 the logic gathered in the middle of the strip and global routing overflowed there
# on the horizontal layers, with the ends nearly empty. A floor just above the row fill spreads it.
set place_density 0.48
set place_density_margin 0.06
global_placement -timing_driven -routability_driven -density [placement_density $block]

# REPORTS
report_cuts $block $build/global_place_cuts.rpt

write_stage 4_global_place

