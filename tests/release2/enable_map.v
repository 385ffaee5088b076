// A clk_half register becomes a clk_core register that loads while its clock input is high.
// The proof script then moves its clock to clk_core, and the harness drives clk_half with
// half_edge, so every step is one clk_core cycle.
module \$aldff (CLK, ALOAD, AD, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter ALOAD_POLARITY = 1'b1;

  input CLK;
  input ALOAD;
  input [WIDTH-1:0] AD;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  \$aldffe #(
    .WIDTH(WIDTH),
    .CLK_POLARITY(1'b1),
    .EN_POLARITY(1'b1),
    .ALOAD_POLARITY(ALOAD_POLARITY)
  ) _TECHMAP_REPLACE_ (
    .CLK(CLK),
    .EN(CLK),
    .ALOAD(ALOAD),
    .AD(AD),
    .D(D),
    .Q(Q)
  );
endmodule
