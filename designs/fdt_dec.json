{
  "top": "fdt_dec",
  "files": [
    "rtl/fdt_clk_gate.sv",
    "rtl/fdt_clk_mux.sv",
    "rtl/fdt_dec.sv",
    "rtl/fdt_dec_compact.sv",
    "rtl/fdt_dec_credit.sv",
    "rtl/fdt_dec_extract.sv",
    "rtl/fdt_dec_header.sv",
    "rtl/fdt_dec_ingress.sv",
    "rtl/fdt_dec_lane_queue.sv",
    "rtl/fdt_dec_lane_write.sv",
    "rtl/fdt_dec_out.sv",
    "rtl/fdt_dec_stats.sv",
    "rtl/fdt_half_div.sv",
    "rtl/fdt_reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fdt_dec_tb",
    "files": [
      "tb/fdt_ref_model.sv",
      "tb/fdt_tb_traffic.sv",
      "tb/fdt_dec_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=layouts",
      "+test=bursts",
      "+test=framing",
      "+test=resets",
      "+test=stats",
      "+test=bound",
      "+test=open_flit"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/fdt_ref_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/fdt_dec/config.mk",
    "sdc": [
      "constraints/fdt_dec.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
