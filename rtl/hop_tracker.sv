module hop_tracker #(parameter int SYNC_LATENCY = 1) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        cw_tx_frame,
  input  logic        ccw_tx_frame,
  input  logic        cw_sync_seen,
  input  logic        ccw_sync_seen,
  output logic [15:0] hop_cw,
  output logic [15:0] hop_ccw
);

  // sync_seen trails the receive sampling edge by SYNC_LATENCY ring cycles
  localparam logic [16:0] SEEN_DELAY = 17'(4 * SYNC_LATENCY);
  localparam logic [16:0] TIMEOUT = 17'(65535 + 4 * SYNC_LATENCY);

  logic [1:0] tx_frame_in;
  logic [1:0] sync_in;
  logic [1:0] tx_frame_last;
  logic [1:0] sync_last;

  assign tx_frame_in = {ccw_tx_frame, cw_tx_frame};
  assign sync_in = {ccw_sync_seen, cw_sync_seen};

  // edge detect
  logic [1:0] tx_frame_q;
  logic [1:0] sync_q;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      tx_frame_q <= '0;
      sync_q <= '0;
      tx_frame_last <= '0;
      sync_last <= '0;
    end else begin
      tx_frame_q <= tx_frame_in;
      sync_q <= sync_in;
      tx_frame_last <= tx_frame_q;
      sync_last <= sync_q;
    end
  end

  // round trip per direction
  // Every sent sync restarts the count, so a frame whose sync is lost on the way back
  // is never matched to a later return. The silence count runs from the oldest
  // unanswered sync and gives 0xFFFF when the ring stops returning them.
  for (genvar dir = 0; dir < 2; dir++) begin : g_dir
    logic        sent;
    logic        returned;
    logic        pending;
    logic [16:0] elapsed;
    logic [16:0] silence;
    logic [15:0] hop;

    assign sent = tx_frame_q[dir] && !tx_frame_last[dir];
    assign returned = sync_q[dir] && !sync_last[dir];

    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        pending <= 1'b0;
        elapsed <= '0;
        silence <= '0;
        hop <= 16'hFFFF;
      end else begin
        if (sent) begin
          elapsed <= 17'd1;
        end else if (elapsed != TIMEOUT) begin
          elapsed <= elapsed + 17'd1;
        end

        if (sent && (!pending || returned)) begin
          silence <= 17'd1;
        end else if (pending && !returned && silence != TIMEOUT) begin
          silence <= silence + 17'd1;
        end

        if (sent) begin
          pending <= 1'b1;
        end else if (returned) begin
          pending <= 1'b0;
        end

        if (pending && returned) begin
          if (elapsed >= TIMEOUT) begin
            hop <= 16'hFFFF;
          end else if (elapsed < SEEN_DELAY) begin
            hop <= '0;
          end else begin
            hop <= 16'(elapsed - SEEN_DELAY);
          end
        end else if (pending && silence == TIMEOUT) begin
          hop <= 16'hFFFF;
        end
      end
    end

    if (dir == 0) begin : g_cw
      assign hop_cw = hop;
    end else begin : g_ccw
      assign hop_ccw = hop;
    end
  end

endmodule
