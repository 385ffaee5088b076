// Release 2.0 record buffer: release 1.2's rtl/rec_buffer.sv with written maps that are
// read through a selection instead of shifted, and held in gated words. The build takes
// this file in place of rtl/rec_buffer.sv for the release 2.0 top.
module rec_buffer (
  input  logic              clk_core,
  input  logic              rst_n,
  input  logic              half_edge,
  input  logic              strobe,

  input  logic [3:0]        res_valid,
  input  logic [3:0][31:0]  res_data,
  output logic [3:0]        res_ready,

  input  logic              read_request,
  input  logic [8:0]        read_index,
  input  logic              read_buffer,
  input  logic              release_request,
  input  logic              release_buffer,
  output logic [1:0][31:0]  read_even,
  output logic [1:0][31:0]  read_odd,
  output logic [1:0]        read_present_even,
  output logic [1:0]        read_present_odd,
  output logic [1:0]        buffer_closed,
  output logic              last_closed,
  output logic [1:0]        buffer_full,
  output logic [1:0][15:0]  drops_at_close,
  output logic [1:0][15:0]  sequence_number,
  output logic [1:0][15:0]  fill_cycles,
  output logic [15:0]       record_drops,

  output logic [1:0]        stat_clear,
  output logic              stat_buffer,
  output logic              stat_even_valid,
  output logic [31:0]       stat_even_word,
  output logic              stat_odd_valid,
  output logic [31:0]       stat_odd_word
);

  localparam logic [1:0] STATE_FREE = 2'd0;
  localparam logic [1:0] STATE_OPEN = 2'd1;
  localparam logic [1:0] STATE_CLOSED = 2'd2;
  localparam logic [8:0] WINDOW_LAST = 9'd299;
  localparam logic [8:0] WRITE_LAST = 9'd298;
  localparam logic [9:0] RECORD_SIZE = 10'd512;
  localparam logic [15:0] FILL_WINDOW = 16'd300;

  // input queues, two for each partition sorted by parity
  // The delivery order of a partition is free, so words are sorted on arrival and the arbiter
  // sees only register heads. A word of each parity is then nearly always on offer.
  logic [3:0]            take;
  logic [3:0][1:0]       pop;
  logic [3:0][1:0]       has_word;
  logic [3:0][1:0][1:0]  queue_count;
  logic [3:0][1:0][31:0] queue_head;
  logic [3:0][1:0][31:0] queue_tail;

  for (genvar n = 0; n < 4; n++) begin : g_input
    logic [31:0]     word;
    logic [1:0]      push;
    logic [1:0][1:0] count_next;

    assign take[n] = res_valid[n] && res_ready[n];
    assign word = {n[1:0], res_data[n][29:0]};
    assign push[0] = take[n] && !res_data[n][23];
    assign push[1] = take[n] && res_data[n][23];

    for (genvar p = 0; p < 2; p++) begin : g_parity
      assign has_word[n][p] = (queue_count[n][p] != 2'd0);
      assign count_next[p] = queue_count[n][p] + {1'b0, push[p]} - {1'b0, pop[n][p]};

      always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
          queue_count[n][p] <= 2'd0;
          queue_head[n][p] <= 32'd0;
          queue_tail[n][p] <= 32'd0;
        end else begin
          queue_count[n][p] <= count_next[p];
          if (pop[n][p] && (queue_count[n][p] == 2'd2)) begin
            queue_head[n][p] <= queue_tail[n][p];
          end else if (push[p] && (queue_count[n][p] == 2'd0 || (pop[n][p] && queue_count[n][p] == 2'd1))) begin
            queue_head[n][p] <= word;
          end
          if (push[p] && (queue_count[n][p] == 2'd2 || (!pop[n][p] && queue_count[n][p] == 2'd1))) begin
            queue_tail[n][p] <= word;
          end
        end
      end
    end

    // ready allows for a word of either parity taken at the next edge with nothing written
    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        res_ready[n] <= 1'b0;
      end else begin
        res_ready[n] <= (count_next[0] != 2'd2) && (count_next[1] != 2'd2);
      end
    end
  end

  // round robin, one grant for each parity
  logic [1:0] pointer_even;
  logic [1:0] pointer_odd;
  logic       grant_even;
  logic       grant_odd;
  logic [1:0] winner_even;
  logic [1:0] winner_odd;

  for (genvar n = 0; n < 4; n++) begin : g_pop
    assign pop[n][0] = grant_even && (winner_even == n);
    assign pop[n][1] = grant_odd && (winner_odd == n);
  end

  always_comb begin
    logic [1:0] candidate;
    grant_even = 1'b0;
    grant_odd = 1'b0;
    winner_even = 2'd0;
    winner_odd = 2'd0;
    for (int k = 0; k < 4; k++) begin
      candidate = pointer_even + k[1:0];
      if (!grant_even && has_word[candidate][0]) begin
        grant_even = 1'b1;
        winner_even = candidate;
      end
    end
    for (int k = 0; k < 4; k++) begin
      candidate = pointer_odd + k[1:0];
      if (!grant_odd && has_word[candidate][1]) begin
        grant_odd = 1'b1;
        winner_odd = candidate;
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      pointer_even <= 2'd0;
      pointer_odd <= 2'd0;
    end else begin
      if (grant_even) begin
        pointer_even <= winner_even + 2'd1;
      end
      if (grant_odd) begin
        pointer_odd <= winner_odd + 2'd1;
      end
    end
  end

  // record window
  logic [1:0][1:0] state;
  logic            record_open;
  logic            open_buffer;
  logic            last_opened;
  logic [8:0]      record_age;
  logic [9:0]      written;
  logic [15:0]     record_count;
  logic            window_write;
  logic            write_even;
  logic            write_odd;
  logic [9:0]      written_next;
  logic            close_full;
  logic            close_window;
  logic            open_choice;
  logic            open_found;
  logic            release_now;

  assign window_write = record_open && (record_age <= WRITE_LAST);
  assign write_even = window_write && grant_even;
  assign write_odd = window_write && grant_odd;
  assign written_next = written + {9'd0, write_even} + {9'd0, write_odd};
  assign close_full = window_write && (written_next == RECORD_SIZE);
  assign close_window = record_open && (record_age == WINDOW_LAST);
  assign release_now = half_edge && release_request;

  // The buffer not opened last is tried first.
  always_comb begin
    open_found = 1'b1;
    if (state[!last_opened] == STATE_FREE) begin
      open_choice = !last_opened;
    end else if (state[last_opened] == STATE_FREE) begin
      open_choice = last_opened;
    end else begin
      open_choice = 1'b0;
      open_found = 1'b0;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_state
    assign buffer_closed[b] = (state[b] == STATE_CLOSED);
    assign buffer_full[b] = (state[b] != STATE_FREE);
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      state <= {STATE_FREE, STATE_FREE};
      record_open <= 1'b0;
      open_buffer <= 1'b0;
      last_opened <= 1'b1;
      last_closed <= 1'b0;
      record_age <= 9'd0;
      written <= 10'd0;
      record_count <= 16'd0;
      record_drops <= 16'd0;
      stat_clear <= 2'b00;
      drops_at_close <= '0;
      sequence_number <= '0;
      fill_cycles <= '0;
    end else begin
      stat_clear <= 2'b00;

      if (release_now && (state[release_buffer] == STATE_CLOSED)) begin
        state[release_buffer] <= STATE_FREE;
      end

      if (strobe) begin
        record_count <= record_count + 16'd1;
        if (open_found) begin
          state[open_choice] <= STATE_OPEN;
          record_open <= 1'b1;
          open_buffer <= open_choice;
          last_opened <= open_choice;
          record_age <= 9'd1;
          written <= 10'd0;
          sequence_number[open_choice] <= record_count;
          stat_clear[open_choice] <= 1'b1;
        end else if (record_drops != 16'hFFFF) begin
          record_drops <= record_drops + 16'd1;
        end
      end else if (close_full || close_window) begin
        state[open_buffer] <= STATE_CLOSED;
        record_open <= 1'b0;
        last_closed <= open_buffer;
        drops_at_close[open_buffer] <= record_drops;
        if (close_full) begin
          fill_cycles[open_buffer] <= {7'd0, record_age} + 16'd1;
        end else begin
          fill_cycles[open_buffer] <= FILL_WINDOW;
        end
      end else if (record_open) begin
        record_age <= record_age + 9'd1;
        written <= written_next;
      end
    end
  end

  // SRAM inputs, one register stage per pin
  logic [1:0][1:0]      sram_enable;
  logic [1:0][1:0]      sram_write;
  logic [1:0][1:0]      sram_read;
  logic [1:0][1:0][7:0] sram_address;
  logic [1:0][31:0]     sram_data;
  logic [1:0][1:0][31:0] sram_dout;
  logic                 read_go;
  logic [1:0]           write_parity;
  logic [1:0][31:0]     write_word;

  assign read_go = half_edge && read_request && !read_index[8];
  assign write_parity = {write_odd, write_even};
  assign write_word[0] = queue_head[winner_even][0];
  assign write_word[1] = queue_head[winner_odd][1];

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= '0;
      sram_write <= '0;
      sram_read <= '0;
      sram_address <= '0;
      sram_data <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        for (int p = 0; p < 2; p++) begin
          if (write_parity[p] && (open_buffer == 1'(b))) begin
            sram_enable[b][p] <= 1'b1;
            sram_write[b][p] <= 1'b1;
            sram_read[b][p] <= 1'b0;
            sram_address[b][p] <= write_word[p][31:24];
          end else if (read_go && (read_buffer == 1'(b))) begin
            sram_enable[b][p] <= 1'b1;
            sram_write[b][p] <= 1'b0;
            sram_read[b][p] <= 1'b1;
            sram_address[b][p] <= read_index[7:0];
          end else begin
            sram_enable[b][p] <= 1'b0;
            sram_write[b][p] <= 1'b0;
            sram_read[b][p] <= 1'b0;
          end
        end
      end
      for (int p = 0; p < 2; p++) begin
        if (write_parity[p]) begin
          sram_data[p] <= write_word[p];
        end
      end
    end
  end

  sram_256x32 u_rec0_even (
    .clk          (clk_core),
    .enable       (sram_enable[0][0]),
    .write_enable (sram_write[0][0]),
    .read_enable  (sram_read[0][0]),
    .address      (sram_address[0][0]),
    .write_data   (sram_data[0]),
    .read_data    (sram_dout[0][0])
  );

  sram_256x32 u_rec0_odd (
    .clk          (clk_core),
    .enable       (sram_enable[0][1]),
    .write_enable (sram_write[0][1]),
    .read_enable  (sram_read[0][1]),
    .address      (sram_address[0][1]),
    .write_data   (sram_data[1]),
    .read_data    (sram_dout[0][1])
  );

  sram_256x32 u_rec1_even (
    .clk          (clk_core),
    .enable       (sram_enable[1][0]),
    .write_enable (sram_write[1][0]),
    .read_enable  (sram_read[1][0]),
    .address      (sram_address[1][0]),
    .write_data   (sram_data[0]),
    .read_data    (sram_dout[1][0])
  );

  sram_256x32 u_rec1_odd (
    .clk          (clk_core),
    .enable       (sram_enable[1][1]),
    .write_enable (sram_write[1][1]),
    .read_enable  (sram_read[1][1]),
    .address      (sram_address[1][1]),
    .write_data   (sram_data[1]),
    .read_data    (sram_dout[1][1])
  );

  // read data, registered at the macro pins
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      read_even <= '0;
      read_odd <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        read_even[b] <= sram_dout[b][0];
        read_odd[b] <= sram_dout[b][1];
      end
    end
  end

  // written maps, set from the registered write
  // Each map is held in words of MAP_WORD bits. A word loads only when its buffer opens,
  // which clears it, or when a record write falls in it, both launched in clk_core, so
  // each word is a bank behind one gate. The write loads the whole word, because a write
  // of its one bit would give every bit a condition of its own and no gate. A read takes
  // bit read_index of its buffer's map through a selection, and two register stages then
  // align that bit with the data.
  localparam int MAP_WORD = 4;
  localparam int MAP_WORDS = 256 / MAP_WORD;
  localparam int WORD_BITS = $clog2(MAP_WORD);

  logic [1:0][255:0] map_even;
  logic [1:0][255:0] map_odd;
  logic [1:0]        taken_even;
  logic [1:0]        taken_odd;
  logic [1:0]        aligned_even;
  logic [1:0]        aligned_odd;

  for (genvar b = 0; b < 2; b++) begin : g_map
    for (genvar w = 0; w < MAP_WORDS; w++) begin : g_word
      logic                hit_even;
      logic                hit_odd;
      logic [MAP_WORD-1:0] word_even;
      logic [MAP_WORD-1:0] word_odd;

      assign hit_even = sram_write[b][0] && (sram_address[b][0][7:WORD_BITS] == (8 - WORD_BITS)'(w));
      assign hit_odd = sram_write[b][1] && (sram_address[b][1][7:WORD_BITS] == (8 - WORD_BITS)'(w));

      always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
          word_even <= '0;
        end else if (stat_clear[b]) begin
          word_even <= '0;
        end else if (hit_even) begin
          word_even <= word_even | (MAP_WORD'(1) << sram_address[b][0][WORD_BITS-1:0]);
        end
      end

      always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
          word_odd <= '0;
        end else if (stat_clear[b]) begin
          word_odd <= '0;
        end else if (hit_odd) begin
          word_odd <= word_odd | (MAP_WORD'(1) << sram_address[b][1][WORD_BITS-1:0]);
        end
      end

      assign map_even[b][w * MAP_WORD +: MAP_WORD] = word_even;
      assign map_odd[b][w * MAP_WORD +: MAP_WORD] = word_odd;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      taken_even <= '0;
      taken_odd <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (!stat_clear[b] && read_go && (read_buffer == 1'(b))) begin
          taken_even[b] <= map_even[b][read_index[7:0]];
          taken_odd[b] <= map_odd[b][read_index[7:0]];
        end
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      aligned_even <= '0;
      aligned_odd <= '0;
      read_present_even <= '0;
      read_present_odd <= '0;
    end else begin
      aligned_even <= taken_even;
      aligned_odd <= taken_odd;
      read_present_even <= aligned_even;
      read_present_odd <= aligned_odd;
    end
  end

  // feed to the statistics
  assign stat_buffer = open_buffer;
  assign stat_even_valid = sram_write[0][0] || sram_write[1][0];
  assign stat_odd_valid = sram_write[0][1] || sram_write[1][1];
  assign stat_even_word = sram_data[0];
  assign stat_odd_word = sram_data[1];

endmodule
