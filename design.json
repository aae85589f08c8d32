{
  "top": "sesia_fcp",
  "files": [
    "rtl/fcp_ecc_pkg.sv",
    "rtl/fcp_clock_mux.sv",
    "rtl/fcp_clock_gate.sv",
    "rtl/fcp_sync.sv",
    "rtl/fcp_reset_sync.sv",
    "rtl/fcp_sram_256x128.sv",
    "rtl/fcp_sram_256x64.sv",
    "rtl/fcp_sram_256x34.sv",
    "rtl/fcp_sram_256x32.sv",
    "rtl/fcp_clock_gen.sv",
    "rtl/fcp_regs.sv",
    "rtl/fcp_slot_tracker.sv",
    "rtl/fcp_calendar.sv",
    "rtl/fcp_ingress.sv",
    "rtl/fcp_queue_manager.sv",
    "rtl/fcp_packet_buffer.sv",
    "rtl/fcp_pacing.sv",
    "rtl/fcp_backlog.sv",
    "rtl/fcp_egress.sv",
    "rtl/sesia_fcp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "scan_clk",
      "period_ns": null,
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
      "port": "half_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "qtr_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sesia_fcp_tb",
    "files": [
      "tb/fcp_reference_model.sv",
      "tb/sesia_fcp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core,clear_waiting",
      "+test=reset_half,reset_assert",
      "+test=reset_qtr,reset_edges,chip_reset_edges",
      "+test=reset_min,sync_first",
      "+test=resync",
      "+test=ecc,tag_discard",
      "+test=swap,reset_write",
      "+test=pacing,credit_order,credit_walk,walk_reads",
      "+test=credits,ring_share",
      "+test=axi,reset_pacing",
      "+test=timejump,cut_packet,disable_close"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/fcp_reference_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sesia_fcp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
