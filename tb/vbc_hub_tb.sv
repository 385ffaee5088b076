`timescale 1ns/1ps

module vbc_hub_tb;

  localparam logic [31:0] SYNC = 32'h1ACFFC1D;
  localparam int RECORD_WORDS = 1 + 3 * 512 + 4;
  localparam int MAX_COMMANDS = 16640;
  localparam int MAX_STROBES = 256;

  // ports
  logic        clk_core = 1'b0;
  logic        clk_scan = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] rx_data [8];
  logic        rx_valid [8];
  logic        rx_frame_drive [8];
  logic        rx_pulse [8];
  logic        rx_frame [8];
  logic [31:0] tx_data [8];
  logic        tx_valid [8];
  logic        tx_frame [8];
  logic [63:0] vc_rec_data;
  logic        vc_rec_valid;
  logic        vc_rec_last;
  logic        vc_rec_ready = 1'b0;
  logic [63:0] vc_cmd_data = '0;
  logic        vc_cmd_valid = 1'b0;
  logic        vc_cmd_ready;
  logic [3:0]  vc_cmd_space;
  logic [11:0] axi_awaddr = '0;
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready = 1'b1;
  logic [11:0] axi_araddr = '0;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready = 1'b1;
  logic        ring_phase;
  logic        vc_phase;
  logic        axi_phase;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  for (genvar p = 0; p < 8; p++) begin : g_frame
    assign rx_frame[p] = rx_frame_drive[p] | rx_pulse[p];
  end

  vbc_hub dut (
    .clk_core          (clk_core),
    .clk_scan          (clk_scan),
    .rst_n             (rst_n),
    .ring0_cw_rx_data  (rx_data[0]),  .ring0_cw_rx_valid  (rx_valid[0]), .ring0_cw_rx_frame  (rx_frame[0]),
    .ring0_ccw_rx_data (rx_data[1]),  .ring0_ccw_rx_valid (rx_valid[1]), .ring0_ccw_rx_frame (rx_frame[1]),
    .ring1_cw_rx_data  (rx_data[2]),  .ring1_cw_rx_valid  (rx_valid[2]), .ring1_cw_rx_frame  (rx_frame[2]),
    .ring1_ccw_rx_data (rx_data[3]),  .ring1_ccw_rx_valid (rx_valid[3]), .ring1_ccw_rx_frame (rx_frame[3]),
    .ring2_cw_rx_data  (rx_data[4]),  .ring2_cw_rx_valid  (rx_valid[4]), .ring2_cw_rx_frame  (rx_frame[4]),
    .ring2_ccw_rx_data (rx_data[5]),  .ring2_ccw_rx_valid (rx_valid[5]), .ring2_ccw_rx_frame (rx_frame[5]),
    .ring3_cw_rx_data  (rx_data[6]),  .ring3_cw_rx_valid  (rx_valid[6]), .ring3_cw_rx_frame  (rx_frame[6]),
    .ring3_ccw_rx_data (rx_data[7]),  .ring3_ccw_rx_valid (rx_valid[7]), .ring3_ccw_rx_frame (rx_frame[7]),
    .ring0_cw_tx_data  (tx_data[0]),  .ring0_cw_tx_valid  (tx_valid[0]), .ring0_cw_tx_frame  (tx_frame[0]),
    .ring0_ccw_tx_data (tx_data[1]),  .ring0_ccw_tx_valid (tx_valid[1]), .ring0_ccw_tx_frame (tx_frame[1]),
    .ring1_cw_tx_data  (tx_data[2]),  .ring1_cw_tx_valid  (tx_valid[2]), .ring1_cw_tx_frame  (tx_frame[2]),
    .ring1_ccw_tx_data (tx_data[3]),  .ring1_ccw_tx_valid (tx_valid[3]), .ring1_ccw_tx_frame (tx_frame[3]),
    .ring2_cw_tx_data  (tx_data[4]),  .ring2_cw_tx_valid  (tx_valid[4]), .ring2_cw_tx_frame  (tx_frame[4]),
    .ring2_ccw_tx_data (tx_data[5]),  .ring2_ccw_tx_valid (tx_valid[5]), .ring2_ccw_tx_frame (tx_frame[5]),
    .ring3_cw_tx_data  (tx_data[6]),  .ring3_cw_tx_valid  (tx_valid[6]), .ring3_cw_tx_frame  (tx_frame[6]),
    .ring3_ccw_tx_data (tx_data[7]),  .ring3_ccw_tx_valid (tx_valid[7]), .ring3_ccw_tx_frame (tx_frame[7]),
    .vc_rec_data       (vc_rec_data),
    .vc_rec_valid      (vc_rec_valid),
    .vc_rec_last       (vc_rec_last),
    .vc_rec_ready      (vc_rec_ready),
    .vc_cmd_data       (vc_cmd_data),
    .vc_cmd_valid      (vc_cmd_valid),
    .vc_cmd_ready      (vc_cmd_ready),
    .vc_cmd_space      (vc_cmd_space),
    .axi_awaddr        (axi_awaddr),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_bresp         (axi_bresp),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_araddr        (axi_araddr),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .ring_phase        (ring_phase),
    .vc_phase          (vc_phase),
    .axi_phase         (axi_phase),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // run control
  string test = "workload";
  real   period_ns = 8.333;
  int    errors = 0;
  bit    debug = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL ring cycle %0d: %s", ring_cycle(), message);
    if (errors >= 20) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endtask

  // clk_core stays low in the scan run, whose clock is clk_scan alone
  localparam real SCAN_PERIOD = 40.0;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (test == "scan") forever #(SCAN_PERIOD / 2.0) clk_scan = ~clk_scan;
    else forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // watchdog, the longest case run ends near 0.6 ms
  initial begin
    string name = "";
    void'($value$plusargs("test=%s", name));
    if (name == "drop_count") #200ms;
    else if (name == "command_count") #25ms;
    else #2ms;
    $display("BENCH FAIL watchdog in run %s", test);
    $finish;
  end

  // stimulus and expectations
  logic [35:0]  rx_memory [0:131071];
  logic [127:0] event_memory [0:8191];
  logic [31:0]  record_memory [0:131071];

  // root edges since the first edge at which the hub runs (negative while held or synchronizing)
  int edge_index = -3;
  int pulse_port = -1;
  int pulse_phase = 0;
  int pulse_width = 0;
  int pulse_count = 0;
  bit pulse_armed = 1'b0;

  initial for (int p = 0; p < 8; p++) rx_pulse[p] = 1'b0;

  // the pulse is launched with the clock edge itself, as the design's own registers would launch it
  always @(posedge clk_core) begin
    if (!rst_n) edge_index = -3;
    else edge_index = edge_index + 1;
    if (pulse_count > 0) begin
      pulse_count = pulse_count - 1;
      if (pulse_count == 0) rx_pulse[pulse_port] <= 1'b0;
    end else if (pulse_armed && edge_index >= 0 && edge_index % 4 == pulse_phase) begin
      pulse_armed = 1'b0;
      rx_pulse[pulse_port] <= 1'b1;
      pulse_count = pulse_width;
    end
  end

  function automatic int ring_cycle();
    return edge_index >= 0 ? edge_index / 4 : -1;
  endfunction

  task automatic half_tick();
    do @(negedge clk_core); while (!(edge_index >= 0 && edge_index % 2 == 0));
  endtask

  task automatic ring_tick();
    do @(negedge clk_core); while (!(edge_index >= 0 && edge_index % 4 == 0));
  endtask

  // crc-16, poly 0x1021, init 0xffff, msb first
  function automatic logic [15:0] crc16(input logic [47:0] value);
    logic [15:0] crc = 16'hFFFF;
    for (int i = 47; i >= 0; i--) begin
      logic top = crc[15];
      crc = {crc[14:0], 1'b0};
      if (value[i] ^ top) crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  // receive ports, driven mid-cycle so that every clk_ring edge sees a settled word
  always @(negedge clk_core) begin
    if (edge_index < 0) begin
      for (int p = 0; p < 8; p++) begin
        rx_data[p] = '0;
        rx_valid[p] = 1'b0;
        rx_frame_drive[p] = 1'b0;
      end
    end else if (edge_index % 4 == 0) begin
      for (int p = 0; p < 8; p++) begin
        automatic logic [35:0] word = rx_memory[(edge_index / 4) * 8 + p];
        if (word[35:34] == 2'b11 || (edge_index / 4) >= 16384) word = {2'b00, 1'b1, 1'b0, 32'h0};
        rx_data[p] = word[31:0];
        rx_frame_drive[p] = word[32];
        rx_valid[p] = word[33];
      end
    end
  end

  // phase outputs and idle ports in reset
  int settle = 0;

  always @(negedge clk_core) begin
    if (settle < 2) settle++;
    else if (edge_index < 0) begin
      if (ring_phase !== 1'b0 || vc_phase !== 1'b0 || axi_phase !== 1'b0)
        fail("phase output not 0 in reset");
      if (vc_cmd_ready !== 1'b0 || vc_rec_valid !== 1'b0)
        fail("valve-controller port not idle in reset");
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 || axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)
        fail("AXI port not idle in reset");
      for (int p = 0; p < 8; p++)
        if (tx_valid[p] !== 1'b0 || tx_frame[p] !== 1'b0 || tx_data[p] !== 32'h0)
          fail($sformatf("transmit port %0d not idle in reset", p));
    end else begin
      if (ring_phase !== 1'((edge_index / 4 + 1) % 2))
        fail($sformatf("ring_phase %b after root edge %0d", ring_phase, edge_index));
      if (vc_phase !== 1'((edge_index / 2 + 1) % 2))
        fail($sformatf("vc_phase %b after root edge %0d", vc_phase, edge_index));
      if (axi_phase !== 1'((edge_index / 2 + 1) % 2))
        fail($sformatf("axi_phase %b after root edge %0d", axi_phase, edge_index));
      if (vc_cmd_ready !== 1'b1)
        fail("vc_cmd_ready low out of reset");
    end
  end

  // command tracking
  logic [31:0] command_word [4][MAX_COMMANDS];
  logic [6:0]  command_slot [4][MAX_COMMANDS];
  logic [7:0]  command_flags [4][MAX_COMMANDS];
  int command_count [4];
  int command_head [4];
  int commands_sent [4];
  int commands_skipped [4];
  int commands_must_drop [4];
  int commands_discarded [4];
  bit expect_drops [4];
  bit space_low_seen [4];
  int last_command_cycle [4];
  int soft_change_edge [4] = '{-1000, -1000, -1000, -1000};
  logic [3:0] soft_reset = '0;

  task automatic clear_ring_commands(input int r);
    command_head[r] = command_count[r];
    commands_sent[r] = 0;
    commands_skipped[r] = 0;
    commands_must_drop[r] = 0;
    commands_discarded[r] = 0;
    expect_drops[r] = 1'b0;
    space_low_seen[r] = 1'b0;
  endtask

  task automatic match_command(input int r, input logic [6:0] slot, input logic [31:0] word);
    for (int i = command_head[r]; i < command_count[r]; i++) begin
      if (command_slot[r][i] == slot && command_word[r][i] == word) begin
        for (int j = command_head[r]; j < i; j++) begin
          if (command_flags[r][j][0]) fail($sformatf("ring %0d command %08x was dropped", r, command_word[r][j]));
          commands_skipped[r]++;
        end
        if (command_flags[r][i][1]) fail($sformatf("ring %0d command %08x should have been dropped", r, word));
        command_head[r] = i + 1;
        commands_sent[r]++;
        return;
      end
    end
    fail($sformatf("ring %0d sent command %08x to slot %0d that was not pending", r, word, slot));
  endtask

  // transmit ports
  localparam int TX_RUN = 0;
  localparam int TX_STOPPING = 1;
  localparam int TX_IDLE = 2;
  localparam int TX_RESTART = 3;
  int tx_state [4];
  int tx_restart_at [4];
  int tx_stop_deadline [4];
  bit tx_seen_idle [4];
  bit tx_slot_unused [4];
  logic [31:0] tx_word_a [4];
  int frames_checked = 0;

  task automatic check_frame_word(input int r, input int n);
    int j = n % 280;
    logic [31:0] data = tx_data[2 * r];
    if (n < 280) begin
      if (tx_frame[2 * r] !== 1'b0) fail($sformatf("ring %0d frame marker before the first frame, cycle %0d", r, n));
      return;
    end
    if (tx_valid[2 * r] !== 1'b1) fail($sformatf("ring %0d tx_valid low at cycle %0d", r, n));
    if (tx_frame[2 * r] !== (j == 0)) fail($sformatf("ring %0d tx_frame %b at cycle %0d", r, tx_frame[2 * r], n));
    if (j == 0) begin
      if (data !== SYNC) fail($sformatf("ring %0d sync word %08x at cycle %0d", r, data, n));
      frames_checked++;
      tx_slot_unused[r] = 1'b0;
    end else if (j <= 16) begin
      if (j % 2 == 1) tx_word_a[r] = data;
      else begin
        logic [31:0] word_a = tx_word_a[r];
        if (word_a == 0 && data == 0) tx_slot_unused[r] = 1'b1;
        else begin
          if (tx_slot_unused[r]) fail($sformatf("ring %0d command slot after an unused one at cycle %0d", r, n));
          if (data[24:16] != 0) fail($sformatf("ring %0d command slot bits 24:16 %03x", r, data[24:16]));
          if (data[15:0] !== crc16({word_a, data[31:16]})) fail($sformatf("ring %0d command CRC %04x at cycle %0d", r, data[15:0], n));
          match_command(r, data[31:25], word_a);
        end
      end
    end else if (data !== 32'h0) fail($sformatf("ring %0d word %0d is %08x at cycle %0d", r, j, data, n));
  endtask

  function automatic bit tx_idle(input int r);
    return tx_valid[2 * r] === 1'b0 && tx_frame[2 * r] === 1'b0 && tx_data[2 * r] === 32'h0;
  endfunction

  always @(negedge clk_core) begin
    if (edge_index >= 0 && edge_index % 4 == 0) begin
      automatic int n = edge_index / 4;
      for (int r = 0; r < 4; r++) begin
        if (tx_data[2 * r] !== tx_data[2 * r + 1] || tx_valid[2 * r] !== tx_valid[2 * r + 1] || tx_frame[2 * r] !== tx_frame[2 * r + 1])
          fail($sformatf("ring %0d directions differ at cycle %0d", r, n));
        case (tx_state[r])
          TX_RUN: check_frame_word(r, n);
          TX_STOPPING: begin
            if (tx_idle(r)) tx_state[r] = TX_IDLE;
            else if (n > tx_stop_deadline[r]) fail($sformatf("ring %0d transmit port still running in soft reset", r));
            else check_frame_word(r, n);
          end
          TX_IDLE: if (!tx_idle(r)) fail($sformatf("ring %0d transmit port not idle in soft reset, cycle %0d", r, n));
          TX_RESTART: begin
            if (n >= tx_restart_at[r]) begin
              if (!tx_seen_idle[r]) fail($sformatf("ring %0d transmit port never stopped for its soft reset", r));
              tx_state[r] = TX_RUN;
              check_frame_word(r, n);
            end else if (tx_idle(r)) tx_seen_idle[r] = 1'b1;
            else if (tx_seen_idle[r]) fail($sformatf("ring %0d transmit port restarted before the frame start, cycle %0d", r, n));
            else check_frame_word(r, n);
          end
          default: ;
        endcase
      end
    end
  end

  // records
  int strobe_time [MAX_STROBES];
  int strobe_record [MAX_STROBES];
  int strobe_count = 0;
  int strobe_next = 0;
  int oneshot_fired = 0;
  int record_index = 0;
  int epoch_fired = 0;
  int occupied = 0;
  int drops = 0;
  int queue_record [8];
  int queue_time [8];
  int queue_seq [8];
  int queue_drops [8];
  int queue_head = 0;
  int queue_tail = 0;
  int records_received = 0;
  int records_checked = 0;
  int periodic_records = 0;
  bit periodic = 1'b0;
  int ready_mode = 0;
  int ready_high = 256;
  int beat = 0;
  logic [31:0] words [512];
  logic [63:0] trailer [3];
  int first_valid_edge = -1;
  int worst_fill = -1;
  int worst_first_beat = -1;
  bit latency_mode = 1'b0;
  int latency_new [512];
  int latency_old [512];
  logic [63:0] held_data;
  logic held_last;
  bit held = 1'b0;
  int last_seq = -1;

  // beat 258 releases a buffer, so it is held back from 24 cycles before a strobe to 4 after it
  // and the drop decision of every strobe is known
  function automatic bit beat_guard(input int edge_at);
    for (int i = strobe_next; i < strobe_count; i++)
      if (edge_at >= 4 * strobe_time[i] - 24 && edge_at <= 4 * strobe_time[i] + 4) return 1'b1;
    return 1'b0;
  endfunction

  // records whose strobe restarted a running lane
  bit restart_loose = 1'b0;
  bit restart_strict = 1'b0;
  int contention_worst = 0;

  // round robin at the window's end
  // The four rings carry the same traffic here, so their results reach the record buffers in
  // the same cycles, and a round robin serves them in cyclic order from where it points. For
  // each parity the rings that lose one result more at the window's end are then neighbours.
  task automatic round_robin_check(input string name);
    for (int parity = 0; parity < 2; parity++) begin
      int missing [4] = '{0, 0, 0, 0};
      int low = 128;
      int high = 0;
      int ends = 0;
      for (int n = parity; n < 512; n += 2)
        if (words[n] === result_word(n, 1'b0)) missing[n / 128]++;
      for (int r = 0; r < 4; r++) begin
        if (missing[r] < low) low = missing[r];
        if (missing[r] > high) high = missing[r];
      end
      for (int r = 0; r < 4; r++)
        if (missing[r] == high && missing[(r + 1) % 4] != high) ends++;
      if (high > low + 1 || (high != low && ends != 1))
        fail($sformatf("%s: %s results missing %0d %0d %0d %0d on rings 0 to 3, not in round-robin order", name,
                       parity == 0 ? "even" : "odd", missing[0], missing[1], missing[2], missing[3]));
    end
  endtask

  task automatic record_done();
    logic [31:0] total = 0;
    int count = 0;
    int low = 16'hFFFF, low_number = 511, high = 0, high_number = 511;
    bit any = 1'b0;
    int fill = trailer[2][15:0];
    records_received++;
    for (int n = 0; n < 512; n++) begin
      if (words[n][31:23] != 9'(n)) fail($sformatf("record word %0d carries submodule %0d", n, words[n][31:23]));
      if (words[n][22] != 1'b0) fail($sformatf("record word %0d bit 22 set", n));
      if (words[n][20]) begin
        total += words[n][15:0];
        count++;
        if (!any || words[n][15:0] < low) begin low = words[n][15:0]; low_number = n; end
        if (!any || words[n][15:0] > high) begin high = words[n][15:0]; high_number = n; end
        any = 1'b1;
      end else if (words[n][22:0] != 0) fail($sformatf("missing submodule %0d word %08x", n, words[n]));
    end
    if (trailer[0][47:42] !== 0 || (!restart_loose && (trailer[0][31:0] !== total || trailer[0][41:32] !== 10'(count))))
      fail($sformatf("trailer beat 256 %016x against sum %08x count %0d", trailer[0], total, count));
    if (restart_loose || restart_strict) begin
      for (int n = 0; n < 512; n++)
        if (words[n] !== result_word(n, 1'b0) && words[n] !== result_word(n, 1'b1))
          fail($sformatf("restart record: submodule %0d word %08x, expected %08x or missing", n, words[n], result_word(n, 1'b1)));
      round_robin_check("restart record");
    end
    if (trailer[1] !== {7'h0, 9'(high_number), 16'(high), 7'h0, 9'(low_number), 16'(low)})
      fail($sformatf("trailer beat 257 %016x against high %0d at %0d, low %0d at %0d", trailer[1], high, high_number, low, low_number));
    if (trailer[2][63:32] !== 0) fail("trailer beat 258 bits 63:32 not zero");
    if (fill > 300) fail($sformatf("fill cycles %0d over the window", fill));
    if (periodic && queue_head == queue_tail) begin
      periodic_records++;
      if (int'(trailer[2][31:16]) <= last_seq) fail("sequence number did not advance");
      last_seq = trailer[2][31:16];
      return;
    end
    if (queue_head == queue_tail) begin
      fail("record with no strobe");
      return;
    end
    begin
      int slot = queue_head % 8;
      int base = queue_record[slot] * RECORD_WORDS;
      int t0 = queue_time[slot];
      logic [31:0] header = record_memory[base];
      bit determined = header[16];
      bit fill_window = header[17];
      queue_head++;
      occupied--;
      if (header[31:24] !== 8'hA5 || header[15:0] !== 16'(t0)) begin
        fail($sformatf("record file entry %0d does not match strobe %0d", queue_record[slot], t0));
        return;
      end
      for (int n = 0; n < 512; n++) begin
        logic [31:0] fresh = record_memory[base + 1 + 3 * n];
        logic [31:0] stale = record_memory[base + 2 + 3 * n];
        logic [31:0] probe = record_memory[base + 3 + 3 * n];
        int offset = probe[7:0];
        bit either = 1'b0;
        logic [31:0] expected = fresh;

        // a slot whose last word came 2 to 4 ring cycles before the strobe may be in the record or not

        if (probe[8] && fresh != stale) begin
          if (offset <= 1) expected = stale;
          else if (offset <= 4 || (latency_mode && offset <= 8)) either = 1'b1;
          if (latency_mode && offset >= 2) begin
            if (words[n] == fresh && offset < latency_new[n]) latency_new[n] = offset;
            if (words[n] == stale && offset > latency_old[n]) latency_old[n] = offset;
          end
        end
        if (either ? (words[n] !== fresh && words[n] !== stale) : words[n] !== expected)
          fail($sformatf("strobe %0d submodule %0d: %08x, expected %08x%s", t0, n, words[n], expected,
                         either ? $sformatf(" or %08x", stale) : ""));
      end
      if (determined) begin
        logic [31:0] sum = record_memory[base + 1537];
        logic [31:0] present = record_memory[base + 1538];
        logic [31:0] low_word = record_memory[base + 1539];
        logic [31:0] high_word = record_memory[base + 1540];
        if (trailer[0][31:0] !== sum || trailer[0][41:32] !== present[9:0] || trailer[1][31:0] !== low_word || trailer[1][63:32] !== high_word)
          fail($sformatf("strobe %0d trailer %016x %016x against the model", t0, trailer[0], trailer[1]));
      end
      if (trailer[0][63:48] !== 16'(queue_drops[slot])) fail($sformatf("strobe %0d dropped count %0d, expected %0d", t0, trailer[0][63:48], queue_drops[slot]));
      if (trailer[2][31:16] !== 16'(queue_seq[slot])) fail($sformatf("strobe %0d sequence number %0d, expected %0d", t0, trailer[2][31:16], queue_seq[slot]));
      if (fill_window) begin
        if (fill != 300) fail($sformatf("strobe %0d with a partition in reset closed after %0d cycles", t0, fill));
      end else begin
        if (fill < 256 || fill >= 300) fail($sformatf("strobe %0d fill cycles %0d", t0, fill));
        if (fill > worst_fill) worst_fill = fill;
        if (first_valid_edge - 4 * t0 < fill + 1) fail($sformatf("strobe %0d first beat at %0d cycles, before its last write at %0d", t0, first_valid_edge - 4 * t0, fill));
        if (first_valid_edge - 4 * t0 > worst_first_beat) worst_first_beat = first_valid_edge - 4 * t0;
      end
      last_seq = trailer[2][31:16];
      records_checked++;
    end
  endtask

  always @(negedge clk_core) begin
    if (edge_index < 0) begin
      vc_rec_ready = 1'b0;
      held = 1'b0;
    end else if (edge_index % 2 == 0) begin
      // strobes of this clk_core cycle
      while (strobe_next < strobe_count && 4 * strobe_time[strobe_next] <= edge_index) begin
        if (!periodic) begin
          if (occupied >= 2) drops++;
          else begin
            automatic int slot = queue_tail % 8;
            queue_record[slot] = strobe_record[strobe_next];
            queue_time[slot] = strobe_time[strobe_next];
            queue_seq[slot] = epoch_fired;
            queue_drops[slot] = drops;
            queue_tail++;
            occupied++;
          end
        end
        epoch_fired++;
        strobe_next++;
      end

      // a stalled beat must hold
      if (held) begin
        if (vc_rec_valid !== 1'b1) fail("vc_rec_valid dropped before the beat was taken");
        else if (vc_rec_data !== held_data || vc_rec_last !== held_last) fail("record beat changed while stalled");
      end

      case (ready_mode)
        0: vc_rec_ready = 1'b1;
        1: vc_rec_ready = 1'b0;
        default: vc_rec_ready = ($urandom % 256) < ready_high;
      endcase
      if (beat == 258 && !periodic && beat_guard(edge_index + 2)) vc_rec_ready = 1'b0;

      if (vc_rec_valid === 1'b1 && beat == 0 && first_valid_edge < 0) first_valid_edge = edge_index;
      held = vc_rec_valid === 1'b1 && !vc_rec_ready;
      held_data = vc_rec_data;
      held_last = vc_rec_last;
      if (vc_rec_valid === 1'b1 && vc_rec_ready) begin
        if (vc_rec_last !== (beat == 258)) fail($sformatf("vc_rec_last %b on beat %0d", vc_rec_last, beat));
        if (beat < 256) begin
          words[2 * beat] = vc_rec_data[31:0];
          words[2 * beat + 1] = vc_rec_data[63:32];
        end else trailer[beat - 256] = vc_rec_data;
        if (beat == 258) begin
          record_done();
          beat = 0;
          first_valid_edge = -1;
        end else beat++;
      end
    end
  end

  // AXI master
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes, output logic [1:0] response);
    bit address_done = 1'b0, data_done = 1'b0;
    int wait_count = 0;
    half_tick();
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobes;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    while (!(address_done && data_done)) begin
      bit address_now = axi_awvalid && axi_awready === 1'b1;
      bit data_now = axi_wvalid && axi_wready === 1'b1;
      if (axi_bvalid === 1'b1) fail("write response before the write");
      half_tick();
      if (address_now) begin axi_awvalid = 1'b0; address_done = 1'b1; end
      if (data_now) begin axi_wvalid = 1'b0; data_done = 1'b1; end
      if (++wait_count > 200) begin fail($sformatf("write to %03x not taken", address)); return; end
    end
    wait_response(response);
  endtask

  task automatic wait_response(output logic [1:0] response);
    int wait_count = 0;
    while (axi_bvalid !== 1'b1) begin
      half_tick();
      if (++wait_count > 200) begin fail("no write response"); return; end
    end
    response = axi_bresp;
    half_tick();
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int wait_count = 0;
    bit taken = 1'b0;
    half_tick();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    while (!taken) begin
      taken = axi_arready === 1'b1;
      half_tick();
      if (++wait_count > 200) begin fail($sformatf("read of %03x not taken", address)); return; end
    end
    axi_arvalid = 1'b0;
    while (axi_rvalid !== 1'b1) begin
      half_tick();
      if (++wait_count > 400) begin fail($sformatf("no read data for %03x", address)); return; end
    end
    data = axi_rdata;
    response = axi_rresp;
    half_tick();
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input logic [1:0] response);
    logic [31:0] data;
    logic [1:0] got;
    axi_read(address, data, got);
    if ((data & mask) !== (expected & mask) || got !== response)
      fail($sformatf("read %03x gave %08x %0d, expected %08x %0d (mask %08x)", address, data, got, expected, response, mask));
  endtask

  task automatic control_write(input logic [31:0] data, input logic [3:0] strobes, output logic [1:0] response);
    logic [3:0] next = strobes[0] ? data[3:0] : soft_reset;
    for (int r = 0; r < 4; r++)
      if (next[r] && !soft_reset[r]) begin
        int discarded = command_count[r] - command_head[r];
        if (tx_state[r] == TX_RUN || tx_state[r] == TX_RESTART) tx_state[r] = TX_STOPPING;
        tx_stop_deadline[r] = 1 << 30;
        clear_ring_commands(r);
        commands_discarded[r] = discarded;
      end
    axi_write(12'h004, data, strobes, response);
    for (int r = 0; r < 4; r++) begin
      if (next[r] != soft_reset[r]) soft_change_edge[r] = edge_index;
      if (next[r] && !soft_reset[r]) tx_stop_deadline[r] = ring_cycle() + 4;
      if (!next[r] && soft_reset[r]) begin
        tx_seen_idle[r] = tx_state[r] == TX_IDLE;
        tx_state[r] = TX_RESTART;
        tx_restart_at[r] = ((ring_cycle() + 2) / 280 + 1) * 280;
      end
    end
    soft_reset = next;
  endtask

  // commands
  task automatic send_command(input logic [63:0] data, input logic [7:0] flags);
    int r = data[63:62];
    bit must = flags[0];
    if (!(edge_index >= 0 && edge_index % 2 == 0)) half_tick();
    // room shown by vc_cmd_space guarantees the command, unless a soft reset of the ring is near
    if (vc_cmd_space[r] === 1'b1 && last_command_cycle[r] != edge_index / 2 - 1 && !soft_reset[r] && edge_index - soft_change_edge[r] > 32)
      must = 1'b1;
    if (flags[1]) must = 1'b0;
    vc_cmd_data = data;
    vc_cmd_valid = 1'b1;
    while (vc_cmd_ready !== 1'b1) half_tick();
    if (command_count[r] >= MAX_COMMANDS) fail("command list full");
    command_word[r][command_count[r]] = data[31:0];
    command_slot[r][command_count[r]] = data[61:55];
    command_flags[r][command_count[r]] = {flags[7:2], flags[1], must};
    command_count[r]++;
    if (flags[1]) commands_must_drop[r]++;
    if (flags[3]) expect_drops[r] = 1'b1;
    last_command_cycle[r] = edge_index / 2;
    half_tick();
    vc_cmd_valid = 1'b0;
  endtask

  always @(negedge clk_core)
    if (edge_index >= 0 && edge_index % 2 == 0)
      for (int r = 0; r < 4; r++)
        if (vc_cmd_space[r] === 1'b0) space_low_seen[r] = 1'b1;

  task automatic command_check(input int r, input bit lenient);
    logic [31:0] data;
    logic [1:0] response;
    int pending = command_count[r] - command_head[r];
    axi_read(12'h02C + 12'(16 * r), data, response);
    if (data[31:16] != 16'(commands_sent[r]))
      fail($sformatf("ring %0d RING_CMD sent %0d, %0d seen on the ring", r, data[31:16], commands_sent[r]));
    if (!lenient && data[15:0] != 16'(commands_skipped[r] + pending))
      fail($sformatf("ring %0d RING_CMD dropped %0d, expected %0d", r, data[15:0], commands_skipped[r] + pending));
    if (lenient && (data[15:0] < 16'(commands_must_drop[r]) || data[15:0] > 16'(commands_skipped[r] + pending + commands_discarded[r] + commands_must_drop[r])))
      fail($sformatf("ring %0d RING_CMD dropped %0d outside %0d to %0d", r, data[15:0], commands_must_drop[r], commands_skipped[r] + pending));
    if (expect_drops[r] && (data[15:0] == 0 || !space_low_seen[r]))
      fail($sformatf("ring %0d queue never filled (space low seen %b)", r, space_low_seen[r]));
    if (vc_cmd_space[r] !== 1'b1) fail($sformatf("ring %0d vc_cmd_space low with an empty queue", r));
  endtask

  // AXI sequences that need more than one channel at a time
  task automatic axi_special(input int kind);
    logic [31:0] data, old_value, new_value;
    logic [1:0] response;
    case (kind)
      1: begin
        int earliest = ring_cycle();
        axi_read(12'h010, data, response);
        if (response !== 2'b00 || int'(data) < earliest || int'(data) > ring_cycle())
          fail($sformatf("TIME read %0d outside ring cycles %0d to %0d", data, earliest, ring_cycle()));
      end
      2: begin
        bit address_done = 0, data_done = 0, read_done = 0, response_done = 0, read_data_done = 0;
        int wait_count = 0;
        axi_read(12'h008, old_value, response);
        new_value = old_value ^ 32'h5A5A;
        half_tick();
        axi_awaddr = 12'h008; axi_awvalid = 1'b1;
        axi_wdata = new_value; axi_wstrb = 4'hF; axi_wvalid = 1'b1;
        axi_araddr = 12'h008; axi_arvalid = 1'b1;
        axi_bready = 1'b1; axi_rready = 1'b1;
        while (!(response_done && read_data_done)) begin
          bit address_now = axi_awvalid && axi_awready === 1'b1;
          bit data_now = axi_wvalid && axi_wready === 1'b1;
          bit read_now = axi_arvalid && axi_arready === 1'b1;
          if (axi_bvalid === 1'b1 && !response_done) begin response_done = 1; if (axi_bresp !== 0) fail("same-cycle write response"); end
          if (axi_rvalid === 1'b1 && !read_data_done) begin
            read_data_done = 1;
            if (axi_rdata !== old_value) fail($sformatf("read in the write's cycle gave %08x, expected the old %08x", axi_rdata, old_value));
          end
          half_tick();
          if (address_now) axi_awvalid = 1'b0;
          if (data_now) axi_wvalid = 1'b0;
          if (read_now) axi_arvalid = 1'b0;
          if (++wait_count > 200) begin fail("same-cycle access hung"); return; end
        end
        read_check(12'h008, new_value, 32'hFFFFFFFF, 2'b00);
      end
      3, 4: begin
        int wait_count = 0;
        new_value = kind == 3 ? 32'h0000_0321 : 32'h0000_0654;
        half_tick();
        if (kind == 3) begin axi_awaddr = 12'h008; axi_awvalid = 1'b1; end
        else begin axi_wdata = new_value; axi_wstrb = 4'hF; axi_wvalid = 1'b1; end
        for (int i = 0; i < 4; i++) begin
          bit address_now = axi_awvalid && axi_awready === 1'b1;
          bit data_now = axi_wvalid && axi_wready === 1'b1;
          if (axi_bvalid === 1'b1) fail("write response with only one phase");
          half_tick();
          if (address_now) axi_awvalid = 1'b0;
          if (data_now) axi_wvalid = 1'b0;
        end
        if (kind == 3) begin axi_wdata = new_value; axi_wstrb = 4'hF; axi_wvalid = 1'b1; end
        else begin axi_awaddr = 12'h008; axi_awvalid = 1'b1; end
        while (axi_awvalid || axi_wvalid) begin
          bit address_now = axi_awvalid && axi_awready === 1'b1;
          bit data_now = axi_wvalid && axi_wready === 1'b1;
          half_tick();
          if (address_now) axi_awvalid = 1'b0;
          if (data_now) axi_wvalid = 1'b0;
          if (++wait_count > 200) begin fail("split write hung"); return; end
        end
        wait_response(response);
        if (response !== 0) fail("split write response");
        read_check(12'h008, new_value, 32'hFFFFFFFF, 2'b00);
      end
      5: begin
        logic [1:0] first;
        int wait_count = 0;
        half_tick();
        axi_bready = 1'b0;
        axi_awaddr = 12'h008; axi_awvalid = 1'b1;
        axi_wdata = 32'h777; axi_wstrb = 4'hF; axi_wvalid = 1'b1;
        while (axi_bvalid !== 1'b1) begin
          bit address_now = axi_awvalid && axi_awready === 1'b1;
          bit data_now = axi_wvalid && axi_wready === 1'b1;
          half_tick();
          if (address_now) axi_awvalid = 1'b0;
          if (data_now) axi_wvalid = 1'b0;
          if (++wait_count > 200) begin fail("write with bready low hung"); axi_bready = 1'b1; return; end
        end
        first = axi_bresp;
        repeat (5) begin
          half_tick();
          if (axi_bvalid !== 1'b1 || axi_bresp !== first) fail("write response not held while bready low");
        end
        axi_bready = 1'b1;
        half_tick();
        half_tick();
        if (axi_bvalid === 1'b1) fail("write response repeated");
      end
      6: begin
        int wait_count = 0;
        half_tick();
        axi_rready = 1'b0;
        axi_araddr = 12'h000; axi_arvalid = 1'b1;
        while (axi_rvalid !== 1'b1) begin
          bit read_now = axi_arvalid && axi_arready === 1'b1;
          half_tick();
          if (read_now) axi_arvalid = 1'b0;
          if (++wait_count > 200) begin fail("read with rready low hung"); axi_rready = 1'b1; return; end
        end
        repeat (5) begin
          half_tick();
          if (axi_rvalid !== 1'b1 || axi_rdata !== 32'h56424801) fail("read data not held while rready low");
        end
        axi_rready = 1'b1;
        half_tick();
        half_tick();
        if (axi_rvalid === 1'b1) fail("read data repeated");
      end
      default: fail($sformatf("unknown AXI sequence %0d", kind));
    endcase
  endtask

  // hub reset from the bench, at a given phase of the ring cycle
  task automatic hub_reset(input int length, input int phase, input bit hold_requests);
    do @(negedge clk_core); while (!(edge_index >= 0 && edge_index % 4 == phase));
    rst_n = 1'b0;
    if (hold_requests) begin
      axi_awaddr = 12'h000; axi_awvalid = 1'b1;
      axi_wdata = 32'hFFFF_FFFF; axi_wstrb = 4'hF; axi_wvalid = 1'b1;
      axi_araddr = 12'h000; axi_arvalid = 1'b1;
      vc_cmd_data = 64'h0; vc_cmd_valid = 1'b1;
    end
    repeat (length) @(negedge clk_core);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    vc_cmd_valid = 1'b0;
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    rst_n = 1'b1;
    for (int r = 0; r < 4; r++) begin
      clear_ring_commands(r);
      tx_state[r] = TX_RUN;
      last_command_cycle[r] = -10;
    end
    soft_reset = '0;
    strobe_next = strobe_count;
    queue_head = queue_tail;
    occupied = 0;
    drops = 0;
    epoch_fired = 0;
    oneshot_fired = 0;
    records_received = 0;
    beat = 0;
    first_valid_edge = -1;
    last_seq = -1;
  endtask

  // test-mode clocking
  // With scan_mode high and scan_en low every register runs on clk_scan, so each phase
  // output toggles and each transmit port steps one word at every clk_scan edge. The ring
  // time still advances at every fourth root edge, which sets the frame starts.
  localparam int SCAN_EDGES = 2560;
  localparam int SCAN_FRAME_EDGES = 4 * 280;

  int scan_edge = 0;

  task automatic scan_axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int wait_count = 0;
    @(negedge clk_scan);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    do begin
      @(negedge clk_scan);
      if (++wait_count > 20) begin fail($sformatf("scan mode: read of %03x not taken", address)); return; end
    end while (axi_arready !== 1'b1);
    @(negedge clk_scan);
    axi_arvalid = 1'b0;
    while (axi_rvalid !== 1'b1) begin
      @(negedge clk_scan);
      if (++wait_count > 40) begin fail($sformatf("scan mode: no read data for %03x", address)); return; end
    end
    data = axi_rdata;
    response = axi_rresp;
  endtask

  task automatic scan_axi_write(input logic [11:0] address, input logic [31:0] data);
    int wait_count = 0;
    bit address_done = 1'b0, data_done = 1'b0;
    @(negedge clk_scan);
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    while (!(address_done && data_done)) begin
      bit address_now = axi_awvalid && axi_awready === 1'b1;
      bit data_now = axi_wvalid && axi_wready === 1'b1;
      @(negedge clk_scan);
      if (address_now) begin axi_awvalid = 1'b0; address_done = 1'b1; end
      if (data_now) begin axi_wvalid = 1'b0; data_done = 1'b1; end
      if (++wait_count > 20) begin fail($sformatf("scan mode: write to %03x not taken", address)); return; end
    end
    while (axi_bvalid !== 1'b1) begin
      @(negedge clk_scan);
      if (++wait_count > 40) begin fail("scan mode: no write response"); return; end
    end
    if (axi_bresp !== 2'b00) fail($sformatf("scan mode: write to %03x response %0d", address, axi_bresp));
  endtask

  task automatic scan_registers();
    logic [31:0] data;
    logic [1:0] response;
    int earliest;
    scan_axi_read(12'h000, data, response);
    if (data !== 32'h56424801 || response !== 2'b00) fail($sformatf("scan mode: ID read %08x %0d", data, response));
    scan_axi_write(12'h008, 32'h0000_1234);
    scan_axi_read(12'h008, data, response);
    if (data !== 32'h0000_1234) fail($sformatf("scan mode: STROBE_PERIOD read back %08x", data));
    earliest = scan_edge / 4 - 1;
    scan_axi_read(12'h010, data, response);
    if (int'(data) < earliest || int'(data) > scan_edge / 4)
      fail($sformatf("scan mode: TIME %0d outside %0d to %0d at clk_scan edge %0d", data, earliest, scan_edge / 4, scan_edge));
  endtask

  task automatic scan_ports();
    int marker_edges = 0;
    int words = -1;
    int frame_start = -1;
    int frames = 0;
    for (scan_edge = 1; scan_edge <= SCAN_EDGES; scan_edge++) begin
      @(negedge clk_scan);
      if (ring_phase !== 1'(scan_edge % 2) || vc_phase !== 1'(scan_edge % 2) || axi_phase !== 1'(scan_edge % 2))
        fail($sformatf("scan mode: phases %b%b%b after clk_scan edge %0d", ring_phase, vc_phase, axi_phase, scan_edge));
      if (vc_cmd_ready !== 1'b1 || vc_cmd_space !== 4'hF || vc_rec_valid !== 1'b0)
        fail($sformatf("scan mode: valve-controller port ready %b space %b valid %b", vc_cmd_ready, vc_cmd_space, vc_rec_valid));
      for (int p = 1; p < 8; p++)
        if (tx_data[p] !== tx_data[0] || tx_valid[p] !== tx_valid[0] || tx_frame[p] !== tx_frame[0])
          fail($sformatf("scan mode: transmit port %0d differs from port 0 after clk_scan edge %0d", p, scan_edge));

      // a frame start holds the sync word for the four root edges of one ring cycle
      if (tx_frame[0] === 1'b1) begin
        if (tx_valid[0] !== 1'b1 || tx_data[0] !== SYNC) fail($sformatf("scan mode: marker with word %08x", tx_data[0]));
        if (marker_edges == 0) begin
          if (frame_start < 0 && (scan_edge < 4 * 279 + 1 || scan_edge > 4 * 280))
            fail($sformatf("scan mode: first frame starts after clk_scan edge %0d", scan_edge));
          if (frame_start >= 0 && scan_edge - frame_start != SCAN_FRAME_EDGES)
            fail($sformatf("scan mode: frame starts %0d clk_scan edges apart", scan_edge - frame_start));
          frame_start = scan_edge;
          frames++;
        end
        marker_edges++;
        words = 0;
      end else if (words >= 0 && words < 279) begin
        if (marker_edges != 0 && marker_edges != 4) fail($sformatf("scan mode: frame marker held for %0d clk_scan edges", marker_edges));
        marker_edges = 0;
        words++;
        if (tx_valid[0] !== 1'b1 || tx_data[0] !== 32'h0)
          fail($sformatf("scan mode: word %0d of a frame is %08x valid %b", words, tx_data[0], tx_valid[0]));
      end else begin
        words = -1;
        if (tx_valid[0] !== 1'b0 || tx_data[0] !== 32'h0)
          fail($sformatf("scan mode: transmit port not idle %0d clk_scan edges after a frame start", scan_edge - frame_start));
      end
    end
    if (frames != 2) fail($sformatf("scan mode: %0d frame starts in %0d clk_scan edges", frames, SCAN_EDGES));
    $display("scan mode: %0d clk_scan edges checked, %0d frames", SCAN_EDGES, frames);
  endtask

  task automatic scan_test();
    scan_mode = 1'b1;
    scan_en = 1'b0;
    rst_n = 1'b0;
    for (int p = 0; p < 8; p++) begin
      rx_data[p] = '0;
      rx_valid[p] = 1'b0;
      rx_frame_drive[p] = 1'b0;
    end
    repeat (2) @(negedge clk_scan);
    repeat (4) begin
      @(negedge clk_scan);
      if (ring_phase !== 1'b0 || vc_phase !== 1'b0 || axi_phase !== 1'b0) fail("scan mode: phase output not 0 in reset");
      if (vc_cmd_ready !== 1'b0 || vc_rec_valid !== 1'b0 || axi_awready !== 1'b0 || axi_arready !== 1'b0)
        fail("scan mode: port not idle in reset");
      for (int p = 0; p < 8; p++)
        if (tx_valid[p] !== 1'b0 || tx_frame[p] !== 1'b0 || tx_data[p] !== 32'h0)
          fail($sformatf("scan mode: transmit port %0d not idle in reset", p));
    end

    // rst_n reaches every register directly in scan mode, so the next edge runs
    rst_n = 1'b1;
    fork
      scan_ports();
      begin
        repeat (40) @(negedge clk_scan);
        scan_registers();
      end
    join
  endtask

  // generated ring traffic
  // Every submodule keeps one voltage and status, so its interpolated result is known
  // without the reference model, whichever two samples the strobe finds.
  function automatic logic [15:0] slot_voltage(input int ring, input int slot);
    return 16'(1000 + 211 * slot + 9000 * ring);
  endfunction

  function automatic logic [3:0] slot_status(input int ring, input int slot);
    return 4'(slot + ring);
  endfunction

  function automatic logic [31:0] result_word(input int number, input bit present);
    int ring = number / 128;
    int slot = number % 128;
    if (!present) return {9'(number), 23'd0};
    return {9'(number), 3'b001, slot_status(ring, slot), slot_voltage(ring, slot)};
  endfunction

  // frames on one receive port from ring cycle first on; with break_slot at 0 or above,
  // the counterclockwise port carries good slots below it and the clockwise port the rest
  task automatic generate_frames(input int port, input int first, input int break_slot);
    int ring = port / 2;
    bit ccw = port % 2 == 1;
    for (int n = first; n < 16384; n++) begin
      int j = (n - first) % 280;
      logic [31:0] data;
      data = j == 0 ? SYNC : 32'h0;
      if (j >= 17 && j <= 272) begin
        int slot = (j - 17) / 2;
        logic [31:0] word_a;
        logic [15:0] word_b;
        bit good;
        word_a = {slot_voltage(ring, slot), slot_status(ring, slot), 12'd5};
        word_b = {7'(slot), 9'd0};
        good = break_slot < 0 || (ccw ? slot < break_slot : slot >= break_slot);
        if (good) data = (j - 17) % 2 == 0 ? word_a : {word_b, crc16({word_a, word_b})};
      end
      rx_memory[n * 8 + port] = {2'b00, 1'b1, j == 0, data};
    end
  endtask

  task automatic oneshot_strobe(input int lead);
    logic [1:0] response;
    axi_write(12'h00C, ring_cycle() + lead, 4'hF, response);
    if (response !== 2'b00) fail("STROBE_AT write response");
  endtask

  task automatic wait_record(output bit arrived);
    int received = records_received;
    int wait_count = 0;
    while (records_received == received && wait_count < 4000) begin
      @(negedge clk_core);
      wait_count++;
    end
    arrived = records_received != received;
  endtask

  // soft-reset stretch, seen at the command port
  // The clearing write takes effect at the edge that raises its response. A command for
  // the ring taken 6 cycles after that edge falls inside the 7-cycle stretch and must be
  // dropped, and one taken 8 cycles after it must be queued and sent.
  task automatic stretch_check();
    logic [1:0] response;
    logic [63:0] early_command = {2'd3, 7'd11, 23'd0, 32'h5EED_0006};
    logic [63:0] late_command = {2'd3, 7'd12, 23'd0, 32'h5EED_0008};
    int clear_edge = -1;
    int wait_count = 0;
    while (ring_cycle() % 280 != 40) ring_tick();
    control_write(32'h8, 4'h1, response);
    repeat (20) ring_tick();
    fork
      control_write(32'h0, 4'h1, response);
      begin
        do @(negedge clk_core); while (axi_bvalid !== 1'b1);
        clear_edge = edge_index;
        do @(negedge clk_core); while (edge_index < clear_edge + 5);
        vc_cmd_data = early_command;
        vc_cmd_valid = 1'b1;
        repeat (2) @(negedge clk_core);
        vc_cmd_data = late_command;
        repeat (2) @(negedge clk_core);
        vc_cmd_valid = 1'b0;
      end
    join
    command_word[3][command_count[3]] = early_command[31:0];
    command_slot[3][command_count[3]] = early_command[61:55];
    command_flags[3][command_count[3]] = 8'h02;
    command_count[3]++;
    commands_must_drop[3]++;
    command_word[3][command_count[3]] = late_command[31:0];
    command_slot[3][command_count[3]] = late_command[61:55];
    command_flags[3][command_count[3]] = 8'h01;
    command_count[3]++;
    while (commands_sent[3] == 0 && wait_count < 2 * 280) begin
      ring_tick();
      wait_count++;
    end
    if (commands_sent[3] == 0) fail("stretch: the command taken 8 cycles after the clearing write was never sent");
    command_check(3, 1'b0);
  endtask

  // records with one partition running
  // The partitions run alone in the order 0, 1, 3, 2, so that the one with results lies at,
  // one after and two after the place where the round robins point.
  task automatic single_partition_records();
    logic [1:0] response;
    int order [4] = '{0, 1, 3, 2};
    for (int index = 0; index < 4; index++) begin
      int ring = order[index];
      logic [3:0] mask;
      bit arrived;
      mask = 4'hF & ~(4'b1 << ring);
      control_write({28'd0, mask}, 4'h1, response);
      repeat (3 * 280 + 40) ring_tick();
      oneshot_strobe(8);
      wait_record(arrived);
      if (!arrived) begin
        fail($sformatf("no record with ring %0d alone", ring));
        continue;
      end
      for (int n = 0; n < 512; n++)
        if (words[n] !== result_word(n, n / 128 == ring))
          fail($sformatf("ring %0d alone: submodule %0d word %08x, expected %08x", ring, n, words[n], result_word(n, n / 128 == ring)));
      if (trailer[2][15:0] !== 16'd300) fail($sformatf("ring %0d alone: fill cycles %0d, expected 300", ring, trailer[2][15:0]));
    end
    control_write(32'h0, 4'h1, response);
  endtask

  // bank contention
  // The counterclockwise frames trail the clockwise ones by 128 ring cycles and the break
  // lies at slot 64, so both directions deliver slots of one bank in the same ring cycle,
  // every second ring cycle from ring cycle 147 to 273 of each clockwise frame. Each pair's
  // second write may wait no more than two cycles, so the lane gives way to the writes and
  // no partition gets all of its results into the window. Records start with the fourth
  // frame, once the break location has moved and every submodule holds two new samples.
  task automatic contention_records();
    logic [1:0] response;
    int first;
    control_write(32'h0, 4'h1, response);
    first = ring_cycle() + 4;
    for (int p = 0; p < 8; p++) generate_frames(p, first + (p % 2) * 128, 64);
    for (int frame = 3; frame < 6; frame++) begin
      int strobe_at = first + 280 * frame + 150;
      int missing [4] = '{0, 0, 0, 0};
      bit arrived;
      while (ring_cycle() < strobe_at - 8) ring_tick();
      axi_write(12'h00C, strobe_at, 4'hF, response);
      wait_record(arrived);
      if (!arrived) begin
        fail($sformatf("contention: no record for frame %0d", frame));
        continue;
      end
      for (int n = 0; n < 512; n++) begin
        if (words[n] === result_word(n, 1'b0)) missing[n / 128]++;
        else if (words[n] !== result_word(n, 1'b1))
          fail($sformatf("contention: frame %0d, submodule %0d word %08x, expected %08x", frame, n, words[n], result_word(n, 1'b1)));
      end
      for (int r = 0; r < 4; r++) begin
        if (missing[r] == 0) fail($sformatf("contention: ring %0d delivered every result of frame %0d inside the window", r, frame));
        if (missing[r] > contention_worst) contention_worst = missing[r];
      end
      round_robin_check($sformatf("contention frame %0d", frame));
      if (debug) $display("contention frame %0d: missing %0d %0d %0d %0d, fill %0d", frame, missing[0], missing[1], missing[2], missing[3], trailer[2][15:0]);
    end
  endtask

  // strobes that restart a running lane
  // Under the contention above a lane takes about 345 cycles over its submodules, so a strobe
  // 77 to 80 ring cycles after the previous one finds it running and restarts it. The results
  // still in its pipeline then enter the new record too and are counted twice in the trailer,
  // and the result-queue credits that they hold are never returned, so each restart slows the
  // lane for good. The words are held to their results or the missing word. The trailer's sum
  // and count, and a later record with the lane idle at its strobe, are held only with
  // +strict_restarts, which the frozen RTL fails.
  task automatic restart_records();
    logic [1:0] response;
    int first;
    int received;
    int quiet = 0;
    first = ring_cycle() + 4;
    for (int p = 0; p < 8; p++) generate_frames(p, first + (p % 2) * 128, 64);
    restart_strict = $test$plusargs("strict_restarts");
    restart_loose = !restart_strict;
    received = records_received;
    for (int pair = 0; pair < 4; pair++) begin
      int strobe_at = first + 280 * (pair + 3) + 150;
      while (ring_cycle() < strobe_at - 8) ring_tick();
      axi_write(12'h00C, strobe_at, 4'hF, response);
      while (ring_cycle() < strobe_at + 2) ring_tick();
      axi_write(12'h00C, strobe_at + 77 + pair, 4'hF, response);
    end
    while (quiet < 2000) begin
      @(negedge clk_core);
      quiet = vc_rec_valid === 1'b1 ? 0 : quiet + 1;
    end
    if (records_received - received != 8) fail($sformatf("restarts: %0d records for 8 strobes", records_received - received));
    restart_loose = 1'b0;

    if (restart_strict) begin
      int strobe_at = first + 280 * 10 + 150;
      int missing [4] = '{0, 0, 0, 0};
      bit arrived;
      while (ring_cycle() < strobe_at - 8) ring_tick();
      axi_write(12'h00C, strobe_at, 4'hF, response);
      wait_record(arrived);
      if (!arrived) fail("restarts: no record after the restarts");
      for (int n = 0; n < 512; n++)
        if (words[n] === result_word(n, 1'b0)) missing[n / 128]++;
      for (int r = 0; r < 4; r++)
        if (missing[r] > contention_worst)
          fail($sformatf("restarts: ring %0d misses %0d results after the restarts, against %0d before them", r, missing[r], contention_worst));
    end
    restart_strict = 1'b0;
  endtask

  // after the case script of the resets run
  task automatic partition_tail();
    logic [1:0] response;
    int quiet = 0;
    control_write(32'h0, 4'h3, response);
    periodic = 1'b1;
    ready_mode = 0;
    while (quiet < 400) begin
      @(negedge clk_core);
      quiet = vc_rec_valid === 1'b1 ? 0 : quiet + 1;
    end
    for (int p = 0; p < 8; p++) generate_frames(p, ring_cycle() + 4 + 3 * (p % 2), -1);
    stretch_check();
    single_partition_records();
    contention_records();
    restart_records();
    $display("resets tail: stretch, single-partition, contention and restart records checked");
  endtask

  // long runs for the 16-bit counters
  // 16,400 commands for every ring carry each RING_CMD sent count past bit 14.
  localparam int LONG_COMMANDS = 16400;

  task automatic command_count_test();
    int queued [4] = '{0, 0, 0, 0};
    int turn = 0;
    int wait_count = 0;
    while (queued[0] < LONG_COMMANDS || queued[1] < LONG_COMMANDS || queued[2] < LONG_COMMANDS || queued[3] < LONG_COMMANDS) begin
      bit sent = 1'b0;
      half_tick();
      for (int k = 0; k < 4; k++) begin
        int r = (turn + k) % 4;
        if (!sent && queued[r] < LONG_COMMANDS && vc_cmd_space[r] === 1'b1 && last_command_cycle[r] < edge_index / 2 - 1) begin
          send_command({2'(r), 7'($urandom), 23'd0, $urandom | 32'h1}, 8'h00);
          queued[r]++;
          sent = 1'b1;
          turn = r + 1;
        end
      end
    end
    while ((commands_sent[0] < LONG_COMMANDS || commands_sent[1] < LONG_COMMANDS || commands_sent[2] < LONG_COMMANDS || commands_sent[3] < LONG_COMMANDS) && wait_count < 4 * 280) begin
      ring_tick();
      wait_count++;
    end
    for (int r = 0; r < 4; r++) command_check(r, 1'b0);
    $display("commands sent on rings 0 to 3: %0d %0d %0d %0d", commands_sent[0], commands_sent[1], commands_sent[2], commands_sent[3]);
  endtask

  // 65,600 periodic strobes with vc_rec_ready low: two records fill the buffers and the
  // others are dropped, so REC_DROPS must stop at 0xFFFF
  localparam int LONG_STROBES = 65600;

  task automatic drop_count_test();
    logic [1:0] response;
    logic [31:0] data;
    int start;
    periodic = 1'b1;
    ready_mode = 1;
    axi_write(12'h008, 32'd80, 4'hF, response);
    control_write(32'h100, 4'h2, response);
    start = ring_cycle();
    for (int checkpoint = 1; checkpoint <= LONG_STROBES / 8192 + 1; checkpoint++) begin
      int fired, low, high;
      while (ring_cycle() < start + 80 * (checkpoint == LONG_STROBES / 8192 + 1 ? LONG_STROBES : 8192 * checkpoint)) ring_tick();
      axi_read(12'h018, data, response);
      fired = (ring_cycle() - start) / 80;
      low = fired - 4 > 65535 ? 65535 : fired - 4;
      high = fired > 65535 ? 65535 : fired;
      if (int'(data[15:0]) < low || int'(data[15:0]) > high || data[31:16] != 0)
        fail($sformatf("REC_DROPS %08x after about %0d strobes", data, fired));
    end
    if (data[15:0] !== 16'hFFFF) fail($sformatf("records dropped %0d, expected to stop at 65535", data[15:0]));
    $display("REC_DROPS %08x after %0d ring cycles of periodic strobes", data, ring_cycle() - start);
  endtask

  // event script
  initial begin : event_script
    int index;
    string folder;
    void'($value$plusargs("test=%s", test));
    debug = $test$plusargs("debug");
    if (test == "scan") begin
      scan_test();
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %0d errors", errors);
      $finish;
      disable event_script;
    end
    for (int i = 0; i < 131072; i++) rx_memory[i] = {2'b11, 34'h0};
    for (int r = 0; r < 4; r++) begin
      command_count[r] = 0;
      clear_ring_commands(r);
      tx_state[r] = TX_RUN;
      last_command_cycle[r] = -10;
    end
    if (test == "command_count" || test == "drop_count") begin
      rst_n = 1'b0;
      repeat (10) @(negedge clk_core);
      rst_n = 1'b1;
      repeat (20) ring_tick();
      if (test == "command_count") command_count_test();
      else drop_count_test();
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %0d errors", errors);
      $finish;
      disable event_script;
    end
    folder = {"tests/cases/", test, "/"};
    for (int i = 0; i < 8192; i++) event_memory[i] = '0;
    $readmemh({folder, "rx.hex"}, rx_memory);
    $readmemh({folder, "events.hex"}, event_memory);
    $readmemh({folder, "records.hex"}, record_memory);
    for (int n = 0; n < 512; n++) begin
      latency_new[n] = 1000;
      latency_old[n] = 0;
    end
    if (event_memory[0][127:120] == 0) begin
      $display("BENCH FAIL no events for run %s", test);
      $finish;
    end

    rst_n = 1'b0;
    repeat (10) @(negedge clk_core);
    rst_n = 1'b1;

    for (index = 0; index < 8192; index++) begin
      automatic logic [127:0] item = event_memory[index];
      automatic logic [7:0] op = item[127:120];
      automatic logic [7:0] flags = item[119:112];
      automatic logic [31:0] a = item[95:64];
      automatic logic [31:0] b = item[63:32];
      automatic logic [31:0] c = item[31:0];
      logic [1:0] response;
      if (debug) $display("event %0d op %02x a %08x at ring cycle %0d", index, op, a, ring_cycle());
      case (op)
        8'h01: while (ring_cycle() < int'(a)) ring_tick();
        8'h02: begin
          if (flags[2]) do @(negedge clk_core); while (!(edge_index >= 0 && edge_index % 4 == 2 * flags[0] + 1));
          if (a[11:2] == 1) control_write(b, c[3:0], response);
          else axi_write(a[11:0], b, c[3:0], response);
          if (response !== c[9:8]) fail($sformatf("write %03x response %0d, expected %0d", a[11:0], response, c[9:8]));
        end
        8'h03: read_check(a[11:0], b, c, flags[1:0]);
        8'h04: begin
          if (ring_cycle() > int'(a) - 4) fail($sformatf("strobe %0d written too late", a));
          if (!flags[0]) begin
            strobe_time[strobe_count] = a;
            strobe_record[strobe_count] = record_index;
            record_index++;
            oneshot_fired++;
          end
          axi_write(12'h00C, a, 4'hF, response);
          if (!flags[0]) strobe_count++;
          if (response !== 0) fail("STROBE_AT write response");
        end
        8'h05: send_command({a, b}, flags);
        8'h06: begin ready_mode = a; ready_high = b; end
        8'h07: hub_reset(a, b, flags[0]);
        8'h08: command_check(a, flags[0]);
        8'h09: break;
        8'h0A: latency_mode = 1'b1;
        8'h0B: begin
          if (a == 1) periodic = 1'b1;
          else begin
            automatic int quiet = 0;
            while (quiet < 400) begin
              @(negedge clk_core);
              quiet = vc_rec_valid === 1'b1 ? 0 : quiet + 1;
            end
            periodic = 1'b0;
          end
        end
        8'h0C: begin
          pulse_port = a;
          pulse_width = b == 0 ? 1 : 4;
          pulse_phase = c;
          @(negedge clk_core);
          pulse_armed = 1'b1;
          repeat (12) @(negedge clk_core);
        end
        8'h0F: axi_special(a);
        8'h10: begin
          logic [31:0] data;
          int total, count;
          axi_read(12'h018, data, response);
          total = int'(data[15:0]) + records_received;
          count = total - oneshot_fired;
          if (count < int'(b) || count > int'(c))
            fail($sformatf("%0d periodic strobes (%0d dropped, %0d records), expected %0d to %0d", count, data[15:0], records_received, b, c));
        end
        8'h00: ;
        default: fail($sformatf("unknown event %02x", op));
      endcase
    end

    // drain the records still expected
    begin
      automatic int wait_count = 0;
      while ((strobe_next < strobe_count || queue_head != queue_tail) && wait_count < 20000) begin
        @(negedge clk_core);
        wait_count++;
      end
      if (queue_head != queue_tail || strobe_next < strobe_count) fail($sformatf("%0d records never arrived", queue_tail - queue_head));
    end
    repeat (100) @(negedge clk_core);
    if (vc_rec_valid === 1'b1 && !periodic) fail("record beats with no strobe");
    if (test == "resets") partition_tail();

    $display("records checked %0d, received %0d, periodic %0d, dropped %0d", records_checked, records_received, periodic_records, drops);
    $display("commands sent on rings 0 to 3: %0d %0d %0d %0d, frames checked %0d", commands_sent[0], commands_sent[1], commands_sent[2], commands_sent[3], frames_checked);
    if (worst_first_beat >= 0) $display("strobe to first record beat, worst %0d cycles", worst_first_beat);
    if (latency_mode) begin
      automatic int worst = -1;
      automatic int bracketed = 0;
      for (int n = 0; n < 512; n++) begin
        if (latency_new[n] == 1000 && latency_old[n] == 0) continue;
        if (latency_new[n] == latency_old[n] + 1) bracketed++;
        if (latency_old[n] + 1 > worst) worst = latency_old[n] + 1;
        if (latency_new[n] != 1000 && latency_new[n] <= latency_old[n])
          $display("submodule %0d carried its new sample at offset %0d but not at %0d", n, latency_new[n], latency_old[n]);
      end
      $display("slots with their latency bracketed %0d", bracketed);
      if (worst > 5) fail($sformatf("slot latency %0d ring cycles", worst));
      if (bracketed < 16) fail("too few slots with their latency bracketed");
      $display("FIGURE slot_latency_ring_cycles %0d", worst);
    end
    if (worst_fill >= 0) $display("FIGURE interp_cycles %0d", worst_fill);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
