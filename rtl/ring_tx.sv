module ring_tx (
  input  logic               clk_ring,
  input  logic               rst_n,
  input  logic               tb_frame,
  input  logic [7:0]         cmd_slot_valid,
  input  logic [7:0][38:0]   cmd_slot_data,
  output logic [31:0]        tx_data,
  output logic               tx_valid,
  output logic               tx_frame
);

  localparam logic [31:0] SYNC_WORD = 32'h1ACFFC1D;
  localparam logic [8:0] LAST_WORD = 9'd279;
  localparam logic [15:0] CRC_POLY = 16'h1021;
  localparam logic [15:0] CRC_INIT = 16'hFFFF;

  function automatic logic [15:0] crc_slot(input logic [47:0] data);
    logic [15:0] crc;
    crc = CRC_INIT;
    for (int i = 47; i >= 0; i--) begin
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ data[i]) ? CRC_POLY : 16'h0000);
    end
    return crc;
  endfunction

  logic [8:0] word_index;

  // next word
  // Word n + 1 is built while word n is presented, so the command slot of the
  // next word is word_index / 2 and word A follows an even word_index.
  logic [2:0]  slot;
  logic [38:0] command;
  logic [47:0] command_block;
  logic [31:0] next_data;

  assign slot = word_index[3:1];
  assign command = cmd_slot_data[slot];
  assign command_block = {command[31:0], command[38:32], 9'd0};

  always_comb begin
    next_data = '0;
    if (word_index[8:4] == 5'd0 && cmd_slot_valid[slot]) begin
      if (!word_index[0]) begin
        next_data = command[31:0];
      end else begin
        next_data = {command[38:32], 9'd0, crc_slot(command_block)};
      end
    end
  end

  // frame sequence
  always_ff @(posedge clk_ring or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= '0;
      tx_data <= '0;
      tx_valid <= 1'b0;
      tx_frame <= 1'b0;
    end else if (tb_frame) begin
      word_index <= '0;
      tx_data <= SYNC_WORD;
      tx_valid <= 1'b1;
      tx_frame <= 1'b1;
    end else if (tx_valid && word_index != LAST_WORD) begin
      word_index <= word_index + 9'd1;
      tx_data <= next_data;
      tx_frame <= 1'b0;
    end else begin
      word_index <= '0;
      tx_data <= '0;
      tx_valid <= 1'b0;
      tx_frame <= 1'b0;
    end
  end

endmodule
