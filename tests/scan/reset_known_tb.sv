`timescale 1ns / 1ps

module reset_known_tb;

  localparam real CORE_PERIOD = 8.333;
  localparam int  RESET_CYCLES = 4;
  localparam int  CHECK_CYCLES = 200;

  logic clk_core = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_n = 1'b0;

  // ports held idle, and the design
  `include "vbc_hub_idle_ports.svh"

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  // control outputs
  wire [34:0] control = {
    ring0_cw_tx_valid, ring0_cw_tx_frame, ring0_ccw_tx_valid, ring0_ccw_tx_frame,
    ring1_cw_tx_valid, ring1_cw_tx_frame, ring1_ccw_tx_valid, ring1_ccw_tx_frame,
    ring2_cw_tx_valid, ring2_cw_tx_frame, ring2_ccw_tx_valid, ring2_ccw_tx_frame,
    ring3_cw_tx_valid, ring3_cw_tx_frame, ring3_ccw_tx_valid, ring3_ccw_tx_frame,
    vc_rec_valid, vc_rec_last, vc_cmd_ready, vc_cmd_space,
    axi_awready, axi_wready, axi_bresp, axi_bvalid, axi_arready, axi_rresp, axi_rvalid,
    ring_phase, vc_phase, axi_phase
  };

  function automatic string unknown_names();
    string names = "";
    `define NAME_IF_UNKNOWN(signal) if ($isunknown(signal)) names = {names, " ", `"signal`"};
    `NAME_IF_UNKNOWN(ring0_cw_tx_valid) `NAME_IF_UNKNOWN(ring0_cw_tx_frame)
    `NAME_IF_UNKNOWN(ring0_ccw_tx_valid) `NAME_IF_UNKNOWN(ring0_ccw_tx_frame)
    `NAME_IF_UNKNOWN(ring1_cw_tx_valid) `NAME_IF_UNKNOWN(ring1_cw_tx_frame)
    `NAME_IF_UNKNOWN(ring1_ccw_tx_valid) `NAME_IF_UNKNOWN(ring1_ccw_tx_frame)
    `NAME_IF_UNKNOWN(ring2_cw_tx_valid) `NAME_IF_UNKNOWN(ring2_cw_tx_frame)
    `NAME_IF_UNKNOWN(ring2_ccw_tx_valid) `NAME_IF_UNKNOWN(ring2_ccw_tx_frame)
    `NAME_IF_UNKNOWN(ring3_cw_tx_valid) `NAME_IF_UNKNOWN(ring3_cw_tx_frame)
    `NAME_IF_UNKNOWN(ring3_ccw_tx_valid) `NAME_IF_UNKNOWN(ring3_ccw_tx_frame)
    `NAME_IF_UNKNOWN(vc_rec_valid) `NAME_IF_UNKNOWN(vc_rec_last)
    `NAME_IF_UNKNOWN(vc_cmd_ready) `NAME_IF_UNKNOWN(vc_cmd_space)
    `NAME_IF_UNKNOWN(axi_awready) `NAME_IF_UNKNOWN(axi_wready)
    `NAME_IF_UNKNOWN(axi_bresp) `NAME_IF_UNKNOWN(axi_bvalid)
    `NAME_IF_UNKNOWN(axi_arready) `NAME_IF_UNKNOWN(axi_rresp) `NAME_IF_UNKNOWN(axi_rvalid)
    `NAME_IF_UNKNOWN(ring_phase) `NAME_IF_UNKNOWN(vc_phase) `NAME_IF_UNKNOWN(axi_phase)
    return names;
  endfunction

  int failures = 0;

  initial begin
    // reset for its minimum length, released between edges
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      if ($isunknown(control)) begin
        if (failures < 10) begin
          $display("cycle %0d after reset: unknown%s", cycle, unknown_names());
        end
        failures++;
      end
      @(negedge clk_core);
    end

    if (failures == 0) begin
      $display("RESET KNOWN PASS: every control output known for %0d cycles after a %0d-cycle reset",
               CHECK_CYCLES, RESET_CYCLES);
    end else begin
      $error("RESET KNOWN FAIL: control outputs unknown in %0d of %0d cycles after reset", failures, CHECK_CYCLES);
    end
    $finish;
  end

endmodule
