{
  "top": "olr_tile",
  "files": ["rtl/olr_pkg.sv", "rtl/olr_clock_gate.sv", "rtl/olr_pair.sv", "rtl/olr_tile_config.sv", "rtl/olr_tile.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "olr_tile_tb", "files": ["tb/olr_tile_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 10,
            "plusargs": ["+test=vectors", "+test=control", "+test=pairs", "+test=reset"]},
  "spec": "doc/specification.rst",
  "model": "model/olr_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/olr_tile.func.sdc"]},
  "goal": {"figure": "bench_tile_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
