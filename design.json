{
  "top": "pms",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk_syn", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_seq", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "clk_ring", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_syn_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_seq_n", "active": "low", "sync": false},
    {"port": "rst_ring_n", "active": "low", "sync": false}
  ],
  "bench": null,
  "spec": "doc/interface.rst",
  "model": "model/pms_model.py",
  "macros": ["fakeram7_256x34", "fakeram_256x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/pms_func.sdc"]},
  "goal": {"figure": "bench_sample_rate_gsps", "claimed": null},
  "lineage": {"kind": "own", "documents": ["A 1-Gb/s DDFS-based Baseband FDMA 8-Qubit Controller"]}
}
