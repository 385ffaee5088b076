module timebase (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        ring_edge,
  input  logic        periodic_enable,
  input  logic [15:0] strobe_period,
  input  logic [31:0] strobe_at,
  input  logic        strobe_at_toggle,
  output logic [31:0] ring_time,
  output logic [11:0] tb_time,
  output logic        tb_frame,
  output logic        tb_strobe,
  output logic [11:0] tb_t0,
  output logic        oneshot_armed,
  output logic [15:0] suppressed_count
);

  localparam logic [8:0] FRAME_LAST = 9'd279;
  localparam logic [15:0] PERIOD_MIN = 16'd80;
  localparam logic [6:0] GAP_MIN = 7'd75;
  localparam logic [6:0] GAP_MAX = 7'd127;

  logic [31:0] time_next;
  logic [8:0]  frame_next;
  logic [15:0] period_last;
  logic        periodic_active;
  logic [15:0] periodic_count;
  logic        periodic_due;
  logic        toggle_seen;
  logic        oneshot_match;
  logic        oneshot_due;
  logic [6:0]  gap;
  logic        candidate;
  logic        gap_clear;
  logic        strobe_fire;

  assign tb_time = ring_time[11:0];

  // ring time and frame start
  // time_next is the value of the next ring cycle, so the first ring edge after release loads 0.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      ring_time <= 32'd0;
      time_next <= 32'd0;
      frame_next <= 9'd0;
      tb_frame <= 1'b0;
    end else if (ring_edge) begin
      ring_time <= time_next;
      time_next <= time_next + 32'd1;
      tb_frame <= (frame_next == FRAME_LAST);
      if (frame_next == FRAME_LAST) begin
        frame_next <= 9'd0;
      end else begin
        frame_next <= frame_next + 9'd1;
      end
    end
  end

  // compares for the coming ring edge
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      period_last <= PERIOD_MIN - 16'd1;
      oneshot_match <= 1'b0;
    end else begin
      if (strobe_period < PERIOD_MIN) begin
        period_last <= PERIOD_MIN - 16'd1;
      end else begin
        period_last <= strobe_period - 16'd1;
      end
      oneshot_match <= (time_next == strobe_at);
    end
  end

  assign periodic_due = periodic_active && (periodic_count >= period_last);
  assign oneshot_due = oneshot_armed && oneshot_match;
  assign candidate = ring_edge && (periodic_due || oneshot_due);
  assign gap_clear = (gap >= GAP_MIN);
  assign strobe_fire = candidate && gap_clear;

  // periodic strobe
  // Ring cycle zero of the count is the first one that starts with the enable seen.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      periodic_active <= 1'b0;
      periodic_count <= 16'd0;
    end else if (!periodic_enable) begin
      periodic_active <= 1'b0;
    end else if (ring_edge) begin
      if (!periodic_active || periodic_due) begin
        periodic_count <= 16'd0;
      end else begin
        periodic_count <= periodic_count + 16'd1;
      end
      periodic_active <= 1'b1;
    end
  end

  // one-shot strobe
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      oneshot_armed <= 1'b0;
    end else begin
      toggle_seen <= strobe_at_toggle;
      if (strobe_at_toggle != toggle_seen) begin
        oneshot_armed <= 1'b1;
      end else if (candidate && oneshot_due) begin
        oneshot_armed <= 1'b0;
      end
    end
  end

  // suppression and strobe output
  // gap counts ring cycles since the last strobe and saturates, so the first strobe is never suppressed.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      gap <= GAP_MAX;
      suppressed_count <= 16'd0;
      tb_strobe <= 1'b0;
      tb_t0 <= 12'd0;
    end else begin
      tb_strobe <= strobe_fire;
      if (strobe_fire) begin
        tb_t0 <= time_next[11:0];
        gap <= 7'd0;
      end else if (ring_edge && (gap != GAP_MAX)) begin
        gap <= gap + 7'd1;
      end
      if (candidate && !gap_clear && (suppressed_count != 16'hFFFF)) begin
        suppressed_count <= suppressed_count + 16'd1;
      end
    end
  end

endmodule
