module clock_proof (
  input rst_n
);

  // every step is one edge of clk_core
  reg clk_core = 1'b0;

  always @($global_clock) clk_core <= !clk_core;

  wire clk_core_out, clk_half, half_edge;

  clocks u_clocks (
    .clk_core     (clk_core),
    .clk_scan     (1'b0),
    .scan_mode    (1'b0),
    .rst_n        (rst_n),
    .clk_core_out (clk_core_out),
    .clk_half     (clk_half),
    .half_edge    (half_edge)
  );

  reg core_last = 1'b0;
  reg half_last = 1'b0;
  reg edge_last = 1'b0;
  reg reset_last = 1'b0;

  always @($global_clock) begin
    core_last <= clk_core;
    half_last <= clk_half;
    edge_last <= half_edge;
    reset_last <= rst_n;
  end

  wire core_rise = clk_core && !core_last;

  // reset at the start, and released at a clk_core edge as reset_ctrl releases it
  initial assume (!rst_n);
  always @* if (rst_n && !reset_last) assume (core_rise);

  always @* begin
    assert (clk_core_out == clk_core);
    if (reset_last)
      assert ((clk_half && !half_last) == (core_rise && edge_last));
  end

endmodule
