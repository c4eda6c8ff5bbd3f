{
  "top": "terek_dce",
  "files": [
    "build/eco1/rtl/dce_sync.sv",
    "build/eco1/rtl/dce_sram_bank.sv",
    "build/eco1/rtl/dce_sram_im2col.sv",
    "build/eco1/rtl/dce_sram_weight.sv",
    "build/eco1/rtl/dce_pe.sv",
    "build/eco1/rtl/dce_ctrl.sv",
    "build/eco1/rtl/dce_apb.sv",
    "build/eco1/rtl/dce_addrgen.sv",
    "build/eco1/rtl/dce_arbiter.sv",
    "build/eco1/rtl/dce_rob.sv",
    "build/eco1/rtl/dce_featbuf.sv",
    "build/eco1/rtl/dce_interp.sv",
    "build/eco1/rtl/dce_array.sv",
    "build/eco1/rtl/dce_requant.sv",
    "build/eco1/rtl/terek_dce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.842,
      "target_ns": 0.842
    },
    {
      "port": "apb_pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "terek_dce_tb",
    "files": [
      "build/eco1/tb/tb_apb_master.sv",
      "build/eco1/tb/tb_port_checker.sv",
      "build/eco1/tb/tb_stream_sink.sv",
      "build/eco1/tb/tb_stream_source.sv",
      "build/eco1/tb/terek_dce_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=edges",
      "+test=extremes",
      "+test=raw",
      "+test=backpressure",
      "+test=fillstall",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=start_status",
      "+test=error_phase"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/model/dce_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "taps_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Custom Optimization Algorithms for Efficient Hardware Implementation, Section 6.2.4"
    ]
  }
}
