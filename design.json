{
  "top": "dobby_txd",
  "files": [
    "rtl/txd_pkg.sv",
    "rtl/txd_clock_gate.sv",
    "rtl/txd_buffer.sv",
    "rtl/txd_sync.sv",
    "rtl/txd_reset_sync.sv",
    "rtl/txd_request.sv",
    "rtl/txd_tag.sv",
    "rtl/txd_slots.sv",
    "rtl/txd_pass_queue.sv",
    "rtl/txd_miss.sv",
    "rtl/txd_crossbar.sv",
    "rtl/txd_output.sv",
    "rtl/txd_pipeline.sv",
    "rtl/txd_decoder.sv",
    "rtl/txd_fill.sv",
    "rtl/txd_bank.sv",
    "rtl/txd_regs.sv",
    "rtl/txd_control.sv",
    "rtl/txd_bist.sv",
    "rtl/txd_tap.sv",
    "rtl/dobby_txd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "tck",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dobby_txd_tb",
    "files": [
      "tb/dobby_txd_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=decode_rgb8",
      "+test=decode_rgba8",
      "+test=conflicts",
      "+test=backpressure",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_tap",
      "+test=bist",
      "+test=bist_fail +macro_fault=bank[0]:0:1,bank[1]:9:0,bank[2]:18:1,bank[3]:27:0,bank[4]:36:1,bank[5]:45:0,bank[6]:54:1,bank[7]:63:0,array[0]:0:1,array[1]:15:0,array[2]:30:1,array[3]:45:0",
      "+test=hazards"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/etc2.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
