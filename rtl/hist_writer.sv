module hist_writer (
  input  logic              clk_core,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              cw_take_toggle,
  input  logic [6:0]        cw_take_index,
  input  logic [31:0]       cw_take_word,
  input  logic              ccw_take_toggle,
  input  logic [6:0]        ccw_take_index,
  input  logic [31:0]       ccw_take_word,
  input  logic              tb_strobe,
  input  logic              tb_frame,
  input  logic [1:0]        read_request,
  input  logic [1:0][8:0]   read_address,
  output logic [1:0]        read_grant,
  output logic [1:0][31:0]  read_data,
  output logic [127:0][2:0] snapshot_position,
  output logic [127:0][3:0] snapshot_count,
  output logic [1:0]        bank_enable,
  output logic [1:0]        bank_write,
  output logic [1:0]        bank_read,
  output logic [1:0][8:0]   bank_address,
  output logic [1:0][31:0]  bank_write_data,
  input  logic [1:0][31:0]  bank_read_data
);

  localparam int CW = 0;
  localparam int CCW = 1;

  logic [1:0]        take_toggle;
  logic [1:0][6:0]   take_index;
  logic [1:0][31:0]  take_word;

  assign take_toggle = {ccw_take_toggle, cw_take_toggle};
  assign take_index = {ccw_take_index, cw_take_index};
  assign take_word = {ccw_take_word, cw_take_word};

  // per submodule state
  logic [127:0][2:0] position;
  logic [127:0][3:0] count;
  logic [127:0][1:0] staleness;

  // pending writes, one for each direction
  logic [1:0]        toggle_seen;
  logic [1:0]        flip;
  logic [1:0]        pending_valid;
  logic [1:0][6:0]   pending_index;
  logic [1:0][31:0]  pending_word;
  logic [1:0][2:0]   pending_position;
  logic [1:0][1:0]   pending_wait;
  logic [1:0]        written;

  assign flip = take_toggle ^ toggle_seen;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= '0;
      pending_valid <= '0;
      pending_index <= '0;
      pending_word <= '0;
      pending_position <= '0;
      pending_wait <= '0;
    end else begin
      toggle_seen <= take_toggle;
      for (int channel = 0; channel < 2; channel++) begin
        if (flip[channel]) begin
          pending_valid[channel] <= 1'b1;
          pending_index[channel] <= take_index[channel];
          pending_word[channel] <= take_word[channel];
          pending_position[channel] <= position[take_index[channel]];
          pending_wait[channel] <= 2'd0;
        end else if (written[channel]) begin
          pending_valid[channel] <= 1'b0;
        end else if (pending_valid[channel] && (pending_wait[channel] != 2'd3)) begin
          pending_wait[channel] <= pending_wait[channel] + 2'd1;
        end
      end
    end
  end

  // bank arbitration
  // A lane read goes first until the oldest write has waited two cycles. When both
  // directions wait on one bank, the older write goes after one cycle, so that the
  // second one still gets the bank within two.
  logic [1:0][1:0] wants;
  logic [1:0]      head_is_ccw;
  logic [1:0][1:0] head_wait;
  logic [1:0]      head_urgent;
  logic [1:0]      write_take;

  always_comb begin
    written = '0;
    for (int bank = 0; bank < 2; bank++) begin
      for (int channel = 0; channel < 2; channel++) begin
        wants[bank][channel] = pending_valid[channel] && (pending_index[channel][0] == bank[0]);
      end
      head_is_ccw[bank] = wants[bank][CCW] && (!wants[bank][CW] || (pending_wait[CCW] > pending_wait[CW]));
      head_wait[bank] = head_is_ccw[bank] ? pending_wait[CCW] : pending_wait[CW];
      head_urgent[bank] = (head_wait[bank] >= 2'd2) || (wants[bank][CW] && wants[bank][CCW] && (head_wait[bank] >= 2'd1));
      write_take[bank] = (wants[bank] != 2'b00) && (!read_request[bank] || head_urgent[bank]);
      read_grant[bank] = read_request[bank] && !write_take[bank];
      if (write_take[bank]) begin
        written[head_is_ccw[bank]] = 1'b1;
      end
      bank_enable[bank] = write_take[bank] || read_request[bank];
      bank_write[bank] = write_take[bank];
      bank_read[bank] = read_grant[bank];
      bank_address[bank] = read_address[bank];
      if (write_take[bank]) begin
        bank_address[bank] = {pending_index[head_is_ccw[bank]][6:1], pending_position[head_is_ccw[bank]]};
      end
      bank_write_data[bank] = pending_word[head_is_ccw[bank]];
    end
  end

  // read data straight from the macro pins
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= bank_read_data;
    end
  end

  // position, count and staleness
  // The counts follow a write two cycles after its bank cycle. A strobe reaches this
  // unit one cycle after the partition port, so its snapshot then holds exactly the
  // writes made before the strobe's cycle at the port. Frame starts take the same
  // delay to keep their order against the writes.
  logic [1:0]      event_valid;
  logic [1:0][6:0] event_index;
  logic            frame_last;
  logic            frame_event;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= '0;
      event_index <= '0;
      frame_last <= 1'b0;
      frame_event <= 1'b0;
    end else begin
      event_valid <= written;
      event_index <= pending_index;
      frame_last <= tb_frame;
      frame_event <= tb_frame && !frame_last;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      count <= '0;
      staleness <= '0;
    end else begin
      for (int submodule = 0; submodule < 128; submodule++) begin
        if ((event_valid[CW] && (event_index[CW] == 7'(submodule))) || (event_valid[CCW] && (event_index[CCW] == 7'(submodule)))) begin
          position[submodule] <= position[submodule] + 3'd1;
          staleness[submodule] <= 2'd0;
          if (count[submodule] != 4'd8) begin
            count[submodule] <= count[submodule] + 4'd1;
          end
        end else if (frame_event && (staleness[submodule] != 2'd3)) begin
          staleness[submodule] <= staleness[submodule] + 2'd1;
          if (staleness[submodule] == 2'd2) begin
            count[submodule] <= 4'd0;
          end
        end
      end
    end
  end

  // snapshot at the strobe
  logic snapshot_clock;

  clock_gate u_snapshot_gate (
    .clk         (clk_core),
    .enable      (tb_strobe),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_position <= '0;
      snapshot_count <= '0;
    end else begin
      snapshot_position <= position;
      snapshot_count <= count;
    end
  end

  // take to history write
  // A flip is sampled at the first clk_core edge after its clk_ring edge, and its
  // write reaches the bank at most three edges later, four clk_core cycles in all.
  // Neither holds while the partition is in reset, when the registers may still hold their
  // power-up state.
  for (genvar channel = 0; channel < 2; channel++) begin : g_latency
    assert property (@(posedge clk_core) disable iff (!rst_n) $past(flip[channel], 3) |-> written[channel] || $past(written[channel], 1) || $past(written[channel], 2));
    assert property (@(posedge clk_core) disable iff (!rst_n) flip[channel] |-> !pending_valid[channel] || written[channel]);
  end

endmodule
