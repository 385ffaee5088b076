`timescale 1ns / 1ps

module clock_alignment_tb;

  // root and gate output nets of the netlist under test
  `include "clock_nets.svh"

  // CORE_PERIOD, the root period of the release under test
  `include "clock_period.svh"
  localparam int  RESET_CYCLES = 4;
  localparam int  ROOT_CYCLES = 80;

  logic clk_core = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_n = 1'b0;

  // ports held idle, and the design
  `include "vbc_hub_idle_ports.svh"

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  wire root = `ROOT_NET;
  wire gate_core = `CORE_NET;
  wire gate_half = `HALF_NET;
  wire gate_ring = `RING_NET;

  // edge log
  // Only 0 to 1 is a rising edge, and a net that becomes unknown after the release is
  // reported so that the script fails on it.
  bit released = 1'b0;

  task automatic report(input string name, input logic value, inout logic previous);
    if (released && $isunknown(value)) $display("UNKNOWN %s %.3f", name, $realtime);
    if (previous === 1'b0 && value === 1'b1) $display("EDGE %s %.3f", name, $realtime);
    previous = value;
  endtask

  logic root_last = 1'bx, core_last = 1'bx, half_last = 1'bx, ring_last = 1'bx;

  always @(root) report("root", root, root_last);
  always @(gate_core) report("clk_core", gate_core, core_last);
  always @(gate_half) report("clk_half", gate_half, half_last);
  always @(gate_ring) report("clk_ring", gate_ring, ring_last);

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_n = 1'b1;
    released = 1'b1;
    $display("RELEASE %.3f", $realtime);
    repeat (ROOT_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    $display("END %.3f", $realtime);
    $finish;
  end

endmodule
