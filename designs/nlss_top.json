{
  "top": "nlss_top",
  "files": [
    "rtl/nlss_clock_gate.v",
    "rtl/nlss_sram_256x64.v",
    "rtl/nlss_skid_buffer.v",
    "rtl/nlss_diff_control.v",
    "rtl/nlss_diff_linebuf.v",
    "rtl/nlss_diff_window.v",
    "rtl/nlss_diff_smooth.v",
    "rtl/nlss_diff_gradient.v",
    "rtl/nlss_diff_conductance.v",
    "rtl/nlss_diff_update.v",
    "rtl/nlss_diffusion.v",
    "rtl/nlss_reset_sync.v",
    "rtl/nlss_clock_reset.v",
    "rtl/nlss_sram_256x34.v",
    "rtl/nlss_regfile_64x64.v",
    "rtl/nlss_stream_stage.v",
    "rtl/nlss_regs.v",
    "rtl/nlss_sequencer.v",
    "rtl/nlss_router.v",
    "rtl/nlss_histogram.v",
    "rtl/nlss_detector.v",
    "rtl/nlss_candidate_fifo.v",
    "rtl/nlss_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "reg_clk",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nlss_tb",
    "files": [
      "tb/nlss_stream_rules.sv",
      "tb/nlss_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=frame",
      "+test=bypass",
      "+test=idle",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2 +case=bypass",
      "+test=sizes",
      "+test=cameras",
      "+test=crossing",
      "+test=reset_core +seed=1",
      "+test=reset_reg +seed=2",
      "+test=reset_both +seed=3 +verilator+rand+reset+2 +verilator+seed+3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/nlss_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeregfile_64x64",
    "nlss_diffusion"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/nlss_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
