source [file join [file dirname [info script]] config.tcl]

# SHIFT MODE
# In shift every clock pin carries the test clock, so the crossings between domains, which the functional mode
# leaves untimed, become hold paths between trees of different insertion (the register of one domain feeding the
# first stage of another's synchroniser). They are repaired here, once the trees exist.
set ::clock_tree_built 1
set sdc_file $root/constraints/frt_shift.sdc
set hold_margin 5
open_stage $build/5_cts.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_rc_layer
estimate_parasitics -placement

utl::teeFileBegin $build/shift_hold.rpt
puts "shift mode before repair, worst hold slack at the fast corner:"
report_worst_slack -min -digits 1
report_checks -path_delay min -corner fast -group_path_count 10 -format end
utl::teeFileEnd

repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
utl::teeFileAppendBegin $build/shift_hold.rpt
puts "shift mode after repair:"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_checks -path_delay min -corner fast -group_path_count 10 -format end
utl::teeFileEnd

write_stage 5_shift_hold
