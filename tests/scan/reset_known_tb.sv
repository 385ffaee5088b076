`timescale 1ns / 1ps

module reset_known_tb;

  localparam real CORE_PERIOD = 8.333;
  localparam int  RESET_CYCLES = 4;
  localparam int  CHECK_CYCLES = 200;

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
