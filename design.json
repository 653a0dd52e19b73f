{
  "top": "txg",
  "files": [
    "rtl/txg_pkg.sv",
    "rtl/txg_sram_256x64.sv",
    "rtl/txg_clock_gate.sv",
    "rtl/txg_sync.sv",
    "rtl/txg_doorbell.sv",
    "rtl/txg_ctx_file.sv",
    "rtl/txg_prefetch.sv",
    "rtl/txg_window.sv",
    "rtl/txg_rd_master.sv",
    "rtl/txg_frag_sched_intake.sv",
    "rtl/txg_frag_sched_tags.sv",
    "rtl/txg_frag_sched_packets.sv",
    "rtl/txg_frag_sched_readout.sv",
    "rtl/txg_frag_sched_complete.sv",
    "rtl/txg_frag_sched.sv",
    "rtl/txg_pbuf.sv",
    "rtl/txg_aligner.sv",
    "rtl/txg_used.sv",
    "rtl/txg_ahb.sv",
    "rtl/txg_cfg_cdc.sv",
    "rtl/txg_cfg_regs.sv",
    "rtl/txg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.689,
      "target_ns": 0.689
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "txg_tb",
    "files": [
      "tb/txg_bench_pkg.sv",
      "tb/txg_tb_ahb_master.sv",
      "tb/txg_tb_port_check.sv",
      "tb/txg_tb_read_slave.sv",
      "tb/txg_tb_stream_sink.sv",
      "tb/txg_tb_write_slave.sv",
      "tb/txg_tb_writer_clock.sv",
      "tb/txg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=small",
      "+test=latency",
      "+test=chains",
      "+test=fragments",
      "+test=ring",
      "+test=drain",
      "+test=config",
      "+test=stress",
      "+test=resets",
      "+test=random_reset",
      "+test=idle"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/txg_ref.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/txg/setup.tcl",
    "sdc": [
      "constraints/txg_func.sdc"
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
