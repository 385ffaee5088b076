module record_proof #(
  parameter BUFFER = 0,
  parameter ODD = 0
) (
  input          clk_core,
  input          clk_half,
  input          rst_n,
  input          strobe,
  input  [3:0]   res_valid,
  input  [127:0] res_data,
  input  [49:0]  voltage_sum,
  input  [19:0]  present_count,
  input  [31:0]  lowest_voltage,
  input  [17:0]  lowest_submodule,
  input  [31:0]  highest_voltage,
  input  [17:0]  highest_submodule,
  input          vc_rec_ready,
  input  [31:0]  rec_buffer_u_rec0_even_read_data,
  input  [31:0]  rec_buffer_u_rec0_odd_read_data,
  input  [31:0]  rec_buffer_u_rec1_even_read_data,
  input  [31:0]  rec_buffer_u_rec1_odd_read_data
);

  localparam FREE = 2'd0;
  localparam OPEN = 2'd1;
  localparam CLOSED = 2'd2;
  localparam IDLE = 2'd0;
  localparam READ = 2'd1;
  localparam RELEASE = 2'd2;

  // clock_gen's own counter gives half_edge, and it counts every clk_core edge
  wire half_edge;

  clocks u_clocks (
    .clk_core     (clk_core),
    .clk_core_out (clk_core),
    .clk_scan     (1'b0),
    .scan_mode    (1'b0),
    .rst_n        (rst_n),
    .half_edge    (half_edge)
  );

  // reset at the start
  initial assume (!rst_n);

  // clk_half registers load where half_edge is high
  always @* assume (clk_half == half_edge);

`ifdef READOUT
  // one record with even word 32 alone, read out without backpressure
  reg [9:0] step = 10'd0;

  always @($global_clock) if (step != 10'd1023) step <= step + 10'd1;

  always @* begin
    assume (rst_n == (step != 10'd0));
    assume (strobe == (step == 10'd2));
    assume (res_valid == {3'b000, step == 10'd4});
    assume (res_data == {96'd0, 32'h2000_0000});
    assume (vc_rec_ready);
    assume (voltage_sum == '0 && present_count == '0 && lowest_voltage == '0 && lowest_submodule == '0);
    assume (highest_voltage == '0 && highest_submodule == '0);
    assume (rec_buffer_u_rec0_even_read_data == '0 && rec_buffer_u_rec0_odd_read_data == '0);
    assume (rec_buffer_u_rec1_even_read_data == '0 && rec_buffer_u_rec1_odd_read_data == '0);
  end
`endif

  // both pairs, with every output and register compared except the maps and taken
  `include "copies.vh"

  // reads of each buffer since its maps were cleared
  wire       read_go = half_edge && gold_read_request && !gold_read_index[8];
  reg  [8:0] reads_0, reads_1;

  // A free constant names the tracked bit of one map of release 2.0. The proof holds for
  // every value, and it is run once for each map, because a relation on one bit of one map
  // closes in seconds where the whole maps had not closed after 25 minutes.
  (* anyconst *) reg [7:0] tracked;

  // taken is compared where it last loaded from the tracked bit, or at reset
  reg [1:0] taken_tracked;

  always @($global_clock) begin
    if (!rst_n || gold_stat_clear[0])
      reads_0 <= 9'd0;
    else if (read_go && !gold_read_buffer)
      reads_0 <= reads_0 + 9'd1;
    if (!rst_n || gold_stat_clear[1])
      reads_1 <= 9'd0;
    else if (read_go && gold_read_buffer)
      reads_1 <= reads_1 + 9'd1;
    if (!rst_n)
      taken_tracked <= 2'b11;
    else if (read_go)
      taken_tracked[gold_read_buffer] <= !gold_stat_clear[gold_read_buffer] ?
                                         gold_read_index[7:0] == tracked : taken_tracked[gold_read_buffer];
  end

  genvar b, i;
  generate
    for (b = 0; b < 2; b = b + 1) begin : g_buffer
      wire [8:0] done = b ? reads_1 : reads_0;
      wire [255:0] gold_map = ODD ? gold_map_odd[b*256 +: 256] : gold_map_even[b*256 +: 256];
      wire [255:0] gate_map = ODD ? gate_map_odd[b*256 +: 256] : gate_map_even[b*256 +: 256];
      wire [1:0]   gold_taken = ODD ? gold_rec_buffer_taken_odd : gold_rec_buffer_taken_even;
      wire [1:0]   gate_taken = ODD ? gate_rec_buffer_taken_odd : gate_rec_buffer_taken_even;

      wire [1:0] state = gold_rec_buffer_state[b*2 +: 2];
      wire       being_read = gold_vc_port_state != IDLE && gold_read_buffer == b;

      always @* if (rst_n) begin
        // release 1.2's map is release 2.0's shifted down by the reads since the clear
        assert (done <= 9'd256);
        if (b == BUFFER && done <= tracked)
          assert (gold_map[tracked - done[7:0]] == gate_map[tracked]);
        if (b == BUFFER && taken_tracked[b])
          assert (gold_taken[b] == gate_taken[b]);

        // reads run in index order from the clear
        if (read_go && gold_read_buffer == b && !gold_stat_clear[b])
          assert (gold_read_index[7:0] == done[7:0] && done < 9'd256);

        // no write reaches a buffer once its readout has started
        if (gold_rec_buffer_sram_write[b*2 +: 2] != 2'b00)
          assert (done == 9'd0 && !being_read);

        // a buffer is cleared when it opens, and read only while closed
        if (state == OPEN)
          assert (done == 9'd0 || gold_stat_clear[b]);
        if (gold_stat_clear[b])
          assert (state == OPEN);
        if (state == CLOSED && !being_read)
          assert (done == 9'd0);
      end
    end
  endgenerate

  // readout control
  wire [8:0] issued = gold_vc_port_issue_index - {8'd0, gold_read_request};
  wire [2:0] count = gold_vc_port_count;

  always @* if (rst_n) begin
    assert (gold_vc_port_state != 2'd3);
    assert (gold_rec_buffer_state[1:0] != 2'd3 && gold_rec_buffer_state[3:2] != 2'd3);
    assert (gold_vc_port_issue_index <= 9'd259);
    if (gold_rec_buffer_record_open)
      assert (gold_rec_buffer_state[gold_rec_buffer_open_buffer*2 +: 2] == OPEN);

    if (gold_vc_port_state != IDLE) begin
      assert (gold_rec_buffer_state[gold_read_buffer*2 +: 2] == CLOSED);
      assert ((gold_read_buffer ? reads_1 : reads_0) == (issued > 9'd256 ? 9'd256 : issued));
    end
    assert (gold_release_request == (gold_vc_port_state == RELEASE));
    if (gold_release_request)
      assert (gold_release_buffer == gold_read_buffer && gold_vc_port_issue_index == 9'd259);

    // requests in flight carry the last indexes issued, in order
    assert (gold_vc_port_issue_index >= gold_read_request + gold_vc_port_stage1_valid + gold_vc_port_stage2_valid);
    if (gold_read_request)
      assert (gold_vc_port_state == READ && gold_read_index == gold_vc_port_issue_index - 9'd1);
    if (gold_vc_port_stage1_valid)
      assert (gold_vc_port_stage1_index == issued - 9'd1);
    if (gold_vc_port_stage2_valid)
      assert (gold_vc_port_stage2_index == issued - 9'd1 - gold_vc_port_stage1_valid);
    if (gold_vc_port_state != READ)
      assert (!gold_read_request && !gold_vc_port_stage1_valid && !gold_vc_port_stage2_valid && count == 3'd0);

    // the last beat is issued last, and nothing follows it
    assert (gold_vc_rec_valid == (count != 3'd0));
    assert ({1'b0, count} + gold_read_request + gold_vc_port_stage1_valid + gold_vc_port_stage2_valid <= 4'd4);
    if (gold_vc_port_stage1_valid && gold_vc_port_stage1_index == 9'd258)
      assert (gold_vc_port_issue_index == 9'd259 && !gold_read_request);
    if (gold_vc_port_stage2_valid && gold_vc_port_stage2_index == 9'd258)
      assert (gold_vc_port_issue_index == 9'd259 && !gold_read_request && !gold_vc_port_stage1_valid);
  end

  // entry i lies at the top of the word downwards, and bit 64 marks the last beat
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_entry
      always @* if (rst_n && count > i && gold_vc_port_entry[(3-i)*65 + 64])
        assert (gold_vc_port_issue_index == 9'd259 && count == i + 1 && !gold_read_request &&
                !gold_vc_port_stage1_valid && !gold_vc_port_stage2_valid);
    end
  endgenerate

endmodule
