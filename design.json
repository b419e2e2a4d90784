{
  "top": "potoroo_dnr",
  "files": [
    "rtl/dnr_clock_gate.sv",
    "rtl/dnr_pipe_reg.sv",
    "rtl/dnr_sync.sv",
    "rtl/dnr_event_sync.sv",
    "rtl/dnr_reset_sync.sv",
    "rtl/dnr_sram_256x64.sv",
    "rtl/dnr_sram_256x32.sv",
    "rtl/dnr_ring_node.sv",
    "rtl/dnr_config.sv",
    "rtl/dnr_stream_in.sv",
    "rtl/dnr_pipe_control.sv",
    "rtl/dnr_cordic.sv",
    "rtl/dnr_phase.sv",
    "rtl/dnr_unwrap.sv",
    "rtl/dnr_line_buffer.sv",
    "rtl/dnr_window.sv",
    "rtl/dnr_slice_window.sv",
    "rtl/dnr_weight.sv",
    "rtl/dnr_weight_sum.sv",
    "rtl/dnr_accumulate.sv",
    "rtl/dnr_reciprocal.sv",
    "rtl/dnr_normalize.sv",
    "rtl/dnr_stream_out.sv",
    "rtl/potoroo_dnr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "potoroo_dnr_tb",
    "files": [
      "tb/potoroo_dnr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=widths",
      "+test=backtoback",
      "+test=config +access",
      "+test=reset +commit_reset",
      "+test=framing",
      "+test=stalls +seed=3 +vec=workload",
      "+test=stalls +seed=4 +vec=framing",
      "+test=skid",
      "+test=fullsize"
    ],
    "defines": [
      "DNR_MACRO_PINS"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dnr_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/potoroo_dnr_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
