module reset_ctrl (
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       scan_mode,
  input  logic       ring_edge_next,
  input  logic [3:0] soft_reset,
  output logic       hub_rst_n,
  output logic [3:0] soft_active,
  output logic [3:0] part_rst_n
);

  localparam logic [2:0] STRETCH_CYCLES = 3'd7;

  logic       hub_rst_sync;
  logic [3:0] part_rst_reg;

  // hub reset synchronizer
  sync_cell u_rst_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (hub_rst_sync)
  );

  // test bypass
  // In scan mode the resets come straight from rst_n, so that no shifting register can
  // reset another one.
  assign hub_rst_n = scan_mode ? rst_n : hub_rst_sync;
  assign part_rst_n = scan_mode ? {4{rst_n}} : part_rst_reg;

  // partition resets
  // A partition leaves reset only after the edge ahead of a ring edge, so its first active
  // edge is an edge of both clk_core and clk_ring, as after the hub reset.
  for (genvar n = 0; n < 4; n++) begin : g_part
    logic [2:0] stretch;
    logic       hold;

    assign hold = soft_reset[n] || (stretch != 3'd0);

    always_ff @(posedge clk_core or negedge hub_rst_n) begin
      if (!hub_rst_n) begin
        stretch <= 3'd0;
        soft_active[n] <= 1'b0;
        part_rst_reg[n] <= 1'b0;
      end else begin
        if (soft_reset[n]) begin
          stretch <= STRETCH_CYCLES;
        end else if (stretch != 3'd0) begin
          stretch <= stretch - 3'd1;
        end
        soft_active[n] <= hold;
        if (hold) begin
          part_rst_reg[n] <= 1'b0;
        end else if (ring_edge_next) begin
          part_rst_reg[n] <= 1'b1;
        end
      end
    end
  end

endmodule
