{
  "top": "atc_slice",
  "files": ["rtl/atc_pkg.sv", "rtl/atc_slice*.sv", "rtl/atc_clock_gate.sv", "rtl/atc_sram_64x256.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.909, "target_ns": 0.909}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "atc_slice_tb",
    "files": ["tb/atc_fault_pkg.sv", "tb/atc_slice_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=latency",
      "+test=workload",
      "+test=random +seed=1",
      "+test=ecc",
      "+test=stuck",
      "+test=release_full,scan_range",
      "+test=order,replay_hit",
      "+test=storm,starve",
      "+test=reset",
      "+test=wdis",
      "+test=busy",
      "+test=merge"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/atc_model.py",
  "macros": ["fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/atc_slice/config.mk", "sdc": ["constraints/atc_slice/func.sdc", "constraints/atc_slice/shift.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
