{"top": "ldl_preprocessor", "files": [], "inc": [],
 "clocks": [{"port": "core_clk", "period_ns": 1.041667, "target_ns": 1.041667},
            {"port": "fabric_clk", "period_ns": 2.5, "target_ns": 2.5}],
 "reset": {"port": "core_rst_n", "active": "low", "sync": false},
 "more_resets": [{"port": "fabric_rst_n", "active": "low", "sync": false}],
 "bench": {"top": "ldl_preprocessor_tb", "files": [], "inc": [], "data": ["tests/cases"], "seconds": 40,
           "plusargs": ["+test=workload"]},
 "spec": "doc/specification.rst", "model": "model/ldl_model.py", "macros": ["fakeram7_64x256", "fakeregfile_128x64"],
 "platform": "asap7",
 "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
 "goal": {"figure": "bench_eighth_cycles", "claimed": null}, "lineage": {"kind": "own", "documents": ["QRD Architecture Using the Modified ILMGS Algorithm for MIMO Systems"]}}
