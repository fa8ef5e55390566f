{
  "top": "nlc",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "clk_cfg", "period_ns": 1.818, "target_ns": 1.818},
    {"port": "clk_scan", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_cfg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "nlc_tb",
    "files": ["tb/nlc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=map_counts",
      "+test=closed_loop",
      "+test=one_entry",
      "+test=saturation",
      "+test=ill",
      "+test=gaps",
      "+test=stall",
      "+test=resets",
      "+test=axi",
      "+test=commit",
      "+test=test_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/nlc_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_128x64", "fakeram7_256x32", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_record_cycles", "claimed": 10752},
  "lineage": {"kind": "own", "documents": []}
}
