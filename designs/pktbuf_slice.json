{
  "top": "pktbuf_slice",
  "files": [
    "rtl/pktbuf_ecc_pkg.sv",
    "rtl/pktbuf_slice.sv",
    "rtl/pktbuf_bank_arbiter.sv",
    "rtl/pktbuf_write_queue.sv",
    "rtl/pktbuf_read_queue.sv",
    "rtl/pktbuf_bank.sv",
    "rtl/pktbuf_ecc_encode.sv",
    "rtl/pktbuf_ecc_correct.sv",
    "rtl/pktbuf_sram_256x128.sv",
    "rtl/pktbuf_sram_256x64.sv",
    "rtl/pktbuf_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pktbuf_tb",
    "files": [],
    "instance": "dut.u_slice0",
    "plusargs": []
  },
  "spec": null,
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pktbuf_slice.sdc"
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
