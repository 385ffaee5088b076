`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int CYCLES = 2 * MAX_LENGTH + 16;

  logic                   clk = 1'b0;
  logic [CHAIN_PORTS-1:0] scan_in = '0;
  wire  [CHAIN_PORTS-1:0] scan_out;

  bit pattern [CHAIN_COUNT][CYCLES];
  bit seen    [CHAIN_COUNT][CYCLES];
  int failures = 0;

  scan_dut dut (
    .clk       (clk),
    .scan_mode (1'b1),
    .scan_en   (1'b1),
    .rst_n     (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(SHIFT_PERIOD / 2.0) clk = ~clk;

  // shift delay at which the output matches the input, or -1
  function automatic int matching_delay(int chain);
    for (int delay = 1; delay < CYCLES - 8; delay++) begin
      automatic bit match = 1'b1;
      for (int t = delay - 1; t < CYCLES; t++) begin
        if (seen[chain][t] != pattern[chain][t - delay + 1]) begin
          match = 1'b0;
          break;
        end
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    int unknown [CHAIN_COUNT];

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      unknown[chain] = 0;
      for (int t = 0; t < CYCLES; t++) begin
        pattern[chain][t] = 1'($urandom);
      end
    end

    // inputs change and outputs are read on the falling edge
    @(negedge clk);
    for (int t = 0; t < CYCLES; t++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[CHAIN_PORT[chain]] = pattern[chain][t];
      end
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        seen[chain][t] = scan_out[CHAIN_PORT[chain]];
        if ($isunknown(scan_out[CHAIN_PORT[chain]])) begin
          unknown[chain]++;
        end
      end
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      automatic int length = CHAIN_LENGTH[chain];
      automatic int errors = 0;
      automatic int delay;
      for (int t = length - 1; t < CYCLES; t++) begin
        if (seen[chain][t] != pattern[chain][t - length + 1]) begin
          errors++;
        end
      end
      delay = matching_delay(chain);
      if (errors == 0 && unknown[chain] <= length && delay == length) begin
        $display("chain %0d: %0d flops, pattern out after %0d shifts", CHAIN_PORT[chain], length, delay);
      end else begin
        failures++;
        if (delay < 0) begin
          $display("chain %0d: %0d flops, %0d of %0d bits wrong, the pattern never comes out",
                   CHAIN_PORT[chain], length, errors, CYCLES - length + 1);
        end else begin
          $display("chain %0d: %0d flops, %0d of %0d bits wrong, the pattern comes out after %0d shifts",
                   CHAIN_PORT[chain], length, errors, CYCLES - length + 1, delay);
        end
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAIN_COUNT);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAIN_COUNT);
    end
    $finish;
  end

endmodule
