{
  "top": "mos",
  "files": [
    "rtl/mos_pkg.sv",
    "rtl/mos_clock_gate.sv",
    "rtl/mos_reset_sync.sv",
    "rtl/mos_clock_reset.sv",
    "rtl/mos_regs.sv",
    "rtl/mos_sram.sv",
    "rtl/mos_bank.sv",
    "rtl/mos_bank_arbiter.sv",
    "rtl/mos_cmac.sv",
    "rtl/mos_slots.sv",
    "rtl/mos_smooth.sv",
    "rtl/mos_work_array.sv",
    "rtl/mos_cordic.sv",
    "rtl/mos_rotation_lane.sv",
    "rtl/mos_jacobi.sv",
    "rtl/mos_score.sv",
    "rtl/mos_stream.sv",
    "rtl/mos.sv"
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
      "tb/mos_tb.sv"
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
      "+test=collisions"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mos_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/mos_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_detection_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
