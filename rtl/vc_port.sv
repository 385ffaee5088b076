module vc_port (
  input  logic              clk_half,
  input  logic              rst_n,

  input  logic [1:0]        buffer_closed,
  input  logic              last_closed,
  output logic              read_request,
  output logic [8:0]        read_index,
  output logic              read_buffer,
  output logic              release_request,
  output logic              release_buffer,
  input  logic [1:0][31:0]  read_even,
  input  logic [1:0][31:0]  read_odd,
  input  logic [1:0]        read_present_even,
  input  logic [1:0]        read_present_odd,

  input  logic [1:0][15:0]  drops_at_close,
  input  logic [1:0][15:0]  sequence_number,
  input  logic [1:0][15:0]  fill_cycles,
  input  logic [1:0][24:0]  voltage_sum,
  input  logic [1:0][9:0]   present_count,
  input  logic [1:0][15:0]  lowest_voltage,
  input  logic [1:0][8:0]   lowest_submodule,
  input  logic [1:0][15:0]  highest_voltage,
  input  logic [1:0][8:0]   highest_submodule,

  output logic [63:0]       vc_rec_data,
  output logic              vc_rec_valid,
  output logic              vc_rec_last,
  input  logic              vc_rec_ready
);

  localparam logic [8:0] BEAT_SUMS = 9'd256;
  localparam logic [8:0] BEAT_EXTREMES = 9'd257;
  localparam logic [8:0] BEAT_LAST = 9'd258;
  localparam int DEPTH = 4;
  localparam logic [2:0] DEPTH_COUNT = 3'd4;

  typedef enum logic [1:0] {
    IDLE,
    READ,
    RELEASE
  } port_state_t;

  port_state_t state;
  logic [8:0]  issue_index;
  logic        reading;
  logic        issue;

  // request pipeline
  // A request reaches the macro two core edges later and its data returns to clk_half three
  // clk_half edges after the request, so two stages follow the request register.
  logic       stage1_valid;
  logic [8:0] stage1_index;
  logic       stage2_valid;
  logic [8:0] stage2_index;

  // output queue, entry 0 drives the port
  logic [64:0] entry [DEPTH];
  logic [2:0]  count;
  logic [2:0]  count_next;
  logic        pop;
  logic        push;
  logic [2:0]  push_slot;
  logic [64:0] beat;

  assign pop = vc_rec_valid && vc_rec_ready;
  assign push = stage2_valid;
  assign count_next = count + {2'd0, push} - {2'd0, pop};
  assign push_slot = pop ? count - 3'd1 : count;
  assign reading = (state == READ);
  assign issue = reading && (issue_index <= BEAT_LAST) && ((count_next + {2'd0, read_request} + {2'd0, stage1_valid}) < DEPTH_COUNT);

  // readout control
  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      issue_index <= 9'd0;
      read_buffer <= 1'b0;
      release_request <= 1'b0;
      release_buffer <= 1'b0;
    end else begin
      release_request <= 1'b0;
      case (state)
        IDLE: begin
          issue_index <= 9'd0;
          if (buffer_closed[0] && buffer_closed[1]) begin
            read_buffer <= !last_closed;
            state <= READ;
          end else if (buffer_closed != 2'b00) begin
            read_buffer <= buffer_closed[1];
            state <= READ;
          end
        end
        READ: begin
          if (issue) begin
            issue_index <= issue_index + 9'd1;
          end
          if (pop && vc_rec_last) begin
            release_request <= 1'b1;
            release_buffer <= read_buffer;
            state <= RELEASE;
          end
        end
        default: begin
          // one clk_half cycle for the release to reach the buffer state
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      read_index <= 9'd0;
      stage1_valid <= 1'b0;
      stage1_index <= 9'd0;
      stage2_valid <= 1'b0;
      stage2_index <= 9'd0;
    end else begin
      read_request <= issue;
      if (issue) begin
        read_index <= issue_index;
      end
      stage1_valid <= read_request;
      stage1_index <= read_index;
      stage2_valid <= stage1_valid;
      stage2_index <= stage1_index;
    end
  end

  // beat assembly
  // A submodule without a result in the map reads as its number alone.
  always_comb begin
    case (stage2_index)
      BEAT_SUMS: beat = {1'b0, drops_at_close[read_buffer], 6'd0, present_count[read_buffer], 7'd0, voltage_sum[read_buffer]};
      BEAT_EXTREMES: beat = {1'b0, 7'd0, highest_submodule[read_buffer], highest_voltage[read_buffer], 7'd0, lowest_submodule[read_buffer], lowest_voltage[read_buffer]};
      BEAT_LAST: beat = {1'b1, 32'd0, sequence_number[read_buffer], fill_cycles[read_buffer]};
      default: begin
        beat[64] = 1'b0;
        beat[63:32] = read_present_odd[read_buffer] ? read_odd[read_buffer] : {stage2_index[7:0], 1'b1, 23'd0};
        beat[31:0] = read_present_even[read_buffer] ? read_even[read_buffer] : {stage2_index[7:0], 1'b0, 23'd0};
      end
    endcase
  end

  // output queue
  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      count <= 3'd0;
      vc_rec_valid <= 1'b0;
      for (int i = 0; i < DEPTH; i++) begin
        entry[i] <= 65'd0;
      end
    end else begin
      count <= count_next;
      vc_rec_valid <= (count_next != 3'd0);
      for (int i = 0; i < DEPTH - 1; i++) begin
        if (push && (push_slot == 3'(i))) begin
          entry[i] <= beat;
        end else if (pop) begin
          entry[i] <= entry[i + 1];
        end
      end
      if (push && (push_slot == 3'(DEPTH - 1))) begin
        entry[DEPTH - 1] <= beat;
      end
    end
  end

  assign vc_rec_data = entry[0][63:0];
  assign vc_rec_last = entry[0][64];

endmodule
