{
  "top": "txd",
  "files": [
    "build/clear/src/rtl/txd_pkg.sv",
    "build/clear/src/rtl/txd_sram.sv",
    "build/clear/src/rtl/txd_clock_gate.sv",
    "build/clear/src/rtl/txd_sync.sv",
    "build/clear/src/rtl/txd_reset_sync.sv",
    "build/clear/src/rtl/txd_req.sv",
    "build/clear/src/rtl/txd_tag.sv",
    "build/clear/src/rtl/txd_missq.sv",
    "build/clear/src/rtl/txd_fe_trit.sv",
    "build/clear/src/rtl/txd_fe_quint.sv",
    "build/clear/src/rtl/txd_fe_fetch_queue.sv",
    "build/clear/src/rtl/txd_fe_header.sv",
    "build/clear/src/rtl/txd_fe_color.sv",
    "build/clear/src/rtl/txd_fe_endpoint.sv",
    "build/clear/src/rtl/txd_fe_weight.sv",
    "build/clear/src/rtl/txd_fe.sv",
    "build/clear/src/rtl/txd_block_buffer.sv",
    "build/clear/src/rtl/txd_lane.sv",
    "build/clear/src/rtl/txd_store_request.sv",
    "build/clear/src/rtl/txd_store_arbiter.sv",
    "build/clear/src/rtl/txd_store_fill.sv",
    "build/clear/src/rtl/txd_store_bank.sv",
    "build/clear/src/rtl/txd_store_crossbar.sv",
    "build/clear/src/rtl/txd_store_queue.sv",
    "build/clear/src/rtl/txd_store.sv",
    "build/clear/src/rtl/txd_ring.sv",
    "build/clear/src/rtl/txd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.87,
      "target_ns": 0.87
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "txd_tb",
    "files": [
      "build/clear/src/tb/txd_tb_pkg.sv",
      "build/clear/src/tb/txd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=snapshot +seed=2",
      "+test=decode",
      "+test=merge",
      "+test=banks",
      "+test=novictim",
      "+test=reset_core",
      "+test=reset_core +period_ns=10",
      "+test=reset_ring",
      "+test=ring",
      "+test=protocol"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/txd_model.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/txd/config.tcl",
    "sdc": [
      "constraints/txd_func.sdc"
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
