{
  "top": "mos",
  "files": [
    "build/mos_lp/src/rtl/mos_pkg.sv",
    "build/mos_lp/src/rtl/mos_clock_gate.sv",
    "build/mos_lp/src/rtl/mos_reset_sync.sv",
    "build/mos_lp/src/rtl/mos_clock_reset.sv",
    "build/mos_lp/src/rtl/mos_regs.sv",
    "build/mos_lp/src/rtl/mos_sram.sv",
    "build/mos_lp/src/rtl/mos_bank.sv",
    "build/mos_lp/src/rtl/mos_bank_arbiter.sv",
    "build/mos_lp/src/rtl/mos_cmac.sv",
    "build/mos_lp/src/rtl/mos_slots.sv",
    "build/mos_lp/src/rtl/mos_smooth.sv",
    "build/mos_lp/src/rtl/mos_work_array.sv",
    "build/mos_lp/src/rtl/mos_cordic.sv",
    "build/mos_lp/src/rtl/mos_rotation_lane.sv",
    "build/mos_lp/src/rtl/mos_jacobi.sv",
    "build/mos_lp/src/rtl/mos_score.sv",
    "build/mos_lp/src/rtl/mos_stream.sv",
    "build/mos_lp/src/rtl/mos.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mos_tb",
    "files": [
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "build/metal/src/tb/mos_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=scenes",
      "+test=slots_full",
      "+test=resets +part=0",
      "+test=resets +part=1",
      "+test=resets +part=2",
      "+test=framing",
      "+test=regs",
      "+test=interrupts",
      "+test=collisions",
      "+test=limits"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mos_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/lp.mk",
    "sdc": [
      "constraints/mos_func.sdc"
    ]
  },
  "goal": {
    "figure": "power_mw",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
