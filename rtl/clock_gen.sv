module clock_gen (
  input  logic clk_core,
  input  logic clk_scan,
  input  logic scan_mode,
  input  logic rst_n,
  output logic clk_core_out,
  output logic clk_half,
  output logic clk_ring,
  output logic half_edge,
  output logic ring_edge,
  output logic ring_edge_next
);

  logic       root_clk;
  logic [1:0] count;
  logic       half_enable;
  logic       ring_enable;

  // scan bypass at the root
  clock_mux u_root_mux (
    .clk_0   (clk_core),
    .clk_1   (clk_scan),
    .select  (scan_mode),
    .clk_out (root_clk)
  );

  // enable counter
  // It runs on the gated core clock, so it is clocked by clk_scan in shift like every other register.
  always_ff @(posedge clk_core_out or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else begin
      count <= count + 2'd1;
    end
  end

  // Both enables decode from count zero so that the divided clocks rise on the same root edge.
  assign half_enable = !count[0];
  assign ring_enable = (count == 2'd0);

  // edge flags for core logic, true when the coming core edge is also that clock's edge
  assign half_edge = half_enable;
  assign ring_edge = ring_enable;
  assign ring_edge_next = (count == 2'd3);

  // gates of one cell type
  clock_gate u_gate_core (
    .clk         (root_clk),
    .enable      (1'b1),
    .test_enable (scan_mode),
    .gated_clk   (clk_core_out)
  );

  clock_gate u_gate_half (
    .clk         (root_clk),
    .enable      (half_enable),
    .test_enable (scan_mode),
    .gated_clk   (clk_half)
  );

  clock_gate u_gate_ring (
    .clk         (root_clk),
    .enable      (ring_enable),
    .test_enable (scan_mode),
    .gated_clk   (clk_ring)
  );

endmodule
