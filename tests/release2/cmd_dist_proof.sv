module cmd_dist_proof (
  input        clk_core,
  input        clk_half,
  input        rst_n,
  input [63:0] vc_cmd_data,
  input        vc_cmd_valid,
  input [3:0]  soft_reset,
  input [3:0]  soft_active,
  input [3:0]  cmd_ready
);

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

  // both units, clk_half registers loading at the edge that ends a half_edge cycle
  wire         gold_vc_cmd_ready, gate_vc_cmd_ready;
  wire [3:0]   gold_vc_cmd_space, gate_vc_cmd_space;
  wire [3:0]   gold_cmd_valid, gate_cmd_valid;
  wire [155:0] gold_cmd_data, gate_cmd_data;
  wire [63:0]  gold_cmd_dropped, gate_cmd_dropped;
  wire         gold_in_valid, gate_in_valid;
  wire [1:0]   gold_in_ring, gate_in_ring;
  wire [38:0]  gold_in_command, gate_in_command;
  wire [15:0]  gold_queue_count, gate_queue_count;
  wire [311:0] gold_entry [4];
  wire [311:0] gate_entry [4];
  wire         arrival_valid;
  wire [1:0]   arrival_ring;
  wire [38:0]  arrival_command;

  gold u_gold (
    .clk_half (clk_half), .clk_core (clk_core), .rst_n (rst_n), .half_edge (half_edge),
    .vc_cmd_data (vc_cmd_data), .vc_cmd_valid (vc_cmd_valid),
    .vc_cmd_ready (gold_vc_cmd_ready), .vc_cmd_space (gold_vc_cmd_space),
    .soft_reset (soft_reset), .soft_active (soft_active),
    .cmd_valid (gold_cmd_valid), .cmd_data (gold_cmd_data), .cmd_ready (cmd_ready),
    .cmd_dropped (gold_cmd_dropped),
    .in_valid (gold_in_valid), .in_ring (gold_in_ring), .in_command (gold_in_command),
    .queue_count (gold_queue_count),
    .entry0 (gold_entry[0]), .entry1 (gold_entry[1]), .entry2 (gold_entry[2]), .entry3 (gold_entry[3])
  );

  gate u_gate (
    .clk_half (clk_half), .clk_core (clk_core), .rst_n (rst_n), .half_edge (half_edge),
    .vc_cmd_data (vc_cmd_data), .vc_cmd_valid (vc_cmd_valid),
    .vc_cmd_ready (gate_vc_cmd_ready), .vc_cmd_space (gate_vc_cmd_space),
    .soft_reset (soft_reset), .soft_active (soft_active),
    .cmd_valid (gate_cmd_valid), .cmd_data (gate_cmd_data), .cmd_ready (cmd_ready),
    .cmd_dropped (gate_cmd_dropped),
    .in_valid (gate_in_valid), .in_ring (gate_in_ring), .in_command (gate_in_command),
    .queue_count (gate_queue_count),
    .entry0 (gate_entry[0]), .entry1 (gate_entry[1]), .entry2 (gate_entry[2]), .entry3 (gate_entry[3]),
    .arrival_valid (arrival_valid), .arrival_ring (arrival_ring), .arrival_command (arrival_command)
  );

  // reset at the start
  initial assume (!rst_n);

  // clk_half registers load where half_edge is high
  always @* assume (clk_half == half_edge);

  // ports
  always @* begin
    assert (gold_vc_cmd_ready == gate_vc_cmd_ready);
    assert (gold_vc_cmd_space == gate_vc_cmd_space);
    assert (gold_cmd_valid == gate_cmd_valid);
    assert (gold_cmd_dropped == gate_cmd_dropped);
  end

  genvar n, i;
  generate
    for (n = 0; n < 4; n = n + 1) begin : g_ring
      // cmd_data is defined only while cmd_valid is high
      always @* assert (!gold_cmd_valid[n] || gold_cmd_data[n*39 +: 39] == gate_cmd_data[n*39 +: 39]);

      // invariants of the induction
      always @* begin
        assert (gold_queue_count[n*4 +: 4] == gate_queue_count[n*4 +: 4]);
        assert (gold_queue_count[n*4 +: 4] <= 4'd8);
        assert (gold_cmd_valid[n] == (gold_queue_count[n*4 +: 4] != 4'd0));
      end

      // entry i is held only below the count, and entry 0 lies at the top of the word
      for (i = 0; i < 8; i = i + 1) begin : g_entry
        always @* assert (gold_queue_count[n*4 +: 4] <= i ||
                          gold_entry[n][(7-i)*39 +: 39] == gate_entry[n][(7-i)*39 +: 39]);
      end
    end
  endgenerate

  always @* begin
    assert (gold_in_valid == gate_in_valid);
    assert (gold_in_ring == gate_in_ring);
    assert (gold_in_command == gate_in_command);
    assert (!half_edge || (arrival_valid == gate_in_valid && arrival_ring == gate_in_ring &&
                           arrival_command == gate_in_command));
  end

endmodule
