{
  "top": "vbc_hub",
  "files": [
    "build/r23/src/rtl/arm_stats.sv",
    "build/r23/src/rtl/axil_regs.sv",
    "build/r23/src/rtl/break_locator.sv",
    "build/r23/src/rtl/clock_gate.sv",
    "build/r23/src/rtl/clock_gen.sv",
    "build/r23/src/rtl/clock_mux.sv",
    "build/r23/src/rtl/cmd_dist.sv",
    "build/r23/src/rtl/cmd_queue.sv",
    "build/r23/src/rtl/hist_writer.sv",
    "build/r23/src/rtl/hop_tracker.sv",
    "build/r23/src/rtl/interp_lane.sv",
    "build/r23/src/rtl/rec_buffer.sv",
    "build/r23/src/rtl/reset_ctrl.sv",
    "build/r23/src/rtl/ring_conc.sv",
    "build/r23/src/rtl/ring_rx.sv",
    "build/r23/src/rtl/ring_tx.sv",
    "build/r23/src/rtl/sram_256x32.sv",
    "build/r23/src/rtl/sram_512x32.sv",
    "build/r23/src/rtl/sync_cell.sv",
    "build/r23/src/rtl/timebase.sv",
    "build/r23/src/rtl/vbc_hub.sv",
    "build/r23/src/rtl/vc_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "clk_scan",
      "period_ns": 40.0,
      "target_ns": 40.0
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
      "build/r23/src/tb/vbc_hub_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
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
    "ring_conc",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/vbc_hub_133.func.sdc"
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
