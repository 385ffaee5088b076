module ring_conc #(
  parameter int LANES = 1
) (
  input  logic        clk_core,
  input  logic        clk_ring,
  input  logic        rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,
  input  logic [31:0] cw_rx_data,
  input  logic        cw_rx_valid,
  input  logic        cw_rx_frame,
  input  logic [31:0] ccw_rx_data,
  input  logic        ccw_rx_valid,
  input  logic        ccw_rx_frame,
  output logic [31:0] cw_tx_data,
  output logic        cw_tx_valid,
  output logic        cw_tx_frame,
  output logic [31:0] ccw_tx_data,
  output logic        ccw_tx_valid,
  output logic        ccw_tx_frame,
  input  logic        tb_strobe,
  input  logic [11:0] tb_t0,
  input  logic [11:0] tb_time,
  input  logic        tb_frame,
  input  logic        cmd_valid,
  input  logic [38:0] cmd_data,
  output logic        cmd_ready,
  output logic        res_valid,
  output logic [31:0] res_data,
  input  logic        res_ready,
  output logic [15:0] stat_crc_cw,
  output logic [15:0] stat_crc_ccw,
  output logic [15:0] stat_hop_cw,
  output logic [15:0] stat_hop_ccw,
  output logic [7:0]  stat_break,
  output logic [7:0]  stat_lost_cw,
  output logic [7:0]  stat_lost_ccw,
  output logic [15:0] stat_cmd_sent
);

  localparam int QUEUE_DEPTH = (LANES == 1) ? 8 : 16;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam int LANE_SHARE = (128 + LANES - 1) / LANES;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // timebase inputs
  // The frame start and ring time change at clk_ring edges, which are clk_core edges.
  // One clk_core register delays them by a quarter of a ring cycle, so every clk_ring
  // edge still sees the same value as at the port.
  logic        strobe;
  logic [11:0] strobe_time;
  logic [11:0] ring_time;
  logic        frame_start;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      strobe <= 1'b0;
      strobe_time <= '0;
      ring_time <= '0;
      frame_start <= 1'b0;
    end else begin
      strobe <= tb_strobe;
      strobe_time <= tb_t0;
      ring_time <= tb_time;
      frame_start <= tb_frame;
    end
  end

  // receive ports
  logic        cw_slot_valid;
  logic [6:0]  cw_slot_index;
  logic        cw_slot_good;
  logic [31:0] cw_slot_word;
  logic        cw_sync_seen;
  logic        cw_frame_done;
  logic [7:0]  cw_lost_count;
  logic        ccw_slot_valid;
  logic [6:0]  ccw_slot_index;
  logic        ccw_slot_good;
  logic [31:0] ccw_slot_word;
  logic        ccw_sync_seen;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        ccw_frame_done;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  ccw_lost_count;

  ring_rx u_rx_cw (
    .clk_ring   (clk_ring),
    .rst_n      (rst_n),
    .rx_data    (cw_rx_data),
    .rx_valid   (cw_rx_valid),
    .rx_frame   (cw_rx_frame),
    .tb_time    (ring_time),
    .slot_valid (cw_slot_valid),
    .slot_index (cw_slot_index),
    .slot_good  (cw_slot_good),
    .slot_word  (cw_slot_word),
    .sync_seen  (cw_sync_seen),
    .frame_done (cw_frame_done),
    .lost_count (cw_lost_count)
  );

  ring_rx u_rx_ccw (
    .clk_ring   (clk_ring),
    .rst_n      (rst_n),
    .rx_data    (ccw_rx_data),
    .rx_valid   (ccw_rx_valid),
    .rx_frame   (ccw_rx_frame),
    .tb_time    (ring_time),
    .slot_valid (ccw_slot_valid),
    .slot_index (ccw_slot_index),
    .slot_good  (ccw_slot_good),
    .slot_word  (ccw_slot_word),
    .sync_seen  (ccw_sync_seen),
    .frame_done (ccw_frame_done),
    .lost_count (ccw_lost_count)
  );

  // break location and slot selection
  logic        cw_take_toggle;
  logic [6:0]  cw_take_index;
  logic [31:0] cw_take_word;
  logic        ccw_take_toggle;
  logic [6:0]  ccw_take_index;
  logic [31:0] ccw_take_word;
  logic [15:0] crc_cw_count;
  logic [15:0] crc_ccw_count;
  logic [7:0]  break_loc;

  break_locator u_break (
    .clk_ring        (clk_ring),
    .rst_n           (rst_n),
    .cw_slot_valid   (cw_slot_valid),
    .cw_slot_index   (cw_slot_index),
    .cw_slot_good    (cw_slot_good),
    .cw_slot_word    (cw_slot_word),
    .cw_frame_done   (cw_frame_done),
    .ccw_slot_valid  (ccw_slot_valid),
    .ccw_slot_index  (ccw_slot_index),
    .ccw_slot_good   (ccw_slot_good),
    .ccw_slot_word   (ccw_slot_word),
    .cw_take_toggle  (cw_take_toggle),
    .cw_take_index   (cw_take_index),
    .cw_take_word    (cw_take_word),
    .ccw_take_toggle (ccw_take_toggle),
    .ccw_take_index  (ccw_take_index),
    .ccw_take_word   (ccw_take_word),
    .crc_cw_count    (crc_cw_count),
    .crc_ccw_count   (crc_ccw_count),
    .break_loc       (break_loc)
  );

  // command input queue
  logic [1:0][38:0] command_entries;
  logic             command_write;
  logic             command_read;
  logic [1:0]       command_used;
  logic             command_valid;
  logic [38:0]      command_data;
  logic             command_ready;
  logic             command_push;
  logic             command_pop;
  logic [1:0]       command_used_next;

  assign command_push = cmd_valid && cmd_ready;
  assign command_valid = (command_used != 2'd0);
  assign command_data = command_entries[command_read];
  assign command_pop = command_valid && command_ready;
  assign command_used_next = command_used + {1'b0, command_push} - {1'b0, command_pop};

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      command_entries <= '0;
      command_write <= 1'b0;
      command_read <= 1'b0;
      command_used <= '0;
      cmd_ready <= 1'b0;
    end else begin
      if (command_push) begin
        command_entries[command_write] <= cmd_data;
        command_write <= !command_write;
      end
      if (command_pop) begin
        command_read <= !command_read;
      end
      command_used <= command_used_next;
      cmd_ready <= (command_used_next != 2'd2);
    end
  end

  logic [7:0]       cmd_slot_valid;
  logic [7:0][38:0] cmd_slot_data;
  logic [15:0]      sent_count;

  cmd_queue u_cmd (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_n          (rst_n),
    .cmd_valid      (command_valid),
    .cmd_data       (command_data),
    .cmd_ready      (command_ready),
    .tb_frame       (frame_start),
    .cmd_slot_valid (cmd_slot_valid),
    .cmd_slot_data  (cmd_slot_data),
    .sent_count     (sent_count)
  );

  // transmit ports
  ring_tx u_tx_cw (
    .clk_ring       (clk_ring),
    .rst_n          (rst_n),
    .tb_frame       (frame_start),
    .cmd_slot_valid (cmd_slot_valid),
    .cmd_slot_data  (cmd_slot_data),
    .tx_data        (cw_tx_data),
    .tx_valid       (cw_tx_valid),
    .tx_frame       (cw_tx_frame)
  );

  ring_tx u_tx_ccw (
    .clk_ring       (clk_ring),
    .rst_n          (rst_n),
    .tb_frame       (frame_start),
    .cmd_slot_valid (cmd_slot_valid),
    .cmd_slot_data  (cmd_slot_data),
    .tx_data        (ccw_tx_data),
    .tx_valid       (ccw_tx_valid),
    .tx_frame       (ccw_tx_frame)
  );

  // hop latency
  logic [15:0] hop_cw;
  logic [15:0] hop_ccw;

  hop_tracker u_hop (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .cw_tx_frame   (cw_tx_frame),
    .ccw_tx_frame  (ccw_tx_frame),
    .cw_sync_seen  (cw_sync_seen),
    .ccw_sync_seen (ccw_sync_seen),
    .hop_cw        (hop_cw),
    .hop_ccw       (hop_ccw)
  );

  // history
  logic [1:0]        bank_request;
  logic [1:0][8:0]   bank_request_address;
  logic [1:0]        bank_grant;
  logic [1:0][31:0]  bank_data;
  logic [127:0][2:0] snapshot_position;
  logic [127:0][3:0] snapshot_count;
  logic [1:0]        bank_enable;
  logic [1:0]        bank_write;
  logic [1:0]        bank_read;
  logic [1:0][8:0]   bank_address;
  logic [1:0][31:0]  bank_write_data;
  logic [1:0][31:0]  bank_read_data;

  hist_writer u_writer (
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .cw_take_toggle    (cw_take_toggle),
    .cw_take_index     (cw_take_index),
    .cw_take_word      (cw_take_word),
    .ccw_take_toggle   (ccw_take_toggle),
    .ccw_take_index    (ccw_take_index),
    .ccw_take_word     (ccw_take_word),
    .tb_strobe         (strobe),
    .tb_frame          (frame_start),
    .read_request      (bank_request),
    .read_address      (bank_request_address),
    .read_grant        (bank_grant),
    .read_data         (bank_data),
    .snapshot_position (snapshot_position),
    .snapshot_count    (snapshot_count),
    .bank_enable       (bank_enable),
    .bank_write        (bank_write),
    .bank_read         (bank_read),
    .bank_address      (bank_address),
    .bank_write_data   (bank_write_data),
    .bank_read_data    (bank_read_data)
  );

  sram_512x32 u_hist_even (
    .clk        (clk_core),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .read       (bank_read[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  sram_512x32 u_hist_odd (
    .clk        (clk_core),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .read       (bank_read[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  // interpolation lanes
  // Lane i takes submodules i, i + LANES, i + 2 LANES and so on, and sees the snapshot
  // of those alone, in that order.
  logic [LANES-1:0]                  lane_allow;
  logic [LANES-1:0]                  lane_taken;
  logic [LANES-1:0]                  lane_request;
  logic [LANES-1:0]                  lane_bank;
  logic [LANES-1:0][8:0]             lane_address;
  logic [LANES-1:0]                  lane_grant;
  logic [LANES-1:0]                  lane_result_valid;
  logic [LANES-1:0][29:0]            lane_result_word;
  logic [LANES-1:0][127:0][2:0]      lane_position;
  logic [LANES-1:0][127:0][3:0]      lane_count;

  always_comb begin
    lane_position = '0;
    lane_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int step = 0; step < LANE_SHARE; step++) begin
        if (lane + step * LANES < 128) begin
          lane_position[lane][step] = snapshot_position[lane + step * LANES];
          lane_count[lane][step] = snapshot_count[lane + step * LANES];
        end
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    interp_lane u_lane (
      .clk_core          (clk_core),
      .rst_n             (rst_n),
      .lane_number       (2'(lane)),
      .lane_count        (2'(LANES)),
      .start             (strobe),
      .start_time        (strobe_time),
      .snapshot_position (lane_position[lane]),
      .snapshot_count    (lane_count[lane]),
      .issue_allow       (lane_allow[lane]),
      .issue_taken       (lane_taken[lane]),
      .read_request      (lane_request[lane]),
      .read_bank         (lane_bank[lane]),
      .read_address      (lane_address[lane]),
      .read_grant        (lane_grant[lane]),
      .read_data         (bank_data),
      .result_valid      (lane_result_valid[lane]),
      .result_word       (lane_result_word[lane])
    );
  end

  // bank reads, the lowest lane first
  logic [1:0][1:0] bank_owner;

  always_comb begin
    bank_request = '0;
    bank_request_address = '0;
    bank_owner = '0;
    for (int bank = 0; bank < 2; bank++) begin
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (lane_request[lane] && (lane_bank[lane] == bank[0])) begin
          bank_request[bank] = 1'b1;
          bank_request_address[bank] = lane_address[lane];
          bank_owner[bank] = 2'(lane);
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_grant[lane] = bank_grant[lane_bank[lane]] && (bank_owner[lane_bank[lane]] == 2'(lane));
    end
  end

  // result queue
  // A lane starts a submodule only while the queue holds a free entry for every
  // result in flight, so back-pressure never drops a result.
  logic [QUEUE_DEPTH-1:0][29:0] queue_entries;
  logic [QUEUE_BITS-1:0]        queue_write;
  logic [QUEUE_BITS-1:0]        queue_read;
  logic [QUEUE_BITS:0]          queue_used;
  logic [QUEUE_BITS:0]          queue_owed;
  logic                         queue_pop;
  logic [QUEUE_BITS:0]          push_count;
  logic [QUEUE_BITS:0]          taken_count;

  assign queue_pop = (queue_used != '0) && (!res_valid || res_ready);

  always_comb begin
    push_count = '0;
    taken_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      push_count = push_count + (QUEUE_BITS + 1)'(lane_result_valid[lane]);
      taken_count = taken_count + (QUEUE_BITS + 1)'(lane_taken[lane]);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_allow[lane] = (queue_owed + (QUEUE_BITS + 1)'(lane)) < (QUEUE_BITS + 1)'(QUEUE_DEPTH);
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      queue_entries <= '0;
      queue_write <= '0;
      queue_read <= '0;
      queue_used <= '0;
      queue_owed <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_result_valid[lane]) begin
          queue_entries[queue_write + QUEUE_BITS'(rank(lane_result_valid, lane))] <= lane_result_word[lane];
        end
      end
      queue_write <= queue_write + QUEUE_BITS'(push_count);
      if (queue_pop) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_used <= queue_used + push_count - (QUEUE_BITS + 1)'(queue_pop);
      queue_owed <= queue_owed + taken_count - (QUEUE_BITS + 1)'(queue_pop);
    end
  end

  function automatic int rank(input logic [LANES-1:0] valid, input int lane);
    rank = 0;
    for (int lower = 0; lower < lane; lower++) begin
      rank = rank + int'(valid[lower]);
    end
  endfunction

  // result port
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data <= '0;
    end else begin
      if (queue_pop) begin
        res_valid <= 1'b1;
        res_data <= {2'b00, queue_entries[queue_read]};
      end else if (res_ready) begin
        res_valid <= 1'b0;
      end
    end
  end

  // status, sampled in clk_core
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      stat_crc_cw <= '0;
      stat_crc_ccw <= '0;
      stat_hop_cw <= 16'hFFFF;
      stat_hop_ccw <= 16'hFFFF;
      stat_break <= '0;
      stat_lost_cw <= '0;
      stat_lost_ccw <= '0;
      stat_cmd_sent <= '0;
    end else begin
      stat_crc_cw <= crc_cw_count;
      stat_crc_ccw <= crc_ccw_count;
      stat_hop_cw <= hop_cw;
      stat_hop_ccw <= hop_ccw;
      stat_break <= break_loc;
      stat_lost_cw <= cw_lost_count;
      stat_lost_ccw <= ccw_lost_count;
      stat_cmd_sent <= sent_count;
    end
  end

endmodule
