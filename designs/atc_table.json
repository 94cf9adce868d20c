{
  "top": "atc_table",
  "files": ["rtl/atc_pkg.sv", "rtl/atc_table*.sv", "rtl/atc_clock_gate.sv", "rtl/atc_sram_64x256.sv", "rtl/atc_sram_256x128.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.909, "target_ns": 0.909}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "atc_table_tb",
    "files": ["tb/atc_fault_pkg.sv", "tb/atc_table_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=walks +seed=1",
      "+test=ecc",
      "+test=fairness",
      "+test=hold",
      "+test=release",
      "+test=level1",
      "+test=reset",
      "+test=readback"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/atc_model.py",
  "macros": ["fakeram7_64x256", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/atc_table/config.mk", "sdc": ["constraints/atc_table/func.sdc", "constraints/atc_table/shift.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
