module vbc_hub (
  input  logic        clk_core,
  input  logic        clk_scan,
  input  logic        rst_n,

  input  logic [31:0] ring0_cw_rx_data,
  input  logic        ring0_cw_rx_valid,
  input  logic        ring0_cw_rx_frame,
  output logic [31:0] ring0_cw_tx_data,
  output logic        ring0_cw_tx_valid,
  output logic        ring0_cw_tx_frame,
  input  logic [31:0] ring0_ccw_rx_data,
  input  logic        ring0_ccw_rx_valid,
  input  logic        ring0_ccw_rx_frame,
  output logic [31:0] ring0_ccw_tx_data,
  output logic        ring0_ccw_tx_valid,
  output logic        ring0_ccw_tx_frame,

  input  logic [31:0] ring1_cw_rx_data,
  input  logic        ring1_cw_rx_valid,
  input  logic        ring1_cw_rx_frame,
  output logic [31:0] ring1_cw_tx_data,
  output logic        ring1_cw_tx_valid,
  output logic        ring1_cw_tx_frame,
  input  logic [31:0] ring1_ccw_rx_data,
  input  logic        ring1_ccw_rx_valid,
  input  logic        ring1_ccw_rx_frame,
  output logic [31:0] ring1_ccw_tx_data,
  output logic        ring1_ccw_tx_valid,
  output logic        ring1_ccw_tx_frame,

  input  logic [31:0] ring2_cw_rx_data,
  input  logic        ring2_cw_rx_valid,
  input  logic        ring2_cw_rx_frame,
  output logic [31:0] ring2_cw_tx_data,
  output logic        ring2_cw_tx_valid,
  output logic        ring2_cw_tx_frame,
  input  logic [31:0] ring2_ccw_rx_data,
  input  logic        ring2_ccw_rx_valid,
  input  logic        ring2_ccw_rx_frame,
  output logic [31:0] ring2_ccw_tx_data,
  output logic        ring2_ccw_tx_valid,
  output logic        ring2_ccw_tx_frame,

  input  logic [31:0] ring3_cw_rx_data,
  input  logic        ring3_cw_rx_valid,
  input  logic        ring3_cw_rx_frame,
  output logic [31:0] ring3_cw_tx_data,
  output logic        ring3_cw_tx_valid,
  output logic        ring3_cw_tx_frame,
  input  logic [31:0] ring3_ccw_rx_data,
  input  logic        ring3_ccw_rx_valid,
  input  logic        ring3_ccw_rx_frame,
  output logic [31:0] ring3_ccw_tx_data,
  output logic        ring3_ccw_tx_valid,
  output logic        ring3_ccw_tx_frame,

  output logic [63:0] vc_rec_data,
  output logic        vc_rec_valid,
  output logic        vc_rec_last,
  input  logic        vc_rec_ready,
  input  logic [63:0] vc_cmd_data,
  input  logic        vc_cmd_valid,
  output logic        vc_cmd_ready,
  output logic [3:0]  vc_cmd_space,

  input  logic [11:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [11:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  output logic        ring_phase,
  output logic        vc_phase,
  output logic        axi_phase,

  input  logic        scan_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out
);

  logic clk_core_out;
  logic clk_half;
  logic clk_ring;
  logic half_edge;
  logic ring_edge;
  logic ring_edge_next;
  logic hub_rst_n;
  logic [3:0] soft_reset;
  logic [3:0] soft_active;
  logic [3:0] part_rst_n;

  // clocks and resets
  clock_gen u_clock_gen (
    .clk_core       (clk_core),
    .clk_scan       (clk_scan),
    .scan_mode      (scan_mode),
    .rst_n          (hub_rst_n),
    .clk_core_out   (clk_core_out),
    .clk_half       (clk_half),
    .clk_ring       (clk_ring),
    .half_edge      (half_edge),
    .ring_edge      (ring_edge),
    .ring_edge_next (ring_edge_next)
  );

  reset_ctrl u_reset_ctrl (
    .clk_core       (clk_core_out),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .ring_edge_next (ring_edge_next),
    .soft_reset     (soft_reset),
    .hub_rst_n      (hub_rst_n),
    .soft_active    (soft_active),
    .part_rst_n     (part_rst_n)
  );

  // phase outputs
  always_ff @(posedge clk_ring or negedge hub_rst_n) begin
    if (!hub_rst_n) begin
      ring_phase <= 1'b0;
    end else begin
      ring_phase <= !ring_phase;
    end
  end

  always_ff @(posedge clk_half or negedge hub_rst_n) begin
    if (!hub_rst_n) begin
      vc_phase <= 1'b0;
      axi_phase <= 1'b0;
    end else begin
      vc_phase <= !vc_phase;
      axi_phase <= !axi_phase;
    end
  end

  // timebase
  logic        periodic_enable;
  logic [15:0] strobe_period;
  logic [31:0] strobe_at;
  logic        strobe_at_toggle;
  logic [31:0] ring_time;
  logic [11:0] tb_time;
  logic        tb_frame;
  logic        tb_strobe;
  logic [11:0] tb_t0;
  logic        oneshot_armed;
  logic [15:0] strobes_suppressed;

  timebase u_timebase (
    .clk_core         (clk_core_out),
    .rst_n            (hub_rst_n),
    .ring_edge        (ring_edge),
    .periodic_enable  (periodic_enable),
    .strobe_period    (strobe_period),
    .strobe_at        (strobe_at),
    .strobe_at_toggle (strobe_at_toggle),
    .ring_time        (ring_time),
    .tb_time          (tb_time),
    .tb_frame         (tb_frame),
    .tb_strobe        (tb_strobe),
    .tb_t0            (tb_t0),
    .oneshot_armed    (oneshot_armed),
    .suppressed_count (strobes_suppressed)
  );

  // partition signals
  logic [3:0]       cmd_valid;
  logic [3:0][38:0] cmd_data;
  logic [3:0]       cmd_ready;
  logic [3:0][15:0] cmd_dropped;
  logic [3:0]       res_valid;
  logic [3:0][31:0] res_data;
  logic [3:0]       res_ready;
  logic [3:0][15:0] stat_crc_cw;
  logic [3:0][15:0] stat_crc_ccw;
  logic [3:0][15:0] stat_hop_cw;
  logic [3:0][15:0] stat_hop_ccw;
  logic [3:0][7:0]  stat_break;
  logic [3:0][7:0]  stat_lost_cw;
  logic [3:0][7:0]  stat_lost_ccw;
  logic [3:0][15:0] stat_cmd_sent;

  // register file
  logic [1:0]  buffer_full;
  logic [15:0] record_drops;

  axil_regs u_axil_regs (
    .clk_half           (clk_half),
    .clk_core           (clk_core_out),
    .rst_n              (hub_rst_n),
    .axi_awaddr         (axi_awaddr),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_bresp          (axi_bresp),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_araddr         (axi_araddr),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .soft_reset         (soft_reset),
    .periodic_enable    (periodic_enable),
    .strobe_period      (strobe_period),
    .strobe_at          (strobe_at),
    .strobe_at_toggle   (strobe_at_toggle),
    .ring_time          (ring_time),
    .oneshot_armed      (oneshot_armed),
    .buffer_full        (buffer_full),
    .record_drops       (record_drops),
    .strobes_suppressed (strobes_suppressed),
    .stat_crc_cw        (stat_crc_cw),
    .stat_crc_ccw       (stat_crc_ccw),
    .stat_hop_cw        (stat_hop_cw),
    .stat_hop_ccw       (stat_hop_ccw),
    .stat_break         (stat_break),
    .stat_lost_cw       (stat_lost_cw),
    .stat_lost_ccw      (stat_lost_ccw),
    .stat_cmd_sent      (stat_cmd_sent),
    .cmd_dropped        (cmd_dropped)
  );

  // commands
  cmd_dist u_cmd_dist (
    .clk_half     (clk_half),
    .clk_core     (clk_core_out),
    .rst_n        (hub_rst_n),
    .half_edge    (half_edge),
    .vc_cmd_data  (vc_cmd_data),
    .vc_cmd_valid (vc_cmd_valid),
    .vc_cmd_ready (vc_cmd_ready),
    .vc_cmd_space (vc_cmd_space),
    .soft_reset   (soft_reset),
    .soft_active  (soft_active),
    .cmd_valid    (cmd_valid),
    .cmd_data     (cmd_data),
    .cmd_ready    (cmd_ready),
    .cmd_dropped  (cmd_dropped)
  );

  // records
  logic              read_request;
  logic [8:0]        read_index;
  logic              read_buffer;
  logic              release_request;
  logic              release_buffer;
  logic [1:0][31:0]  read_even;
  logic [1:0][31:0]  read_odd;
  logic [1:0]        read_present_even;
  logic [1:0]        read_present_odd;
  logic [1:0]        buffer_closed;
  logic              last_closed;
  logic [1:0][15:0]  drops_at_close;
  logic [1:0][15:0]  sequence_number;
  logic [1:0][15:0]  fill_cycles;
  logic [1:0]        stat_clear;
  logic              stat_buffer;
  logic              stat_even_valid;
  logic [31:0]       stat_even_word;
  logic              stat_odd_valid;
  logic [31:0]       stat_odd_word;
  logic [1:0][24:0]  voltage_sum;
  logic [1:0][9:0]   present_count;
  logic [1:0][15:0]  lowest_voltage;
  logic [1:0][8:0]   lowest_submodule;
  logic [1:0][15:0]  highest_voltage;
  logic [1:0][8:0]   highest_submodule;

  rec_buffer u_rec_buffer (
    .clk_core        (clk_core_out),
    .rst_n           (hub_rst_n),
    .half_edge       (half_edge),
    .strobe          (tb_strobe),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .res_ready       (res_ready),
    .read_request    (read_request),
    .read_index      (read_index),
    .read_buffer     (read_buffer),
    .release_request (release_request),
    .release_buffer  (release_buffer),
    .read_even       (read_even),
    .read_odd        (read_odd),
    .read_present_even (read_present_even),
    .read_present_odd (read_present_odd),
    .buffer_closed   (buffer_closed),
    .last_closed     (last_closed),
    .buffer_full     (buffer_full),
    .drops_at_close  (drops_at_close),
    .sequence_number (sequence_number),
    .fill_cycles     (fill_cycles),
    .record_drops    (record_drops),
    .stat_clear      (stat_clear),
    .stat_buffer     (stat_buffer),
    .stat_even_valid (stat_even_valid),
    .stat_even_word  (stat_even_word),
    .stat_odd_valid  (stat_odd_valid),
    .stat_odd_word   (stat_odd_word)
  );

  arm_stats u_arm_stats (
    .clk_core          (clk_core_out),
    .rst_n             (hub_rst_n),
    .clear             (stat_clear),
    .write_buffer      (stat_buffer),
    .even_valid        (stat_even_valid),
    .even_word         (stat_even_word),
    .odd_valid         (stat_odd_valid),
    .odd_word          (stat_odd_word),
    .voltage_sum       (voltage_sum),
    .present_count     (present_count),
    .lowest_voltage    (lowest_voltage),
    .lowest_submodule  (lowest_submodule),
    .highest_voltage   (highest_voltage),
    .highest_submodule (highest_submodule)
  );

  vc_port u_vc_port (
    .clk_half          (clk_half),
    .rst_n             (hub_rst_n),
    .buffer_closed     (buffer_closed),
    .last_closed       (last_closed),
    .read_request      (read_request),
    .read_index        (read_index),
    .read_buffer       (read_buffer),
    .release_request   (release_request),
    .release_buffer    (release_buffer),
    .read_even         (read_even),
    .read_odd          (read_odd),
    .read_present_even (read_present_even),
    .read_present_odd  (read_present_odd),
    .drops_at_close    (drops_at_close),
    .sequence_number   (sequence_number),
    .fill_cycles       (fill_cycles),
    .voltage_sum       (voltage_sum),
    .present_count     (present_count),
    .lowest_voltage    (lowest_voltage),
    .lowest_submodule  (lowest_submodule),
    .highest_voltage   (highest_voltage),
    .highest_submodule (highest_submodule),
    .vc_rec_data       (vc_rec_data),
    .vc_rec_valid      (vc_rec_valid),
    .vc_rec_last       (vc_rec_last),
    .vc_rec_ready      (vc_rec_ready)
  );

  // partitions
  // The ring ports pass through, since the partition registers them.

  ring_conc u_ring0 (
    .clk_core      (clk_core_out),
    .clk_ring      (clk_ring),
    .rst_n         (part_rst_n[0]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .cw_rx_data    (ring0_cw_rx_data),
    .cw_rx_valid   (ring0_cw_rx_valid),
    .cw_rx_frame   (ring0_cw_rx_frame),
    .ccw_rx_data   (ring0_ccw_rx_data),
    .ccw_rx_valid  (ring0_ccw_rx_valid),
    .ccw_rx_frame  (ring0_ccw_rx_frame),
    .cw_tx_data    (ring0_cw_tx_data),
    .cw_tx_valid   (ring0_cw_tx_valid),
    .cw_tx_frame   (ring0_cw_tx_frame),
    .ccw_tx_data   (ring0_ccw_tx_data),
    .ccw_tx_valid  (ring0_ccw_tx_valid),
    .ccw_tx_frame  (ring0_ccw_tx_frame),
    .tb_strobe     (tb_strobe),
    .tb_t0         (tb_t0),
    .tb_time       (tb_time),
    .tb_frame      (tb_frame),
    .cmd_valid     (cmd_valid[0]),
    .cmd_data      (cmd_data[0]),
    .cmd_ready     (cmd_ready[0]),
    .res_valid     (res_valid[0]),
    .res_data      (res_data[0]),
    .res_ready     (res_ready[0]),
    .stat_crc_cw   (stat_crc_cw[0]),
    .stat_crc_ccw  (stat_crc_ccw[0]),
    .stat_hop_cw   (stat_hop_cw[0]),
    .stat_hop_ccw  (stat_hop_ccw[0]),
    .stat_break    (stat_break[0]),
    .stat_lost_cw  (stat_lost_cw[0]),
    .stat_lost_ccw (stat_lost_ccw[0]),
    .stat_cmd_sent (stat_cmd_sent[0])
  );

  ring_conc u_ring1 (
    .clk_core      (clk_core_out),
    .clk_ring      (clk_ring),
    .rst_n         (part_rst_n[1]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .cw_rx_data    (ring1_cw_rx_data),
    .cw_rx_valid   (ring1_cw_rx_valid),
    .cw_rx_frame   (ring1_cw_rx_frame),
    .ccw_rx_data   (ring1_ccw_rx_data),
    .ccw_rx_valid  (ring1_ccw_rx_valid),
    .ccw_rx_frame  (ring1_ccw_rx_frame),
    .cw_tx_data    (ring1_cw_tx_data),
    .cw_tx_valid   (ring1_cw_tx_valid),
    .cw_tx_frame   (ring1_cw_tx_frame),
    .ccw_tx_data   (ring1_ccw_tx_data),
    .ccw_tx_valid  (ring1_ccw_tx_valid),
    .ccw_tx_frame  (ring1_ccw_tx_frame),
    .tb_strobe     (tb_strobe),
    .tb_t0         (tb_t0),
    .tb_time       (tb_time),
    .tb_frame      (tb_frame),
    .cmd_valid     (cmd_valid[1]),
    .cmd_data      (cmd_data[1]),
    .cmd_ready     (cmd_ready[1]),
    .res_valid     (res_valid[1]),
    .res_data      (res_data[1]),
    .res_ready     (res_ready[1]),
    .stat_crc_cw   (stat_crc_cw[1]),
    .stat_crc_ccw  (stat_crc_ccw[1]),
    .stat_hop_cw   (stat_hop_cw[1]),
    .stat_hop_ccw  (stat_hop_ccw[1]),
    .stat_break    (stat_break[1]),
    .stat_lost_cw  (stat_lost_cw[1]),
    .stat_lost_ccw (stat_lost_ccw[1]),
    .stat_cmd_sent (stat_cmd_sent[1])
  );

  ring_conc u_ring2 (
    .clk_core      (clk_core_out),
    .clk_ring      (clk_ring),
    .rst_n         (part_rst_n[2]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .cw_rx_data    (ring2_cw_rx_data),
    .cw_rx_valid   (ring2_cw_rx_valid),
    .cw_rx_frame   (ring2_cw_rx_frame),
    .ccw_rx_data   (ring2_ccw_rx_data),
    .ccw_rx_valid  (ring2_ccw_rx_valid),
    .ccw_rx_frame  (ring2_ccw_rx_frame),
    .cw_tx_data    (ring2_cw_tx_data),
    .cw_tx_valid   (ring2_cw_tx_valid),
    .cw_tx_frame   (ring2_cw_tx_frame),
    .ccw_tx_data   (ring2_ccw_tx_data),
    .ccw_tx_valid  (ring2_ccw_tx_valid),
    .ccw_tx_frame  (ring2_ccw_tx_frame),
    .tb_strobe     (tb_strobe),
    .tb_t0         (tb_t0),
    .tb_time       (tb_time),
    .tb_frame      (tb_frame),
    .cmd_valid     (cmd_valid[2]),
    .cmd_data      (cmd_data[2]),
    .cmd_ready     (cmd_ready[2]),
    .res_valid     (res_valid[2]),
    .res_data      (res_data[2]),
    .res_ready     (res_ready[2]),
    .stat_crc_cw   (stat_crc_cw[2]),
    .stat_crc_ccw  (stat_crc_ccw[2]),
    .stat_hop_cw   (stat_hop_cw[2]),
    .stat_hop_ccw  (stat_hop_ccw[2]),
    .stat_break    (stat_break[2]),
    .stat_lost_cw  (stat_lost_cw[2]),
    .stat_lost_ccw (stat_lost_ccw[2]),
    .stat_cmd_sent (stat_cmd_sent[2])
  );

  ring_conc u_ring3 (
    .clk_core      (clk_core_out),
    .clk_ring      (clk_ring),
    .rst_n         (part_rst_n[3]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .cw_rx_data    (ring3_cw_rx_data),
    .cw_rx_valid   (ring3_cw_rx_valid),
    .cw_rx_frame   (ring3_cw_rx_frame),
    .ccw_rx_data   (ring3_ccw_rx_data),
    .ccw_rx_valid  (ring3_ccw_rx_valid),
    .ccw_rx_frame  (ring3_ccw_rx_frame),
    .cw_tx_data    (ring3_cw_tx_data),
    .cw_tx_valid   (ring3_cw_tx_valid),
    .cw_tx_frame   (ring3_cw_tx_frame),
    .ccw_tx_data   (ring3_ccw_tx_data),
    .ccw_tx_valid  (ring3_ccw_tx_valid),
    .ccw_tx_frame  (ring3_ccw_tx_frame),
    .tb_strobe     (tb_strobe),
    .tb_t0         (tb_t0),
    .tb_time       (tb_time),
    .tb_frame      (tb_frame),
    .cmd_valid     (cmd_valid[3]),
    .cmd_data      (cmd_data[3]),
    .cmd_ready     (cmd_ready[3]),
    .res_valid     (res_valid[3]),
    .res_data      (res_data[3]),
    .res_ready     (res_ready[3]),
    .stat_crc_cw   (stat_crc_cw[3]),
    .stat_crc_ccw  (stat_crc_ccw[3]),
    .stat_hop_cw   (stat_hop_cw[3]),
    .stat_hop_ccw  (stat_hop_ccw[3]),
    .stat_break    (stat_break[3]),
    .stat_lost_cw  (stat_lost_cw[3]),
    .stat_lost_ccw (stat_lost_ccw[3]),
    .stat_cmd_sent (stat_cmd_sent[3])
  );

  // top scan chains are stitched after placement
  assign scan_out[19:16] = 4'd0;

endmodule
