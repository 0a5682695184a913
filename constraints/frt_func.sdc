set_units -time ps -capacitance fF

# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name rx_clk0 -period 1000 [get_ports rx_clk0]
create_clock -name rx_clk1 -period 1000 [get_ports rx_clk1]
create_clock -name host_clk -period 1000 [get_ports host_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds the test controls low, so clock gates follow their enables and the reset synchronisers are in use.
set_case_analysis 0 [get_ports test_mode]
# Functional mode holds scan enable low, so flops load their functional data.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVE AND LOAD
set clock_ports [get_ports {core_clk rx_clk0 rx_clk1 host_clk apb_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The macros have a typical view only, so they carry 10% on each side.
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

source /opt/signoff/sdc.tcl

# PHY RECEIVE
# Data count from the forwarded clock at its pin and are captured on its falling edge inside.
set rx_ports0 [get_ports {rx_data0[*] rx_valid0}]
set rx_ports1 [get_ports {rx_data1[*] rx_valid1}]
set_input_delay -clock rx_clk0 -max 400 $rx_ports0
set_input_delay -clock rx_clk0 -min 100 $rx_ports0
set_input_delay -clock rx_clk1 -max 400 $rx_ports1
set_input_delay -clock rx_clk1 -min 100 $rx_ports1

# PHY TRANSMIT
set core_outside [at_mean_arrival core_clk]
set tx_ports [get_ports {tx_data0[*] tx_data1[*] tx_valid0 tx_valid1}]
set_output_delay {*}$core_outside -max 400 $tx_ports
set_output_delay {*}$core_outside -min 0 $tx_ports

# PROTOCOL LAYER
set pl_inputs [get_ports {pl_data[*] pl_valid}]
set_input_delay {*}$core_outside -max 450 $pl_inputs
set_input_delay {*}$core_outside -min 0 $pl_inputs
set_output_delay {*}$core_outside -max 450 [get_ports pl_ready]
set_output_delay {*}$core_outside -min 0 [get_ports pl_ready]

# HOST
set host_outside [at_mean_arrival host_clk]
set host_outputs [get_ports {host_data[*] host_ecc[*] host_valid}]
set_output_delay {*}$host_outside -max 450 $host_outputs
set_output_delay {*}$host_outside -min 0 $host_outputs
set_input_delay {*}$host_outside -max 500 [get_ports host_ready]
set_input_delay {*}$host_outside -min 0 [get_ports host_ready]

# APB
set apb_outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# RESETS
# The reset pins are asynchronous and reach only the synchronisers' set and clear pins, so their paths are bounded
# like a crossing and have no hold check.
set reset_ports [get_ports {core_rst_n host_rst_n apb_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
# Asynchronous reset pins have no hold relation to any clock.
set_false_path -hold -from $reset_ports

# CROSSINGS
# Every crossing lands on the first stage of a sync_2ff or on a register that a synchronised handshake
# qualifies. Each is bounded to one core period with clock latency ignored, and none has a hold check.

# ELASTIC BUFFERS
set eb0_write_sync [get_pins {u_elastic_buffer0/write_pointer_sync/meta*/D}]
set eb1_write_sync [get_pins {u_elastic_buffer1/write_pointer_sync/meta*/D}]
set eb0_read_sync [get_pins {u_elastic_buffer0/read_pointer_sync/meta*/D}]
set eb1_read_sync [get_pins {u_elastic_buffer1/read_pointer_sync/meta*/D}]
set eb0_running_sync [get_pins {u_elastic_buffer0/rx_running_sync/meta*/D}]
set eb1_running_sync [get_pins {u_elastic_buffer1/rx_running_sync/meta*/D}]
set eb0_framed_sync [get_pins {u_elastic_buffer0/rx_framed_sync/meta*/D}]
set eb1_framed_sync [get_pins {u_elastic_buffer1/rx_framed_sync/meta*/D}]
# Gray write pointer of module 0, rx_clk0 to core_clk: one bit changes per flit, so skew between bits is bounded instead.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk0] -to $eb0_write_sync
# Gray write pointer of module 0: an asynchronous capture has no hold relation.
set_false_path -hold -from [get_clocks rx_clk0] -to $eb0_write_sync
# Gray write pointer of module 1, rx_clk1 to core_clk: one bit changes per flit, so skew between bits is bounded instead.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk1] -to $eb1_write_sync
# Gray write pointer of module 1: an asynchronous capture has no hold relation.
set_false_path -hold -from [get_clocks rx_clk1] -to $eb1_write_sync
# Gray read pointer of module 0, core_clk to rx_clk0: one bit changes per flit, so skew between bits is bounded instead.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $eb0_read_sync
# Gray read pointer of module 0: an asynchronous capture has no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to $eb0_read_sync
# Gray read pointer of module 1, core_clk to rx_clk1: one bit changes per flit, so skew between bits is bounded instead.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $eb1_read_sync
# Gray read pointer of module 1: an asynchronous capture has no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to $eb1_read_sync
# Receive reset level of module 0 into core_clk, a single bit through a synchroniser.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk0] -to $eb0_running_sync
# Receive reset level of module 0: an asynchronous capture has no hold relation.
set_false_path -hold -from [get_clocks rx_clk0] -to $eb0_running_sync
# Receive reset level of module 1 into core_clk, a single bit through a synchroniser.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk1] -to $eb1_running_sync
# Receive reset level of module 1: an asynchronous capture has no hold relation.
set_false_path -hold -from [get_clocks rx_clk1] -to $eb1_running_sync
# Framing flag of module 0 into core_clk, a single bit through a synchroniser.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk0] -to $eb0_framed_sync
# Framing flag of module 0: an asynchronous capture has no hold relation.
set_false_path -hold -from [get_clocks rx_clk0] -to $eb0_framed_sync
# Framing flag of module 1 into core_clk, a single bit through a synchroniser.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk1] -to $eb1_framed_sync
# Framing flag of module 1: an asynchronous capture has no hold relation.
set_false_path -hold -from [get_clocks rx_clk1] -to $eb1_framed_sync

# DELIVERY QUEUE
set dq_write_sync [get_pins {u_delivery_queue/write_pointer_sync/meta*/D}]
set dq_read_sync [get_pins {u_delivery_queue/read_pointer_sync/meta*/D}]
set dq_host_reset_sync [get_pins {u_delivery_queue/host_reset_sync/meta*/D}]
# Gray write pointer, core_clk to host_clk: one bit changes per flit, so skew between bits is bounded instead.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $dq_write_sync
# Gray write pointer into host_clk: an asynchronous capture has no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to $dq_write_sync
# Gray read pointer, host_clk to core_clk: one bit changes per flit, so skew between bits is bounded instead.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks host_clk] -to $dq_read_sync
# Gray read pointer into core_clk: an asynchronous capture has no hold relation.
set_false_path -hold -from [get_clocks host_clk] -to $dq_read_sync
# Host reset level into core_clk, a single bit through a synchroniser.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks host_clk] -to $dq_host_reset_sync
# Host reset level into core_clk: an asynchronous capture has no hold relation.
set_false_path -hold -from [get_clocks host_clk] -to $dq_host_reset_sync

# CONFIGURATION AND COUNTER HANDSHAKES
set config_request_sync [get_pins {u_core_regs/u_config_request_sync/meta*/D}]
set snapshot_request_sync [get_pins {u_core_regs/u_snapshot_request_sync/meta*/D}]
set config_ack_sync [get_pins {u_apb_regs/u_config_ack_sync/meta*/D}]
set snapshot_ack_sync [get_pins {u_apb_regs/u_snapshot_ack_sync/meta*/D}]
set config_copy [get_pins {u_core_regs/cfg_*/D}]
set snapshot_select [get_pins {u_core_regs/snapshot*_reg/D}]
set snapshot_read [get_pins {u_apb_regs/read_data*/D}]
# Configuration request toggle, apb_clk to core_clk, a single bit through a synchroniser.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to $config_request_sync
# Configuration request toggle: an asynchronous capture has no hold relation.
set_false_path -hold -from [get_clocks apb_clk] -to $config_request_sync
# Snapshot request toggle, apb_clk to core_clk, a single bit through a synchroniser.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to $snapshot_request_sync
# Snapshot request toggle: an asynchronous capture has no hold relation.
set_false_path -hold -from [get_clocks apb_clk] -to $snapshot_request_sync
# Configuration acknowledge toggle, core_clk to apb_clk, a single bit through a synchroniser.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $config_ack_sync
# Configuration acknowledge toggle: an asynchronous capture has no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to $config_ack_sync
# Snapshot acknowledge toggle, core_clk to apb_clk, a single bit through a synchroniser.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $snapshot_ack_sync
# Snapshot acknowledge toggle: an asynchronous capture has no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to $snapshot_ack_sync
# Configuration values, held in apb_clk from the request until the acknowledge, copied once the request is synchronised.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to $config_copy
# Configuration values are stable at the copy, so there is no hold relation.
set_false_path -hold -from [get_clocks apb_clk] -to $config_copy
# Counter index, held in apb_clk with the snapshot request, used once the request is synchronised.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to $snapshot_select
# Counter index is stable at its use, so there is no hold relation.
set_false_path -hold -from [get_clocks apb_clk] -to $snapshot_select
# Snapshot word, held in core_clk from the acknowledge, read once the acknowledge is synchronised.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $snapshot_read
# Snapshot word is stable at the read, so there is no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to $snapshot_read
