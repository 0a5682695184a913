source [file join [file dirname [info script]] config.tcl]

set ::clock_tree_built 1
open_stage $build/7_route.odb
set block [ord::get_db_block]

# FILL
# Filler only: decap placed after routing can break spacing to the wires next to it.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

# FINAL VIEWS
# The database and DEF are written before extraction, which drops the router's patches.
file mkdir $build/final
write_db $build/final/frt.odb
write_def $build/final/frt.def
write_verilog $build/final/frt.v

# REPORTS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
utl::teeFileBegin $build/finish.rpt
puts "final layout, extracted parasitics:"
report_design_area
puts "worst setup slack, slow corner; worst hold slack, fast corner"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 20 -format end
report_checks -path_delay min -corner fast -group_path_count 20 -format end
report_checks -path_delay max -corner slow -digits 1 -fields {fanout cap slew}
report_checks -path_delay min -corner fast -digits 1 -fields {fanout cap slew}
utl::teeFileEnd
