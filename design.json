{
  "top": "atc_top",
  "files": ["rtl/atc_pkg.sv", "rtl/*.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.909, "target_ns": 0.909}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "atc_top_tb",
    "files": ["tb/atc_fault_pkg.sv", "tb/atc_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=workload",
      "+test=release",
      "+test=ecc",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=order,stale",
      "+test=storm,starve",
      "+test=sweep",
      "+test=correct"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/atc_model.py",
  "macros": ["fakeram7_64x256", "fakeram_256x128", "atc_slice", "atc_table"],
  "platform": "asap7",
  "flow": {"config": "flow/atc_top/config.mk", "sdc": ["constraints/atc_top/func.sdc", "constraints/atc_top/shift.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
