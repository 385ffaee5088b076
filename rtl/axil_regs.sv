module axil_regs (
  input  logic             clk_half,
  input  logic             clk_core,
  input  logic             rst_n,

  // byte offsets within a word are not decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]      axi_awaddr,
  input  logic             axi_awvalid,
  output logic             axi_awready,
  input  logic [31:0]      axi_wdata,
  input  logic [3:0]       axi_wstrb,
  input  logic             axi_wvalid,
  output logic             axi_wready,
  output logic [1:0]       axi_bresp,
  output logic             axi_bvalid,
  input  logic             axi_bready,
  input  logic [11:0]      axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             axi_arvalid,
  output logic             axi_arready,
  output logic [31:0]      axi_rdata,
  output logic [1:0]       axi_rresp,
  output logic             axi_rvalid,
  input  logic             axi_rready,

  output logic [3:0]       soft_reset,
  output logic             periodic_enable,
  output logic [15:0]      strobe_period,
  output logic [31:0]      strobe_at,
  output logic             strobe_at_toggle,

  input  logic [31:0]      ring_time,
  input  logic             oneshot_armed,
  input  logic [1:0]       buffer_full,
  input  logic [15:0]      record_drops,
  input  logic [15:0]      strobes_suppressed,
  input  logic [3:0][15:0] stat_crc_cw,
  input  logic [3:0][15:0] stat_crc_ccw,
  input  logic [3:0][15:0] stat_hop_cw,
  input  logic [3:0][15:0] stat_hop_ccw,
  input  logic [3:0][7:0]  stat_break,
  input  logic [3:0][7:0]  stat_lost_cw,
  input  logic [3:0][7:0]  stat_lost_ccw,
  input  logic [3:0][15:0] stat_cmd_sent,
  input  logic [3:0][15:0] cmd_dropped
);

  localparam logic [31:0] ID_VALUE = 32'h56424801;
  localparam logic [15:0] PERIOD_RESET = 16'd280;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'd0;
  localparam logic [9:0] ADDR_CTRL = 10'd1;
  localparam logic [9:0] ADDR_PERIOD = 10'd2;
  localparam logic [9:0] ADDR_STROBE_AT = 10'd3;
  localparam logic [9:0] ADDR_TIME = 10'd4;
  localparam logic [9:0] ADDR_STATUS = 10'd5;
  localparam logic [9:0] ADDR_DROPS = 10'd6;
  localparam logic [9:0] ADDR_RING_FIRST = 10'd8;
  localparam logic [9:0] ADDR_RING_LAST = 10'd23;

  function automatic logic is_mapped(input logic [9:0] index);
    return (index <= ADDR_DROPS) || ((index >= ADDR_RING_FIRST) && (index <= ADDR_RING_LAST));
  endfunction

  function automatic logic is_local(input logic [9:0] index);
    return index <= ADDR_STROBE_AT;
  endfunction

  logic       aw_take;
  logic       w_take;
  logic       ar_take;
  logic       aw_held;
  logic       w_held;
  logic       ar_held;
  logic       aw_held_next;
  logic       w_held_next;
  logic       ar_held_next;
  logic       write_do;
  logic       bvalid_next;
  logic       rvalid_next;
  logic [9:0] write_index;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic [9:0] read_index;
  logic [31:0] local_read;
  logic [31:0] core_read;

  // handshakes
  assign aw_take = axi_awvalid && axi_awready;
  assign w_take = axi_wvalid && axi_wready;
  assign ar_take = axi_arvalid && axi_arready;
  assign write_do = aw_held && w_held;

  assign aw_held_next = aw_take || (aw_held && !write_do);
  assign w_held_next = w_take || (w_held && !write_do);
  assign bvalid_next = write_do || (axi_bvalid && !axi_bready);
  assign ar_held_next = ar_take;
  assign rvalid_next = ar_held || (axi_rvalid && !axi_rready);

  // write channels
  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= RESP_OKAY;
      write_index <= 10'd0;
      write_data <= 32'd0;
      write_strobe <= 4'd0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      axi_awready <= !aw_held_next && !bvalid_next;
      axi_wready <= !w_held_next && !bvalid_next;
      axi_bvalid <= bvalid_next;
      if (aw_take) begin
        write_index <= axi_awaddr[11:2];
      end
      if (w_take) begin
        write_data <= axi_wdata;
        write_strobe <= axi_wstrb;
      end
      if (write_do) begin
        axi_bresp <= is_mapped(write_index) ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  // writable registers
  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      soft_reset <= 4'd0;
      periodic_enable <= 1'b0;
      strobe_period <= PERIOD_RESET;
      strobe_at <= 32'd0;
      strobe_at_toggle <= 1'b0;
    end else if (write_do) begin
      case (write_index)
        ADDR_CTRL: begin
          if (write_strobe[0]) begin
            soft_reset <= write_data[3:0];
          end
          if (write_strobe[1]) begin
            periodic_enable <= write_data[8];
          end
        end
        ADDR_PERIOD: begin
          for (int b = 0; b < 2; b++) begin
            if (write_strobe[b]) begin
              strobe_period[8*b +: 8] <= write_data[8*b +: 8];
            end
          end
        end
        ADDR_STROBE_AT: begin
          for (int b = 0; b < 4; b++) begin
            if (write_strobe[b]) begin
              strobe_at[8*b +: 8] <= write_data[8*b +: 8];
            end
          end
          if (write_strobe != 4'd0) begin
            strobe_at_toggle <= !strobe_at_toggle;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // read of the values held in clk_core
  // Each ring's word is selected and registered at the clk_core edge inside the clk_half read
  // cycle, close to its partition, and the ring is chosen on the way to axi_rdata. That splits
  // the path across the partitions' status pins into two clk_core periods.
  logic [3:0]       ring_offset;
  logic [1:0]       ring;
  logic [3:0][31:0] ring_word;
  logic [31:0]      core_word;

  assign ring_offset = read_index[3:0] - ADDR_RING_FIRST[3:0];
  assign ring = ring_offset[3:2];

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      ring_word <= '0;
      core_word <= 32'd0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        case (ring_offset[1:0])
          2'd0: ring_word[n] <= {stat_crc_ccw[n], stat_crc_cw[n]};
          2'd1: ring_word[n] <= {stat_hop_ccw[n], stat_hop_cw[n]};
          2'd2: ring_word[n] <= {stat_lost_ccw[n], stat_lost_cw[n], 8'd0, stat_break[n]};
          default: ring_word[n] <= {stat_cmd_sent[n], cmd_dropped[n]};
        endcase
      end
      case (read_index)
        ADDR_TIME: core_word <= ring_time;
        ADDR_STATUS: core_word <= {29'd0, buffer_full, oneshot_armed};
        ADDR_DROPS: core_word <= {strobes_suppressed, record_drops};
        default: core_word <= 32'd0;
      endcase
    end
  end

  assign core_read = (read_index >= ADDR_RING_FIRST) ? ring_word[ring] : core_word;

  // local read
  always_comb begin
    case (read_index)
      ADDR_ID: local_read = ID_VALUE;
      ADDR_CTRL: local_read = {23'd0, periodic_enable, 4'd0, soft_reset};
      ADDR_PERIOD: local_read = {16'd0, strobe_period};
      default: local_read = strobe_at;
    endcase
  end

  // read channels
  // Read data is taken at the edge where a write of the same cycle lands, so that read sees the old value.
  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      ar_held <= 1'b0;
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rdata <= 32'd0;
      axi_rresp <= RESP_OKAY;
      read_index <= 10'd0;
    end else begin
      ar_held <= ar_held_next;
      axi_arready <= !ar_held_next && !rvalid_next;
      axi_rvalid <= rvalid_next;
      if (ar_take) begin
        read_index <= axi_araddr[11:2];
      end
      if (ar_held) begin
        if (!is_mapped(read_index)) begin
          axi_rdata <= 32'd0;
          axi_rresp <= RESP_SLVERR;
        end else if (is_local(read_index)) begin
          axi_rdata <= local_read;
          axi_rresp <= RESP_OKAY;
        end else begin
          axi_rdata <= core_read;
          axi_rresp <= RESP_OKAY;
        end
      end
    end
  end

endmodule
