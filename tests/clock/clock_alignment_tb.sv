`timescale 1ns / 1ps

module clock_alignment_tb;

  // root and gate output nets of the netlist under test
  `include "clock_nets.svh"

  localparam real CORE_PERIOD = 8.333;
  localparam int  RESET_CYCLES = 4;
  localparam int  ROOT_CYCLES = 80;

  logic clk_core = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_n = 1'b0;

  `define RING_PORTS(prefix) \
    logic [31:0] prefix``_rx_data = '0; \
    logic        prefix``_rx_valid = 1'b0; \
    logic        prefix``_rx_frame = 1'b0; \
    wire  [31:0] prefix``_tx_data; \
    wire         prefix``_tx_valid; \
    wire         prefix``_tx_frame;

  `RING_PORTS(ring0_cw)
  `RING_PORTS(ring0_ccw)
  `RING_PORTS(ring1_cw)
  `RING_PORTS(ring1_ccw)
  `RING_PORTS(ring2_cw)
  `RING_PORTS(ring2_ccw)
  `RING_PORTS(ring3_cw)
  `RING_PORTS(ring3_ccw)

  wire  [63:0] vc_rec_data;
  wire         vc_rec_valid;
  wire         vc_rec_last;
  logic        vc_rec_ready = 1'b0;
  logic [63:0] vc_cmd_data = '0;
  logic        vc_cmd_valid = 1'b0;
  wire         vc_cmd_ready;
  wire  [3:0]  vc_cmd_space;

  logic [11:0] axi_awaddr = '0;
  logic        axi_awvalid = 1'b0;
  wire         axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_wvalid = 1'b0;
  wire         axi_wready;
  wire  [1:0]  axi_bresp;
  wire         axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [11:0] axi_araddr = '0;
  logic        axi_arvalid = 1'b0;
  wire         axi_arready;
  wire  [31:0] axi_rdata;
  wire  [1:0]  axi_rresp;
  wire         axi_rvalid;
  logic        axi_rready = 1'b0;

  wire         ring_phase;
  wire         vc_phase;
  wire         axi_phase;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  wire  [19:0] scan_out;

  vbc_hub dut (.*);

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
