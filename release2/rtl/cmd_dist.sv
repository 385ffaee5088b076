// Release 2.0 command distributor: release 1.2's rtl/cmd_dist.sv with a clk_core arrival
// stage, so that the queue entries load under clk_core conditions alone and are gated.
// The build takes this file in place of rtl/cmd_dist.sv for the release 2.0 top.
module cmd_dist (
  input  logic             clk_half,
  input  logic             clk_core,
  input  logic             rst_n,
  input  logic             half_edge,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]      vc_cmd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             vc_cmd_valid,
  output logic             vc_cmd_ready,
  output logic [3:0]       vc_cmd_space,

  input  logic [3:0]       soft_reset,
  input  logic [3:0]       soft_active,

  output logic [3:0]       cmd_valid,
  output logic [3:0][38:0] cmd_data,
  input  logic [3:0]       cmd_ready,
  output logic [3:0][15:0] cmd_dropped
);

  localparam int DEPTH = 8;
  localparam logic [3:0] FULL = 4'd8;
  localparam logic [3:0] SPACE_LIMIT = 4'd6;

  // boundary registers, clk_half
  logic        in_valid;
  logic [1:0]  in_ring;
  logic [38:0] in_command;
  logic [3:0][3:0] queue_count;

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      vc_cmd_ready <= 1'b0;
      in_valid <= 1'b0;
      in_ring <= 2'd0;
      in_command <= 39'd0;
    end else begin
      vc_cmd_ready <= 1'b1;
      in_valid <= vc_cmd_valid && vc_cmd_ready;
      in_ring <= vc_cmd_data[63:62];
      in_command <= {vc_cmd_data[61:55], vc_cmd_data[31:0]};
    end
  end

  // space flags
  // The count adds the command waiting in the boundary register and the one taken at this edge.
  for (genvar n = 0; n < 4; n++) begin : g_space
    logic       pending;
    logic       arriving;
    logic [3:0] total;

    assign pending = in_valid && (in_ring == n);
    assign arriving = vc_cmd_valid && vc_cmd_ready && (vc_cmd_data[63:62] == n);
    assign total = queue_count[n] + {3'd0, pending} + {3'd0, arriving};

    always_ff @(posedge clk_half or negedge rst_n) begin
      if (!rst_n) begin
        vc_cmd_space[n] <= 1'b0;
      end else begin
        vc_cmd_space[n] <= !soft_reset[n] && !soft_active[n] && (total <= SPACE_LIMIT);
      end
    end
  end

  // arrival stage, clk_core
  // It takes the boundary register at every core edge, so it holds a command from the core
  // edge midway through the clk_half period, one core period after the clk_half edge that
  // launched it. It is the crossing's capture register, timed at one core period.
  logic        arrival_valid;
  logic [1:0]  arrival_ring;
  logic [38:0] arrival_command;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
      arrival_ring <= 2'd0;
      arrival_command <= 39'd0;
    end else begin
      arrival_valid <= in_valid;
      arrival_ring <= in_ring;
      arrival_command <= in_command;
    end
  end

  // queues, clk_core
  // The arrival stage is taken only at core edges that are clk_half edges, so each command
  // is seen once, at the same edge as the boundary register before this release. Entry 0 of
  // each queue drives the partition directly.
  for (genvar n = 0; n < 4; n++) begin : g_queue
    logic [38:0] entry [DEPTH];
    logic [3:0]  count;
    logic        in_reset;
    logic        in_reset_seen;
    logic        arrive;
    logic        pop;
    logic        full;
    logic        fits;
    logic        push;
    logic        drop;
    logic [3:0]  count_next;
    logic [3:0]  push_slot;
    logic [3:0]  flushed;

    assign in_reset = soft_reset[n] || soft_active[n];
    assign arrive = half_edge && arrival_valid && (arrival_ring == n);
    assign pop = cmd_valid[n] && cmd_ready[n];
    assign full = (count == FULL) && !pop;
    assign fits = arrive && !full;
    assign push = fits && !in_reset;
    assign drop = arrive && (in_reset || full);
    assign count_next = count + {3'd0, push} - {3'd0, pop};
    assign push_slot = pop ? count - 4'd1 : count;
    assign queue_count[n] = count;

    // count and valid
    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        count <= 4'd0;
        cmd_valid[n] <= 1'b0;
      end else if (in_reset) begin
        count <= 4'd0;
        cmd_valid[n] <= 1'b0;
      end else begin
        count <= count_next;
        cmd_valid[n] <= (count_next != 4'd0);
      end
    end

    // entries
    // An entry loads on a push into its slot or on a pop, both launched by clk_core
    // registers and the partition's cmd_ready, so each entry is a bank behind one gate.
    // The entries do not hold under soft reset: while the count and cmd_valid are cleared,
    // their content is unused, and cmd_data is defined only while cmd_valid is high.
    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < DEPTH; i++) begin
          entry[i] <= 39'd0;
        end
      end else begin
        for (int i = 0; i < DEPTH - 1; i++) begin
          if (fits && (push_slot == 4'(i))) begin
            entry[i] <= arrival_command;
          end else if (pop) begin
            entry[i] <= entry[i + 1];
          end
        end
        if (fits && (push_slot == 4'(DEPTH - 1))) begin
          entry[DEPTH - 1] <= arrival_command;
        end
      end
    end

    assign cmd_data[n] = entry[0];

    // drop counter
    // It restarts in the first cycle of a soft reset with the commands flushed from the queue.
    assign flushed = count - {3'd0, pop} + {3'd0, drop};

    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        in_reset_seen <= 1'b0;
        cmd_dropped[n] <= 16'd0;
      end else begin
        in_reset_seen <= in_reset;
        if (in_reset && !in_reset_seen) begin
          cmd_dropped[n] <= {12'd0, flushed};
        end else if (drop && (cmd_dropped[n] != 16'hFFFF)) begin
          cmd_dropped[n] <= cmd_dropped[n] + 16'd1;
        end
      end
    end
  end

endmodule
