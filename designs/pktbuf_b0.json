{
  "top": "pktbuf",
  "files": [
    "build/b0/rtl/pktbuf_config_pkg.sv",
    "build/b0/rtl/pktbuf_ecc_pkg.sv",
    "build/b0/rtl/pktbuf.sv",
    "build/b0/rtl/pktbuf_apb_core.sv",
    "build/b0/rtl/pktbuf_apb_regs.sv",
    "build/b0/rtl/pktbuf_bank.sv",
    "build/b0/rtl/pktbuf_bank_arbiter.sv",
    "build/b0/rtl/pktbuf_clock_gate.sv",
    "build/b0/rtl/pktbuf_ecc_correct.sv",
    "build/b0/rtl/pktbuf_ecc_encode.sv",
    "build/b0/rtl/pktbuf_fifo.sv",
    "build/b0/rtl/pktbuf_first_one.sv",
    "build/b0/rtl/pktbuf_free_engine.sv",
    "build/b0/rtl/pktbuf_handle_table.sv",
    "build/b0/rtl/pktbuf_last_one.sv",
    "build/b0/rtl/pktbuf_page_alloc.sv",
    "build/b0/rtl/pktbuf_rd_engine.sv",
    "build/b0/rtl/pktbuf_rd_return.sv",
    "build/b0/rtl/pktbuf_read_queue.sv",
    "build/b0/rtl/pktbuf_refcount.sv",
    "build/b0/rtl/pktbuf_reset_sync.sv",
    "build/b0/rtl/pktbuf_rf_128x64.sv",
    "build/b0/rtl/pktbuf_round_robin.sv",
    "build/b0/rtl/pktbuf_skid.sv",
    "build/b0/rtl/pktbuf_slice.sv",
    "build/b0/rtl/pktbuf_sram_256x128.sv",
    "build/b0/rtl/pktbuf_sram_256x64.sv",
    "build/b0/rtl/pktbuf_sync.sv",
    "build/b0/rtl/pktbuf_wr_engine.sv",
    "build/b0/rtl/pktbuf_write_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pktbuf_tb",
    "files": [
      "tb/pktbuf_tb_pkg.sv",
      "tb/pktbuf_tb_source.sv",
      "tb/pktbuf_tb_publish_sink.sv",
      "tb/pktbuf_tb_queue_manager.sv",
      "tb/pktbuf_tb_egress.sv",
      "tb/pktbuf_tb_read_checker.sv",
      "tb/pktbuf_tb_apb.sv",
      "tb/pktbuf_tb.sv"
    ],
    "plusargs": [
      "+test=workload",
      "+test=mixed_sizes",
      "+test=backpressure +then=credit_edge",
      "+test=multicast +then=reset_held_updates",
      "+test=read_race +then=free_behind_read",
      "+test=bank_conflict",
      "+test=ecc +then=apb_reset_release",
      "+test=core_reset +then=apb_reset_short_pulse",
      "+test=apb_reset +then=apb_reset_abandon",
      "+test=exhaustion",
      "+test=contention",
      "+test=backpressure +seed=3 +sram_faults=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pktbuf_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "pktbuf_slice",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pktbuf.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
