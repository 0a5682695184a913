source [file join [file dirname [info script]] config.tcl]

# SHIFT MODE
# In shift every clock pin carries the test clock, so the crossings between domains, which the functional mode
# leaves untimed, become hold paths between trees of different insertion (the register of one domain feeding the
# first stage of another's synchroniser). They are repaired here, once the trees exist.
set ::clock_tree_built 1
set sdc_file $root/constraints/frt_shift.sdc
set hold_margin 5

# CLOCK GATES IN SHIFT
# Shift mode holds every clock gate's test pin at 1, and the kit's views then pass no clock through the gates in
# OpenSTA (see the sourced file). On D12 the host packer's output registers, behind its gate, missed output hold by
# 7.4 ps at FF in shift (SO11) while this stage saw no path to host_data at all.
source $flow_dir/gate_liberty.tcl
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

# OUTPUT HOLD ALLOWANCE
# In shift every output counts from the test clock's mean arrival at the port registers, which core_clk's registers
# set, while the host_clk and apb_clk trees are shorter and launch their outputs earlier (host_clk by about 80 ps at
# FF). On D5 this stage left +3.6 ps, and after routing, with core_clk's tree later than its estimate, the host
# outputs missed output hold by up to 35.9 ps at FF (SO3). The repair here holds the outputs of those two domains
# to 40 ps more than the SDC asks; in the functional mode the host outputs had at least 249 ps of setup slack at SS
# on D5. The SDC itself is unchanged.
# A port's hold requirement is the reference arrival less its minimum output delay, so the allowance is a negative
# delay. D8 set +40 ps, which eased the requirement by as much, and SO7 found apb_prdata 52 ps short at FF.
# SO10 (D11, its trunk on the wide rule) still found host_data 7.3 ps short at FF with 40 ps, and it was raised to
# 50, but the host outputs come from registers behind the host packer's clock gate, which this stage did not time
# until it read the clock gates' views without their conditions (see above): no allowance reached them, and SO11
# found them 7.4 ps short with 50. With the gates timed, D12's layout at this stage reads host_data 22.7 ps short
# at FF with no allowance, and its routed layout 7.4 ps short (SO11), so the estimate is the more pessimistic of
# the two there. The host outputs, 577 ports, are held to 10 ps more than the SDC asks; with 50, this stage
# inserted 5,489 hold buffers on D15's tree against 2,301 before the gates were timed. The APB outputs keep 50.
set test_outside [at_mean_arrival test_clk]
set_output_delay {*}$test_outside -min -50 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$test_outside -min -10 [get_ports {host_data[*] host_ecc[*] host_valid}]

# INPUT HOLD ALLOWANCE
# In shift the pl_data inputs count from the test clock at a reference register near the mean of all port registers,
# and the TX packer's input registers, on core_clk's taps 0 to 4, came later against it on the routed D11 than on
# the tree's estimate: the inputs missed hold by 24.7 ps at FF (SO10, 281 endpoints) where this stage had left them
# met. Their repair here holds them to 30 ps more than the SDC asks (a minimum input delay of -30 ps in place of 0).
# In the functional mode those registers have 350 ps of setup slack at SS on D11. The SDC itself is unchanged.
# The scan inputs take the same allowance. They enter through an input buffer and the AND gate of each chain's
# head, and the chains' first flops lie anywhere on the trees. With no allowance, on D23, this stage's worst shift
# hold slack after repair was +3.9 ps, and sign-off found scan_in[1] 10.3 ps short at FF and 3.4 ps at TT on the
# routed layout (SO18). The allowance costs shift setup nothing that matters on the 10 ns test clock.
set input_hold_allowance 30
set late_inputs [get_ports {pl_data[*] pl_valid scan_in[*]}]
set_input_delay {*}$test_outside -min [expr {-$input_hold_allowance}] $late_inputs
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
