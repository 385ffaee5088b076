module arm_stats (
  input  logic             clk_core,
  input  logic             rst_n,
  input  logic [1:0]       clear,
  input  logic             write_buffer,
  // status and saturation bits of the result words are not used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             even_valid,
  input  logic [31:0]      even_word,
  input  logic             odd_valid,
  input  logic [31:0]      odd_word,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0][24:0] voltage_sum,
  output logic [1:0][9:0]  present_count,
  output logic [1:0][15:0] lowest_voltage,
  output logic [1:0][8:0]  lowest_submodule,
  output logic [1:0][15:0] highest_voltage,
  output logic [1:0][8:0]  highest_submodule
);

  // The sum of 512 voltages of 16 bits needs 25 bits.
  // Keys put the voltage above the submodule number. The high key holds the inverted number,
  // so both comparisons prefer the lower submodule on equal voltages.
  localparam logic [24:0] LOW_KEY_EMPTY = {16'hFFFF, 9'd511};
  localparam logic [24:0] HIGH_KEY_EMPTY = {16'h0000, 9'd0};

  function automatic logic [24:0] low_key(input logic present, input logic [15:0] voltage, input logic [8:0] submodule);
    return present ? {voltage, submodule} : LOW_KEY_EMPTY;
  endfunction

  function automatic logic [24:0] high_key(input logic present, input logic [15:0] voltage, input logic [8:0] submodule);
    return present ? {voltage, ~submodule} : HIGH_KEY_EMPTY;
  endfunction

  // pair stage
  logic        even_present;
  logic        odd_present;
  logic [24:0] even_low;
  logic [24:0] odd_low;
  logic [24:0] even_high;
  logic [24:0] odd_high;
  logic        pair_valid;
  logic        pair_buffer;
  logic [16:0] pair_sum;
  logic [1:0]  pair_count;
  logic [24:0] pair_low;
  logic [24:0] pair_high;

  assign even_present = even_valid && even_word[20];
  assign odd_present = odd_valid && odd_word[20];
  assign even_low = low_key(even_present, even_word[15:0], even_word[31:23]);
  assign odd_low = low_key(odd_present, odd_word[15:0], odd_word[31:23]);
  assign even_high = high_key(even_present, even_word[15:0], even_word[31:23]);
  assign odd_high = high_key(odd_present, odd_word[15:0], odd_word[31:23]);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_buffer <= 1'b0;
      pair_sum <= 17'd0;
      pair_count <= 2'd0;
      pair_low <= LOW_KEY_EMPTY;
      pair_high <= HIGH_KEY_EMPTY;
    end else begin
      pair_valid <= even_present || odd_present;
      pair_buffer <= write_buffer;
      pair_sum <= (even_present ? {1'b0, even_word[15:0]} : 17'd0) + (odd_present ? {1'b0, odd_word[15:0]} : 17'd0);
      pair_count <= {1'b0, even_present} + {1'b0, odd_present};
      pair_low <= (odd_low < even_low) ? odd_low : even_low;
      pair_high <= (odd_high > even_high) ? odd_high : even_high;
    end
  end

  // accumulation, one set for each buffer
  logic [1:0][24:0] low_key_held;
  logic [1:0][24:0] high_key_held;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      voltage_sum <= '0;
      present_count <= '0;
      low_key_held <= {LOW_KEY_EMPTY, LOW_KEY_EMPTY};
      high_key_held <= {HIGH_KEY_EMPTY, HIGH_KEY_EMPTY};
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (clear[b]) begin
          voltage_sum[b] <= 25'd0;
          present_count[b] <= 10'd0;
          low_key_held[b] <= LOW_KEY_EMPTY;
          high_key_held[b] <= HIGH_KEY_EMPTY;
        end else if (pair_valid && (pair_buffer == 1'(b))) begin
          voltage_sum[b] <= voltage_sum[b] + {8'd0, pair_sum};
          present_count[b] <= present_count[b] + {8'd0, pair_count};
          if (pair_low < low_key_held[b]) begin
            low_key_held[b] <= pair_low;
          end
          if (pair_high > high_key_held[b]) begin
            high_key_held[b] <= pair_high;
          end
        end
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_out
    assign lowest_voltage[b] = low_key_held[b][24:9];
    assign lowest_submodule[b] = low_key_held[b][8:0];
    assign highest_voltage[b] = high_key_held[b][24:9];
    assign highest_submodule[b] = ~high_key_held[b][8:0];
  end

endmodule
