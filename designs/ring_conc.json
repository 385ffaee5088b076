{
  "top": "ring_conc",
  "files": [
    "rtl/break_locator.sv",
    "rtl/clock_gate.sv",
    "rtl/cmd_queue.sv",
    "rtl/hist_writer.sv",
    "rtl/hop_tracker.sv",
    "rtl/interp_lane.sv",
    "rtl/ring_conc.sv",
    "rtl/ring_rx.sv",
    "rtl/ring_tx.sv",
    "rtl/sram_512x32.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_ring",
      "period_ns": 33.333,
      "target_ns": 33.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "vbc_hub_tb",
    "files": [
      "rtl/arm_stats.sv",
      "rtl/axil_regs.sv",
      "rtl/clock_gen.sv",
      "rtl/clock_mux.sv",
      "rtl/cmd_dist.sv",
      "rtl/rec_buffer.sv",
      "rtl/reset_ctrl.sv",
      "rtl/sram_256x32.sv",
      "rtl/sync_cell.sv",
      "rtl/timebase.sv",
      "rtl/vbc_hub.sv",
      "rtl/vc_port.sv",
      "tb/vbc_hub_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_ring0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=break",
      "+test=errors",
      "+test=stale",
      "+test=backpressure",
      "+test=back_to_back",
      "+test=commands",
      "+test=axi",
      "+test=resets",
      "+test=clocks",
      "+test=scan"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hub.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/ring_conc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_interp_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
