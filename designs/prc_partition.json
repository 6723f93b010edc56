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
    "files": ["rtl/common/*.sv", "rtl/top/*.sv", "tb/models/fakeram_256x128.v", "tb/models/fakeram7_256x256.v",
              "tb/halimede_tb_pkg.sv", "tb/halimede_tb_traffic.sv", "tb/halimede_tb_feedback.sv",
              "tb/halimede_tb_tap.sv", "tb/halimede_tb_power.sv", "tb/halimede_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": ["+test=workload", "+test=blocks", "+test=csi_race", "+test=chain_ready", "+test=skew",
                 "+test=power", "+test=reset_bb", "+test=reset_fb", "+test=tap", "+test=swap",
                 "+test=tap +sram_fault=u_part2 +sram_fault_ram=u_sram_b0_s1", "+test=tap +sram_fault=u_part1 +sram_fault_ram=u_sram_b1_s0 +sram_fault_value=1 +csi_fault=u_csi_hi"]
  },
  "spec": "doc/spec.rst",
  "model": "model/halimede_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/prc_partition/setup.tcl", "sdc": ["constraints/prc_partition/func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
