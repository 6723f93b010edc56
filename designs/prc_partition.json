{
  "top": "prc_partition",
  "files": ["rtl/pkg/prc_pkg.sv", "rtl/common/prc_clock_gate.sv", "rtl/common/prc_sram_256x128.sv", "rtl/part/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_bb", "period_ns": 0.709, "target_ns": 0.709}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "halimede_tb",
    "files": ["rtl/common/*.sv", "rtl/top/*.sv", "tb/models/*.v", "tb/*.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "model/halimede_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/prc_partition/setup.tcl", "sdc": ["constraints/prc_partition/func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
