module interp_lane (
  input  logic              clk_core,
  input  logic              rst_n,
  input  logic [1:0]        lane_number,
  input  logic [1:0]        lane_count,
  input  logic              start,
  input  logic [11:0]       start_time,
  input  logic [127:0][2:0] snapshot_position,
  input  logic [127:0][3:0] snapshot_count,
  input  logic              issue_allow,
  output logic              issue_taken,
  output logic              read_request,
  output logic              read_bank,
  output logic [8:0]        read_address,
  input  logic              read_grant,
  input  logic [1:0][31:0]  read_data,
  output logic              result_valid,
  output logic [29:0]       result_word
);

  localparam int DIVIDE_BITS = 4;
  localparam int DIVIDE_STAGES = 16 / DIVIDE_BITS;

  typedef struct packed {
    logic               present;
    logic [6:0]         index;
    logic [3:0]         status;
    logic [15:0]        newest_voltage;
    logic signed [16:0] difference;
    logic               fraction_saturated;
    logic               zero_spacing;
  } side_t;

  // issue
  // The snapshot ports hold this lane's own submodules in issue order, so the
  // lookup walks them by step.
  logic        running;
  logic [7:0]  lookup_index;
  logic [6:0]  lookup_step;
  logic [11:0] strobe_time;
  logic        issue_valid;
  logic        issue_phase;
  logic [6:0]  issue_index;
  logic [2:0]  issue_position;
  logic        issue_present;
  logic        issue_done;
  logic        issue_load;

  assign read_request = issue_valid && (issue_phase || issue_allow);
  assign read_bank = issue_index[0];
  assign read_address = {issue_index[6:1], issue_position - 3'd1 - {2'd0, issue_phase}};
  assign issue_taken = read_request && read_grant && !issue_phase;
  assign issue_done = read_request && read_grant && issue_phase;
  assign issue_load = running && (!issue_valid || issue_done);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      lookup_index <= '0;
      lookup_step <= '0;
      strobe_time <= '0;
      issue_valid <= 1'b0;
      issue_phase <= 1'b0;
      issue_index <= '0;
      issue_position <= '0;
      issue_present <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      lookup_index <= {6'd0, lane_number};
      lookup_step <= '0;
      strobe_time <= start_time;
      issue_valid <= 1'b0;
      issue_phase <= 1'b0;
    end else begin
      if (issue_taken) begin
        issue_phase <= 1'b1;
      end
      if (issue_load) begin
        issue_phase <= 1'b0;
        if (lookup_index[7]) begin
          running <= 1'b0;
          issue_valid <= 1'b0;
        end else begin
          issue_valid <= 1'b1;
          issue_index <= lookup_index[6:0];
          issue_position <= snapshot_position[lookup_step];
          issue_present <= (snapshot_count[lookup_step] >= 4'd2);
          lookup_index <= lookup_index + {6'd0, lane_count};
          lookup_step <= lookup_step + 7'd1;
        end
      end else if (issue_done) begin
        issue_valid <= 1'b0;
      end
    end
  end

  // read return, two cycles behind the grant
  logic       granted_valid;
  logic       granted_phase;
  logic       granted_bank;
  logic [6:0] granted_index;
  logic       granted_present;
  logic       returned_valid;
  logic       returned_phase;
  logic       returned_bank;
  logic [6:0] returned_index;
  logic       returned_present;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      granted_valid <= 1'b0;
      granted_phase <= 1'b0;
      granted_bank <= 1'b0;
      granted_index <= '0;
      granted_present <= 1'b0;
      returned_valid <= 1'b0;
      returned_phase <= 1'b0;
      returned_bank <= 1'b0;
      returned_index <= '0;
      returned_present <= 1'b0;
    end else begin
      granted_valid <= read_request && read_grant;
      granted_phase <= issue_phase;
      granted_bank <= issue_index[0];
      granted_index <= issue_index;
      granted_present <= issue_present;
      returned_valid <= granted_valid;
      returned_phase <= granted_phase;
      returned_bank <= granted_bank;
      returned_index <= granted_index;
      returned_present <= granted_present;
    end
  end

  // sample differences
  logic [31:0] returned_word;
  logic [31:0] newest_word;
  logic [11:0] newest_distance;
  logic        sample_valid;
  side_t       sample_side;
  logic [11:0] sample_spacing;
  logic [11:0] sample_distance;

  assign returned_word = read_data[returned_bank];

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      newest_word <= '0;
      newest_distance <= '0;
      sample_valid <= 1'b0;
      sample_side <= '0;
      sample_spacing <= '0;
      sample_distance <= '0;
    end else begin
      if (returned_valid && !returned_phase) begin
        newest_word <= returned_word;
        newest_distance <= strobe_time - returned_word[27:16];
      end
      sample_valid <= returned_valid && returned_phase;
      if (returned_valid && returned_phase) begin
        sample_side.present <= returned_present;
        sample_side.index <= returned_index;
        sample_side.status <= newest_word[31:28];
        sample_side.newest_voltage <= newest_word[15:0];
        sample_side.difference <= $signed({1'b0, newest_word[15:0]}) - $signed({1'b0, returned_word[15:0]});
        sample_side.fraction_saturated <= 1'b0;
        sample_side.zero_spacing <= 1'b0;
        sample_spacing <= newest_word[27:16] - returned_word[27:16];
        sample_distance <= newest_distance;
      end
    end
  end

  // restoring divider, DIVIDE_BITS quotient bits a stage
  // The quotient is below 2^16 unless the fraction saturates, so the division starts
  // from the partial remainder distance[11:4], which is then below the spacing.
  logic [DIVIDE_STAGES-1:0]        divide_valid;
  side_t [DIVIDE_STAGES-1:0]       divide_side;
  logic [DIVIDE_STAGES-1:0][11:0]  divide_spacing;
  logic [DIVIDE_STAGES-1:0][11:0]  divide_remainder;
  logic [DIVIDE_STAGES-1:0][15:0]  divide_quotient;
  logic [DIVIDE_STAGES-1:0][15:0]  divide_dividend;
  side_t [DIVIDE_STAGES-1:0]       stage_side_in;
  logic [DIVIDE_STAGES-1:0]        stage_valid_in;
  logic [DIVIDE_STAGES-1:0][11:0]  stage_spacing_in;
  logic [DIVIDE_STAGES-1:0][11:0]  stage_remainder_in;
  logic [DIVIDE_STAGES-1:0][15:0]  stage_quotient_in;
  logic [DIVIDE_STAGES-1:0][15:0]  stage_dividend_in;
  logic [DIVIDE_STAGES-1:0][11:0]  stage_remainder_out;
  logic [DIVIDE_STAGES-1:0][15:0]  stage_quotient_out;
  logic [DIVIDE_STAGES-1:0][15:0]  stage_dividend_out;

  always_comb begin
    stage_valid_in[0] = sample_valid;
    stage_side_in[0] = sample_side;
    stage_side_in[0].zero_spacing = (sample_spacing == 12'd0);
    stage_side_in[0].fraction_saturated = ({4'd0, sample_distance[11:4]} >= sample_spacing) && (sample_spacing != 12'd0);
    stage_spacing_in[0] = sample_spacing;
    stage_remainder_in[0] = {4'd0, sample_distance[11:4]};
    stage_quotient_in[0] = '0;
    stage_dividend_in[0] = {sample_distance[3:0], 12'd0};
    for (int stage = 1; stage < DIVIDE_STAGES; stage++) begin
      stage_valid_in[stage] = divide_valid[stage-1];
      stage_side_in[stage] = divide_side[stage-1];
      stage_spacing_in[stage] = divide_spacing[stage-1];
      stage_remainder_in[stage] = divide_remainder[stage-1];
      stage_quotient_in[stage] = divide_quotient[stage-1];
      stage_dividend_in[stage] = divide_dividend[stage-1];
    end
  end

  for (genvar stage = 0; stage < DIVIDE_STAGES; stage++) begin : g_divide
    logic [11:0] remainder;
    logic [15:0] quotient;
    logic [15:0] dividend;
    logic [12:0] trial;

    always_comb begin
      remainder = stage_remainder_in[stage];
      quotient = stage_quotient_in[stage];
      dividend = stage_dividend_in[stage];
      trial = '0;
      for (int step = 0; step < DIVIDE_BITS; step++) begin
        trial = {remainder, dividend[15]};
        dividend = {dividend[14:0], 1'b0};
        if (trial >= {1'b0, stage_spacing_in[stage]}) begin
          remainder = 12'(trial - {1'b0, stage_spacing_in[stage]});
          quotient = {quotient[14:0], 1'b1};
        end else begin
          remainder = trial[11:0];
          quotient = {quotient[14:0], 1'b0};
        end
      end
      stage_remainder_out[stage] = remainder;
      stage_quotient_out[stage] = quotient;
      stage_dividend_out[stage] = dividend;
    end

    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        divide_valid[stage] <= 1'b0;
        divide_side[stage] <= '0;
        divide_spacing[stage] <= '0;
        divide_remainder[stage] <= '0;
        divide_quotient[stage] <= '0;
        divide_dividend[stage] <= '0;
      end else begin
        divide_valid[stage] <= stage_valid_in[stage];
        divide_side[stage] <= stage_side_in[stage];
        divide_spacing[stage] <= stage_spacing_in[stage];
        divide_remainder[stage] <= stage_remainder_out[stage];
        divide_quotient[stage] <= stage_quotient_out[stage];
        divide_dividend[stage] <= stage_dividend_out[stage];
      end
    end
  end

  // fraction with its limits
  side_t       fraction_side;
  logic [15:0] fraction;

  assign fraction_side = divide_side[DIVIDE_STAGES-1];

  always_comb begin
    fraction = divide_quotient[DIVIDE_STAGES-1];
    if (fraction_side.fraction_saturated) begin
      fraction = 16'hFFFF;
    end
    if (fraction_side.zero_spacing) begin
      fraction = 16'h0000;
    end
  end

  // partial products
  logic               product_valid;
  logic               product_present;
  logic [6:0]         product_index;
  logic [3:0]         product_status;
  logic [15:0]        product_newest;
  logic               product_saturated;
  logic signed [25:0] product_low;
  logic signed [25:0] product_high;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_present <= 1'b0;
      product_index <= '0;
      product_status <= '0;
      product_newest <= '0;
      product_saturated <= 1'b0;
      product_low <= '0;
      product_high <= '0;
    end else begin
      product_valid <= divide_valid[DIVIDE_STAGES-1];
      product_present <= fraction_side.present;
      product_index <= fraction_side.index;
      product_status <= fraction_side.status;
      product_newest <= fraction_side.newest_voltage;
      product_saturated <= fraction_side.fraction_saturated;
      product_low <= fraction_side.difference * $signed({1'b0, fraction[7:0]});
      product_high <= fraction_side.difference * $signed({1'b0, fraction[15:8]});
    end
  end

  // rounded correction
  logic               correction_valid;
  logic               correction_present;
  logic [6:0]         correction_index;
  logic [3:0]         correction_status;
  logic [15:0]        correction_newest;
  logic               correction_saturated;
  logic signed [33:0] product_sum;
  logic signed [21:0] correction;

  assign product_sum = (34'(product_high) <<< 8) + 34'(product_low) + 34'sd2048;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      correction_valid <= 1'b0;
      correction_present <= 1'b0;
      correction_index <= '0;
      correction_status <= '0;
      correction_newest <= '0;
      correction_saturated <= 1'b0;
      correction <= '0;
    end else begin
      correction_valid <= product_valid;
      correction_present <= product_present;
      correction_index <= product_index;
      correction_status <= product_status;
      correction_newest <= product_newest;
      correction_saturated <= product_saturated;
      correction <= 22'(product_sum >>> 12);
    end
  end

  // clamped voltage and result word
  logic signed [22:0] voltage_sum;
  logic [15:0]        voltage;
  logic               clamped;

  assign voltage_sum = $signed({7'd0, correction_newest}) + 23'(correction);

  always_comb begin
    voltage = voltage_sum[15:0];
    clamped = 1'b0;
    if (voltage_sum < 0) begin
      voltage = 16'h0000;
      clamped = 1'b1;
    end else if (voltage_sum > 23'sd65535) begin
      voltage = 16'hFFFF;
      clamped = 1'b1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_word <= '0;
    end else begin
      result_valid <= correction_valid;
      if (correction_present) begin
        result_word <= {correction_index, 1'b0, correction_saturated || clamped, 1'b1, correction_status, voltage};
      end else begin
        result_word <= {correction_index, 23'd0};
      end
    end
  end

endmodule
