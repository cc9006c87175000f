{
  "top": "symi_de",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.149, "target_ns": 1.111},
    {"port": "host_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "host_rst_n", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/interface.rst",
  "model": "model/symi_de_model.py",
  "macros": ["fakeram_256x64", "fakeregfile_128x64", "fakeram7_128x64", "fakeram_32x46", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "cycles_per_descriptor", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
