{
  "top": "ring_conc",
  "files": [
    "build/eco/src/rtl/break_locator.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/cmd_queue.sv",
    "build/eco/src/rtl/hist_writer.sv",
    "build/eco/src/rtl/hop_tracker.sv",
    "build/eco/src/rtl/interp_lane.sv",
    "build/eco/src/rtl/ring_conc.sv",
    "build/eco/src/rtl/ring_rx.sv",
    "build/eco/src/rtl/ring_tx.sv",
    "build/eco/src/rtl/sram_512x32.sv"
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
      "build/r2/src/rtl/arm_stats.sv",
      "build/r2/src/rtl/axil_regs.sv",
      "build/r2/src/rtl/clock_gen.sv",
      "build/r2/src/rtl/clock_mux.sv",
      "build/r2/src/rtl/cmd_dist.sv",
      "build/r2/src/rtl/rec_buffer.sv",
      "build/r2/src/rtl/reset_ctrl.sv",
      "build/r2/src/rtl/sram_256x32.sv",
      "build/r2/src/rtl/sync_cell.sv",
      "build/r2/src/rtl/timebase.sv",
      "build/r2/src/rtl/vbc_hub.sv",
      "build/r2/src/rtl/vc_port.sv",
      "build/eco/src/tb/vbc_hub_tb.sv"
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
      "constraints/ring_conc_r2.func.sdc"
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
