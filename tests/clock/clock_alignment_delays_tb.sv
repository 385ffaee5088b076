`timescale 1ns / 1fs

module clock_alignment_delays_tb;

  // clock pins of the sinks under test, as sink[0] to sink[SINKS-1]
  `include "clock_sinks.svh"

  // The precision of 1 fs keeps the half period of 4.1665 ns and the delay file's
  // 0.1 ps steps exact.
  // CORE_PERIOD, the root period of the release under test
  `include "clock_period.svh"
  localparam int  RESET_CYCLES = 4;
  localparam int  ROOT_CYCLES = 80;

  logic clk_core = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_n = 1'b0;

  // ports held idle, and the design
  `include "vbc_hub_idle_ports.svh"

  // clk_core starts after the reset assertion has settled
  // rst_n is asserted from time zero and takes up to 7.7 ns to reach every register at the
  // slow corner, so the clock is held low for two root periods first.
  initial begin
    #(2 * CORE_PERIOD);
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  // edge log
  // Only 0 to 1 is a rising edge, and a pin that becomes unknown after the release is
  // reported so that the script fails on it.
  bit released = 1'b0;

  task automatic report(input string name, input logic value, inout logic previous);
    if (released && $isunknown(value)) $display("UNKNOWN %s %.4f", name, $realtime);
    if (previous === 1'b0 && value === 1'b1) $display("EDGE %s %.4f", name, $realtime);
    previous = value;
  endtask

  logic pin_last = 1'bx;
  always @(clk_core) report("pin", clk_core, pin_last);

  for (genvar index = 0; index < SINKS; index++) begin : probe
    logic last = 1'bx;
    always @(sink[index]) report($sformatf("%0d", index), sink[index], last);
  end

  // The run goes on for one root period after the last counted pin edge, so that
  // every sink edge of that cycle is logged.
  initial begin
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_n = 1'b1;
    released = 1'b1;
    $display("RELEASE %.4f", $realtime);
    repeat (ROOT_CYCLES) @(posedge clk_core);
    #(CORE_PERIOD);
    $display("END %.4f", $realtime);
    $finish;
  end

endmodule
