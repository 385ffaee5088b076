module ring_rx (
  input  logic        clk_ring,
  input  logic        rst_n,
  input  logic [31:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_frame,
  input  logic [11:0] tb_time,
  output logic        slot_valid,
  output logic [6:0]  slot_index,
  output logic        slot_good,
  output logic [31:0] slot_word,
  output logic        sync_seen,
  output logic        frame_done,
  output logic [7:0]  lost_count
);

  // verilator lint_off UNUSEDPARAM
  localparam int RX_LATENCY = 1;
  localparam int SYNC_LATENCY = 1;
  // verilator lint_on UNUSEDPARAM

  localparam logic [31:0] SYNC_WORD = 32'h1ACFFC1D;
  localparam logic [8:0] FIRST_SLOT_WORD = 9'd17;
  localparam logic [8:0] LAST_SLOT_WORD = 9'd272;
  localparam logic [15:0] CRC_POLY = 16'h1021;
  localparam logic [15:0] CRC_INIT = 16'hFFFF;

  typedef enum logic [1:0] {
    HUNT,
    SEEK,
    FRAME
  } rx_state_t;

  function automatic logic [15:0] crc_word(input logic [15:0] seed, input logic [31:0] data);
    logic [15:0] crc;
    crc = seed;
    for (int i = 31; i >= 0; i--) begin
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ data[i]) ? CRC_POLY : 16'h0000);
    end
    return crc;
  endfunction

  function automatic logic [15:0] crc_half(input logic [15:0] seed, input logic [15:0] data);
    logic [15:0] crc;
    crc = seed;
    for (int i = 15; i >= 0; i--) begin
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ data[i]) ? CRC_POLY : 16'h0000);
    end
    return crc;
  endfunction

  // port registers
  logic [31:0] in_data;
  logic        in_valid;
  logic        in_frame;
  logic [11:0] in_time;

  always_ff @(posedge clk_ring or negedge rst_n) begin
    if (!rst_n) begin
      in_data <= '0;
      in_valid <= 1'b0;
      in_frame <= 1'b0;
      in_time <= '0;
    end else begin
      in_data <= rx_data;
      in_valid <= rx_valid;
      in_frame <= rx_frame;
      in_time <= tb_time;
    end
  end

  // alignment window
  // The window always ends with the newest raw word, and the right shift runs from 0 to 31.
  // A sync word at offset 0 is taken from the marker word itself with shift 0, so every
  // aligned word leaves the window in the cycle its last ring word is sampled.
  rx_state_t   state;
  logic [31:0] prev_word;
  logic [4:0]  shift;
  logic [8:0]  word_index;
  logic [63:0] window;
  logic [31:0] aligned;

  assign window = {prev_word, in_data};
  assign aligned = window[{1'b0, shift} +: 32];

  // offset search, lowest offset wins
  logic       seek_found;
  logic [4:0] seek_shift;

  always_comb begin
    seek_found = 1'b0;
    seek_shift = '0;
    for (int offset = 31; offset >= 1; offset--) begin
      if (window[63 - offset -: 32] == SYNC_WORD) begin
        seek_found = 1'b1;
        seek_shift = 5'(32 - offset);
      end
    end
  end

  // deframing
  rx_state_t  state_next;
  logic [4:0] shift_next;
  logic [8:0] index_next;
  logic       seen_next;
  logic       lost_next;
  logic       word_a_load;
  logic       slot_next;
  logic       done_next;

  always_comb begin
    state_next = state;
    shift_next = shift;
    index_next = word_index;
    seen_next = 1'b0;
    lost_next = 1'b0;
    word_a_load = 1'b0;
    slot_next = 1'b0;
    done_next = 1'b0;

    if (in_valid) begin
      case (state)
        SEEK: begin
          if (seek_found) begin
            seen_next = 1'b1;
            state_next = FRAME;
            shift_next = seek_shift;
            index_next = 9'd1;
          end else begin
            lost_next = 1'b1;
            state_next = HUNT;
          end
        end
        FRAME: begin
          index_next = word_index + 9'd1;
          if (word_index >= FIRST_SLOT_WORD) begin
            word_a_load = word_index[0];
            slot_next = !word_index[0];
          end
          if (word_index == LAST_SLOT_WORD) begin
            done_next = 1'b1;
            state_next = HUNT;
          end
        end
        default: begin
        end
      endcase

      // A marker ends the frame in progress, so the word it completes is dropped.
      if (in_frame) begin
        word_a_load = 1'b0;
        slot_next = 1'b0;
        done_next = 1'b0;
        if (in_data == SYNC_WORD) begin
          seen_next = 1'b1;
          state_next = FRAME;
          shift_next = '0;
          index_next = 9'd1;
        end else begin
          state_next = SEEK;
        end
      end
    end
  end

  always_ff @(posedge clk_ring or negedge rst_n) begin
    if (!rst_n) begin
      state <= HUNT;
      prev_word <= '0;
      shift <= '0;
      word_index <= '0;
    end else begin
      state <= state_next;
      shift <= shift_next;
      word_index <= index_next;
      if (in_valid) begin
        prev_word <= in_data;
      end
    end
  end

  // slot check
  logic [31:0] word_a;
  logic [15:0] crc_a;
  logic [15:0] crc_slot;
  logic [6:0]  slot_number;

  assign crc_slot = crc_half(crc_a, aligned[31:16]);
  assign slot_number = 7'((word_index - FIRST_SLOT_WORD) >> 1);

  always_ff @(posedge clk_ring or negedge rst_n) begin
    if (!rst_n) begin
      word_a <= '0;
      crc_a <= '0;
    end else if (word_a_load) begin
      word_a <= aligned;
      crc_a <= crc_word(CRC_INIT, aligned);
    end
  end

  always_ff @(posedge clk_ring or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_index <= '0;
      slot_good <= 1'b0;
      slot_word <= '0;
    end else begin
      slot_valid <= slot_next;
      if (slot_next) begin
        slot_index <= slot_number;
        slot_good <= (crc_slot == aligned[15:0]) && (aligned[31:25] == slot_number);
        slot_word <= {word_a[15:12], in_time - word_a[11:0], word_a[31:16]};
      end
    end
  end

  // events and lost frames
  always_ff @(posedge clk_ring or negedge rst_n) begin
    if (!rst_n) begin
      sync_seen <= 1'b0;
      frame_done <= 1'b0;
      lost_count <= '0;
    end else begin
      sync_seen <= seen_next;
      frame_done <= done_next;
      if (lost_next && lost_count != 8'hFF) begin
        lost_count <= lost_count + 8'd1;
      end
    end
  end

endmodule
