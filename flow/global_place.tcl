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

# ROUTING HOTSPOT
# Every routing, DRC and LVS miss of SO2 and D5 lies in one patch, at the pin edge of the second module 1 elastic
# buffer macro and the south-west corner of delivery queue macro 4, where the CRC check's XOR steps and the FEC
# decoder sit at average density but with the highest wiring demand. Padding their cells left global placement
# unchanged (PD1), and the placer's routability mode inflated cells by under 0.4% there. Upright strips of
# placement blockage take a third of the sites from x 332 to 372 um, from the south rows up to the delivery queue
# macros, so that the logic there spreads out. The strips stay for the later legalisations and the repair.
set hotspot {332.0 2.16 372.0 64.8}
set hotspot_strip 1.08
set hotspot_pitch 3.24
set dbu [$block getDbUnitsPerMicron]
lassign $hotspot hot_x0 hot_y0 hot_x1 hot_y1
set strips 0
for {set x [snap_nearest [expr {$hot_x0 + $hotspot_pitch - $hotspot_strip}] 0.054]} {$x + $hotspot_strip <= $hot_x1} \
    {set x [expr {$x + $hotspot_pitch}]} {
    odb::dbBlockage_create $block [expr {round($x * $dbu)}] [expr {round($hot_y0 * $dbu)}] \
        [expr {round(($x + $hotspot_strip) * $dbu)}] [expr {round($hot_y1 * $dbu)}]
    incr strips
}
puts "hotspot: $strips placement blockage strips of $hotspot_strip um every $hotspot_pitch um"

# GLOBAL PLACEMENT
# At the floor of 0.62 the logic gathered in the middle of the strip and global routing overflowed there
# on the horizontal layers, with the ends nearly empty. A floor just above the row fill spreads it.
set place_density 0.48
set place_density_margin 0.06
global_placement -timing_driven -routability_driven -density [placement_density $block]

# REPORTS
report_cuts $block $build/global_place_cuts.rpt

write_stage 4_global_place

