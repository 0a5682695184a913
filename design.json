{
  "top": "frt",
  "files": [],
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
  "bench": {"top": "frt_tb", "files": [], "inc": [], "data": ["tests/cases"], "seconds": 40, "plusargs": []},
  "spec": "doc/specification.rst",
  "model": "model/frt_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_64x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/frt_func.sdc"]},
  "goal": {"figure": "bench_tx_cycles_per_flit", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
