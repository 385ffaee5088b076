module break_locator (
  input  logic        clk_ring,
  input  logic        rst_n,
  input  logic        cw_slot_valid,
  input  logic [6:0]  cw_slot_index,
  input  logic        cw_slot_good,
  input  logic [31:0] cw_slot_word,
  input  logic        cw_frame_done,
  input  logic        ccw_slot_valid,
  input  logic [6:0]  ccw_slot_index,
  input  logic        ccw_slot_good,
  input  logic [31:0] ccw_slot_word,
  output logic        cw_take_toggle,
  output logic [6:0]  cw_take_index,
  output logic [31:0] cw_take_word,
  output logic        ccw_take_toggle,
  output logic [6:0]  ccw_take_index,
  output logic [31:0] ccw_take_word,
  output logic [15:0] crc_cw_count,
  output logic [15:0] crc_ccw_count,
  output logic [7:0]  break_loc
);

  localparam logic [7:0] NO_GOOD_SLOT = 8'd128;

  // direction select
  logic cw_take;
  logic ccw_take;

  assign cw_take = cw_slot_valid && ({1'b0, cw_slot_index} >= break_loc);
  assign ccw_take = ccw_slot_valid && ({1'b0, ccw_slot_index} < break_loc);

  // lowest good clockwise slot
  // Slot 0 opens every received frame, so it restarts the search even after a frame
  // that a marker cut short.
  logic [7:0] lowest_good;
  logic [7:0] lowest_base;
  logic [7:0] lowest_next;

  always_comb begin
    lowest_base = lowest_good;
    if (cw_slot_index == 7'd0) begin
      lowest_base = NO_GOOD_SLOT;
    end
    lowest_next = lowest_good;
    if (cw_slot_valid) begin
      lowest_next = lowest_base;
      if (cw_slot_good && ({1'b0, cw_slot_index} < lowest_base)) begin
        lowest_next = {1'b0, cw_slot_index};
      end
    end
  end

  always_ff @(posedge clk_ring or negedge rst_n) begin
    if (!rst_n) begin
      lowest_good <= NO_GOOD_SLOT;
      break_loc <= '0;
    end else begin
      lowest_good <= lowest_next;
      if (cw_frame_done) begin
        break_loc <= lowest_next;
      end
    end
  end

  // taken slots
  always_ff @(posedge clk_ring or negedge rst_n) begin
    if (!rst_n) begin
      cw_take_toggle <= 1'b0;
      cw_take_index <= '0;
      cw_take_word <= '0;
      crc_cw_count <= '0;
    end else if (cw_take) begin
      if (cw_slot_good) begin
        cw_take_toggle <= !cw_take_toggle;
        cw_take_index <= cw_slot_index;
        cw_take_word <= cw_slot_word;
      end else if (crc_cw_count != 16'hFFFF) begin
        crc_cw_count <= crc_cw_count + 16'd1;
      end
    end
  end

  always_ff @(posedge clk_ring or negedge rst_n) begin
    if (!rst_n) begin
      ccw_take_toggle <= 1'b0;
      ccw_take_index <= '0;
      ccw_take_word <= '0;
      crc_ccw_count <= '0;
    end else if (ccw_take) begin
      if (ccw_slot_good) begin
        ccw_take_toggle <= !ccw_take_toggle;
        ccw_take_index <= ccw_slot_index;
        ccw_take_word <= ccw_slot_word;
      end else if (crc_ccw_count != 16'hFFFF) begin
        crc_ccw_count <= crc_ccw_count + 16'd1;
      end
    end
  end

endmodule
