{
  "top": "halimede_prc",
  "files": [
    "build/eco/src/rtl/pkg/prc_pkg.sv",
    "build/eco/src/rtl/common/*.sv",
    "build/eco/src/rtl/part/*.sv",
    "build/eco/src/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_bb",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "clk_fb",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_bb_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fb_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "halimede_tb",
    "files": [
      "build/eco/src/tb/models/fakeram_256x128.v",
      "build/eco/src/tb/models/fakeram7_256x256.v",
      "build/eco/src/tb/halimede_tb_pkg.sv",
      "build/eco/src/tb/halimede_tb_traffic.sv",
      "build/eco/src/tb/halimede_tb_feedback.sv",
      "build/eco/src/tb/halimede_tb_tap.sv",
      "build/eco/src/tb/halimede_tb_power.sv",
      "build/eco/src/tb/halimede_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=blocks",
      "+test=csi_race",
      "+test=chain_ready",
      "+test=skew",
      "+test=power",
      "+test=reset_bb",
      "+test=reset_fb",
      "+test=tap",
      "+test=swap",
      "+test=tap +sram_fault=u_part2 +sram_fault_ram=u_sram_b0_s1",
      "+test=tap +sram_fault=u_part1 +sram_fault_ram=u_sram_b1_s0 +sram_fault_value=1 +csi_fault=u_csi_hi"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/halimede_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "prc_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/halimede_prc/setup.tcl",
    "sdc": [
      "constraints/halimede_prc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bins_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
