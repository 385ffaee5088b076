module cmd_queue (
  input  logic               clk_core,
  input  logic               clk_ring,
  input  logic               rst_n,
  input  logic               cmd_valid,
  input  logic [38:0]        cmd_data,
  output logic               cmd_ready,
  input  logic               tb_frame,
  output logic [7:0]         cmd_slot_valid,
  output logic [7:0][38:0]   cmd_slot_data,
  output logic [15:0]        sent_count
);

  localparam logic [3:0] DEPTH = 4'd8;

  logic [7:0][38:0] entries;
  logic [3:0]       write_ptr;
  logic [3:0]       read_ptr;

  // write side, clk_core
  // Fullness is taken against the read pointer before this edge, which the ring side
  // advances only at the edge that copies the entries out. An entry is therefore never
  // reused before its copy, and a ready of 1 always has a free entry behind it.
  logic       push;
  logic [3:0] write_next;
  logic [3:0] used_next;

  assign push = cmd_valid && cmd_ready;
  assign write_next = write_ptr + {3'd0, push};
  assign used_next = write_next - read_ptr;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      entries <= '0;
      write_ptr <= '0;
      cmd_ready <= 1'b0;
    end else begin
      if (push) begin
        entries[write_ptr[2:0]] <= cmd_data;
      end
      write_ptr <= write_next;
      cmd_ready <= (used_next != DEPTH);
    end
  end

  // read side, clk_ring
  // Every waiting command fits one frame, so a frame start empties the queue. The sent
  // count is added one ring cycle later, to keep the adder off the path from clk_core.
  logic [3:0]       waiting;
  logic [3:0]       popped;
  logic [7:0][38:0] rotate_one;
  logic [7:0][38:0] rotate_two;
  logic [7:0][38:0] rotate_four;
  logic [16:0]      sent_sum;

  assign waiting = write_ptr - read_ptr;
  assign sent_sum = {1'b0, sent_count} + {13'd0, popped};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rotate_one[i] = read_ptr[0] ? entries[(i + 1) % 8] : entries[i];
    end
    for (int i = 0; i < 8; i++) begin
      rotate_two[i] = read_ptr[1] ? rotate_one[(i + 2) % 8] : rotate_one[i];
    end
    for (int i = 0; i < 8; i++) begin
      rotate_four[i] = read_ptr[2] ? rotate_two[(i + 4) % 8] : rotate_two[i];
    end
  end

  always_ff @(posedge clk_ring or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= '0;
      cmd_slot_valid <= '0;
      cmd_slot_data <= '0;
      popped <= '0;
      sent_count <= '0;
    end else begin
      popped <= '0;
      if (tb_frame) begin
        read_ptr <= write_ptr;
        for (int i = 0; i < 8; i++) begin
          cmd_slot_valid[i] <= (4'(i) < waiting);
        end
        cmd_slot_data <= rotate_four;
        popped <= waiting;
      end
      sent_count <= sent_sum[16] ? 16'hFFFF : sent_sum[15:0];
    end
  end

endmodule
