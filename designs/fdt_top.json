{
  "top": "fdt_top",
  "files": [
    "rtl/fdt_bound_copy.sv",
    "rtl/fdt_capture.sv",
    "rtl/fdt_capture_buffer.sv",
    "rtl/fdt_capture_fifo.sv",
    "rtl/fdt_capture_packer.sv",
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
    "rtl/fdt_kind_copy.sv",
    "rtl/fdt_link.sv",
    "rtl/fdt_link_counter.sv",
    "rtl/fdt_qtr_div.sv",
    "rtl/fdt_regs.sv",
    "rtl/fdt_reset_copy.sv",
    "rtl/fdt_reset_sync.sv",
    "rtl/fdt_sram_rf128x64.sv",
    "rtl/fdt_sram_sp256x256.sv",
    "rtl/fdt_sync.sv",
    "rtl/fdt_top.sv",
    "rtl/fdt_tracker.sv",
    "rtl/fdt_tracker_age.sv",
    "rtl/fdt_tracker_bank.sv",
    "rtl/fdt_tracker_compare.sv",
    "rtl/fdt_tracker_drain.sv",
    "rtl/fdt_tracker_group.sv",
    "rtl/fdt_tracker_valid.sv",
    "rtl/fdt_trigger.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fdt_tb",
    "files": [
      "tb/macros/fakeram7_256x256.sv",
      "tb/macros/fakeregfile_128x64.sv",
      "tb/fdt_ref_model.sv",
      "tb/fdt_tb_traffic.sv",
      "tb/fdt_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency,trigger_behind_flit",
      "+test=resets",
      "+test=record_port",
      "+test=div_sync,hold_due",
      "+test=bursts,hold_order",
      "+test=tracker,hold_lists",
      "+test=capture_burst16,capture_burst",
      "+test=apb,hold_capacity,bank_issue",
      "+test=model_cases,order_reuse,order_overtake,order_stall,order_backlog,rate_behind_burst",
      "+test=bank_conflicts",
      "+test=limits"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/fdt_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x256",
    "fdt_dec"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fdt_top/config.mk",
    "sdc": [
      "constraints/fdt_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
