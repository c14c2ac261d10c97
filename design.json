{
  "top": "gim_proxy",
  "files": ["rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "lclk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "gim_proxy_tb",
    "files": ["tb/gim_ref.sv", "tb/gim_proxy_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seeds=34,16,38 +reorder_seeds=11,12,13,14 +classes_seeds=15,16 +mix_seeds=17",
      "+test=latency",
      "+test=order +seed=1",
      "+test=violation +seed=2",
      "+test=starve +seed=3",
      "+test=reset_link +seed=4",
      "+test=reset_apb +seed=5",
      "+test=reset_both +seed=6",
      "+test=phase +seed=7",
      "+test=errors +seed=8",
      "+test=mgmt +seed=9",
      "+test=roundtrip +seed=10"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/gim_ref.sv",
  "macros": ["fakeram_256x64", "fakeram7_128x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_throughput_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
