include = "signoff/frt.limits.toml"
design = "design.json"
patience = 4

[vars]
build = "build/frt"

[files]
synth = "$build/synth.v"
odb = "$build/final/frt.odb"
gds = "$build/final/frt.gds"

[[mode]]
name = "func"
sdc = ["constraints/frt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frt_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after synthesis, and the chains reach the scan ports only then"

# Drivers and loads at the block's edge, both modes
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# Tester timing in scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-aligned, so the byte offset is not decoded, and no writable field reaches above bit 11 of the write data"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_buffer0.write_gray[*]_reg", "u_elastic_buffer0.read_gray[*]_reg", "u_elastic_buffer1.write_gray[*]_reg", "u_elastic_buffer1.read_gray[*]_reg", "u_delivery_queue.write_gray[*]_reg", "u_delivery_queue.read_gray[*]_reg", "u_delivery_queue.write_flit_plus[1]_reg"]
reason = "Gray pointers of the elastic buffers and the delivery queue; the delivery queue's Gray write pointer is the Gray code of write_flit_plus minus 1, so its bit 0 always equals write_flit_plus[1], and synthesis merges the two registers"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.config_request_reg", "u_apb_regs.snapshot_request_reg", "u_core_regs.config_seen_reg", "u_core_regs.snapshot_seen_reg"]
reason = "request and acknowledge toggles of the configuration copy and the counter snapshot"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_reset_sync.stages[1]_reg", "u_rx0_reset_sync.stages[1]_reg", "u_rx1_reset_sync.stages[1]_reg", "u_rx_capture0.framed_reg", "u_rx_capture1.framed_reg"]
reason = "reset state of the host and receive domains and the receive domains' framing flags, seen by the core side as levels"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.snapshot_index[*]_reg", "u_apb_regs.config_replay_timeout[*]_reg", "u_apb_regs.config_correct_enable_reg", "u_core_regs.snapshot[*]_reg"]
reason = "held stable from before the request toggle until its acknowledge returns"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "host_rst_n", "apb_rst_n"]
reason = "reset pins, asynchronous, each into its own synchronisers with an asynchronous clear"
