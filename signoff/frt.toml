include = "signoff/frt.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/frt/synth/frt.v"
odb = "build/frt/final/frt.odb"
gds = "build/frt/final/frt.gds"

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
