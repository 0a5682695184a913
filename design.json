{
  "top": "frt",
  "files": [
    "rtl/frt_codec_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/ram_sp_256x128.sv",
    "rtl/ram_2c_64x64.sv",
    "rtl/ram_2c_128x64.sv",
    "rtl/crc64_step.sv",
    "rtl/fec_syndrome_step.sv",
    "rtl/secded_encoder.sv",
    "rtl/flit_encoder.sv",
    "rtl/slot_counter.sv",
    "rtl/rx_capture.sv",
    "rtl/elastic_buffer.sv",
    "rtl/rx_align.sv",
    "rtl/fec_decoder.sv",
    "rtl/crc_check.sv",
    "rtl/replay_buffer.sv",
    "rtl/flit_builder.sv",
    "rtl/replay_ctrl.sv",
    "rtl/tx_merge.sv",
    "rtl/tx_packer.sv",
    "rtl/delivery_queue.sv",
    "rtl/host_packer.sv",
    "rtl/apb_regs.sv",
    "rtl/core_regs.sv",
    "rtl/frt.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "rx_clk0", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "rx_clk1", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "host_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "apb_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "host_rst_n", "active": "low", "sync": false},
    {"port": "apb_rst_n", "active": "low", "sync": false}
  ],
  "bench": {"top": "frt_tb", "files": ["tb/frt_report.sv", "tb/frt_codec.sv", "tb/far_die.sv", "tb/frt_tb.sv"], "inc": [], "data": ["tests/cases"], "timescale": "1ns/1fs", "seconds": 40,
            "plusargs": ["+test=workload", "+test=errors", "+test=replay", "+test=backpressure", "+test=ppm +ppm=240 +seed=3", "+test=ppm +ppm=-240 +seed=6 +skew_ns=1.6", "+test=apb", "+test=resets +seed=1", "+test=resets +seed=2 +verilator+rand+reset+2", "+test=linkreset", "+test=minresets +seed=5 +verilator+rand+reset+2", "+test=stopclock +seed=6 +verilator+rand+reset+2"]},
  "spec": "doc/specification.rst",
  "model": "model/frt_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_64x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/frt_func.sdc"]},
  "goal": {"figure": "bench_tx_cycles_per_flit", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
