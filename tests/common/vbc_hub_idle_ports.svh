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

