{
  "top": "springsnail_upt",
  "files": [
    "rtl/upt_sync.sv",
    "rtl/upt_reset_sync.sv",
    "rtl/upt_clock_gate.sv",
    "rtl/upt_sram_256x32.sv",
    "rtl/upt_sram_512x32.sv",
    "rtl/upt_tdm_rx.sv",
    "rtl/upt_sample_fifo.sv",
    "rtl/upt_history.sv",
    "rtl/upt_corr_sched.sv",
    "rtl/upt_corr_lane.sv",
    "rtl/upt_corr_bank.sv",
    "rtl/upt_detector.sv",
    "rtl/upt_picker.sv",
    "rtl/upt_solver_sqrt.sv",
    "rtl/upt_solver_div.sv",
    "rtl/upt_solver_mul.sv",
    "rtl/upt_solver.sv",
    "rtl/upt_report_fifo.sv",
    "rtl/upt_regs.sv",
    "rtl/upt_apb_slave.sv",
    "rtl/springsnail_upt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10.1725,
      "target_ns": 10.1725
    },
    {
      "port": "tdm_bclk",
      "period_ns": 40.6901,
      "target_ns": 40.6901
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tdm_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "springsnail_upt_tb",
    "files": [
      "tb/springsnail_upt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=first_fix +duty=55",
      "+test=resets +duty=45 +seed=2",
      "+test=registers +seed=3 +verilator+rand+reset+2",
      "+test=apb_resets +seed=1",
      "+test=apb_resets +seed=2 +period_ns=11.6257",
      "+test=stall +seed=4",
      "+test=lost +seed=5",
      "+test=workload +period_ns=11.6257",
      "+test=track +duty=45 +period_ns=11.6257",
      "+test=resets +duty=55 +seed=6 +period_ns=11.6257",
      "+test=stall +seed=7 +period_ns=11.6257"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/upt_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/springsnail_upt_func.sdc"
    ]
  },
  "goal": {
    "figure": "block_turnaround_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
