{
  "top": "mbr",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/bank_sram.sv",
    "rtl/buffer_sram.sv",
    "rtl/spare_group.sv",
    "rtl/spare_logic_group.sv",
    "rtl/desc_queue.sv",
    "rtl/write_xbar.sv",
    "rtl/index_map.sv",
    "rtl/raster_reader.sv",
    "rtl/avail_unit.sv",
    "rtl/fetch_sched.sv",
    "rtl/reasm_buffer.sv",
    "rtl/recon_out.sv",
    "rtl/mbr_regs.sv",
    "rtl/mbr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "pclk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "mbr_tb",
    "files": [
      "tb/mbr_tb_pkg.sv",
      "tb/axi_read_slave.sv",
      "tb/mbr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=contention",
      "+test=drops",
      "+test=skip",
      "+test=modes",
      "+test=resets +verilator+rand+reset+2",
      "+test=sweep",
      "+test=skip_resets",
      "+test=cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mbr_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/mbr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mb_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
