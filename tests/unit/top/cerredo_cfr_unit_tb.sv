// Unit bench of the buffers, FIFO and links through the whole top, run with the
// default settings, under which every pass delays its stream by four positions.
`timescale 1ps/1ps

module cerredo_cfr_unit_tb;

  import cfr_pkg::*;
  import cfr_buffer_pkg::*;

  localparam int CORE_PS      = 666;
  localparam int DAC_PS       = 1000;
  localparam int REG_PS       = 10000;
  localparam int MAX_BLOCKS   = 8;
  localparam int BLOCK_WORDS  = BLOCK_LENGTH / 2;
  localparam int STREAM_DELAY = PASSES * PASS_LAG;
  localparam int PLACES       = 16;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic clk_dac  = 1'b0;
  logic clk_reg  = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_dac_n  = 1'b1;
  logic rst_reg_n  = 1'b1;

  always #(CORE_PS / 2) clk_core = !clk_core;
  always #(DAC_PS / 2) clk_dac = !clk_dac;
  always #(REG_PS / 2) clk_reg = !clk_reg;

  // Ports
  logic [127:0] seq_data = '0;
  logic         seq_valid = 1'b0;
  logic         seq_ready;
  logic [255:0] dac_data;
  logic         dac_valid;
  logic         dac_block;
  logic         dac_credit = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [4:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [SCAN_CHAINS-1:0] scan_out;

  cerredo_cfr dut (
    .clk_core   (clk_core),
    .clk_dac    (clk_dac),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_dac_n  (rst_dac_n),
    .rst_reg_n  (rst_reg_n),
    .seq_data   (seq_data),
    .seq_valid  (seq_valid),
    .seq_ready  (seq_ready),
    .dac_data   (dac_data),
    .dac_valid  (dac_valid),
    .dac_block  (dac_block),
    .dac_credit (dac_credit),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // Failures
  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    $display("ERROR at %0t ps: %s", $time, text);
  endfunction

  // Stream
  logic [127:0] stream [MAX_BLOCKS * BLOCK_LENGTH];
  int  seq_position = 0;
  int  seq_limit = 0;
  int  seq_gap_percent = 0;
  longint accepted_ps [MAX_BLOCKS];

  initial begin
    for (int i = 0; i < MAX_BLOCKS * BLOCK_LENGTH; i++) begin
      stream[i] = {$urandom, $urandom, $urandom, $urandom};
    end
  end

  always @(posedge clk_core) begin
    automatic bit transfer = seq_valid && seq_ready;
    if (transfer) begin
      if ((seq_position + 1) % BLOCK_LENGTH == 0) begin
        accepted_ps[seq_position / BLOCK_LENGTH] = $time;
      end
      seq_position++;
    end
    if (transfer || !seq_valid) begin
      if (seq_position < seq_limit && $urandom_range(99) >= seq_gap_percent) begin
        seq_valid <= 1'b1;
        seq_data  <= stream[seq_position];
      end else begin
        seq_valid <= 1'b0;
      end
    end
  end

  // Expected word k of block n: positions 1024n+2k and +1, twelve positions late
  function automatic logic [256:0] expected_word(input int block, input int word);
    logic [256:0] result;
    result[256] = word == 0;
    for (int t = 0; t < 2; t++) begin
      automatic int position = BLOCK_LENGTH * block + 2 * word + t - STREAM_DELAY;
      for (int b = 0; b < BANDS; b++) begin
        result[32 * (4 * t + b) +: 32] = position < 0 ? 32'd0 : stream[position][32 * b +: 32];
      end
    end
    return result;
  endfunction

  // Receiver with sixteen places
  int  fill = 0;
  int  received = 0;
  int  expected_block = 0;
  int  expected_index = 0;
  bit  credit_hold = 1'b0;
  int  credit_percent = 100;
  bit  checking = 1'b1;
  bit  resync = 1'b0;
  longint arrival_ps [MAX_BLOCKS];

  always @(posedge clk_dac) begin
    dac_credit <= 1'b0;
    if (!rst_dac_n) begin
      fill = 0;
    end else begin
      if (dac_valid === 1'b1) begin
        if (fill >= PLACES) fail("word sent with no credit");
        fill++;
        received++;
        if (resync) begin
          if (dac_block === 1'b1) begin
            resync = 1'b0;
            checking = 1'b1;
          end
        end
        if (checking) begin
          if ({dac_block, dac_data} !== expected_word(expected_block, expected_index)) begin
            fail($sformatf("block %0d word %0d: got %h, expected %h", expected_block, expected_index,
                           {dac_block, dac_data}, expected_word(expected_block, expected_index)));
          end
          if (expected_index == 0) arrival_ps[expected_block] = $time;
          expected_index++;
          if (expected_index == BLOCK_WORDS) begin
            expected_index = 0;
            expected_block++;
          end
        end
      end else if (dac_valid !== 1'b0) begin
        fail("dac_valid unknown");
      end
      if (fill > 0 && !credit_hold && $urandom_range(99) < credit_percent) begin
        dac_credit <= 1'b1;
        fill--;
      end
    end
  end

  // Set roles: each change must be one of the planned transitions
  set_state_t previous_state [SETS];
  int block_starts = 0;
  int b_from_released = 0;

  function automatic bit legal(input set_state_t from, input set_state_t to);
    case (from)
      SET_EMPTY:    return to == SET_FILLING || to == SET_WORK_B;
      SET_FILLING:  return to == SET_FULL;
      SET_FULL:     return to == SET_WORK_A;
      SET_WORK_A:   return to == SET_EMPTY;
      SET_WORK_B:   return to == SET_RESULT;
      SET_RESULT:   return to == SET_DRAINING;
      SET_DRAINING: return to == SET_EMPTY;
      default:      return 1'b0;
    endcase
  endfunction

  always @(posedge clk_core) begin
    automatic int filling = 0;
    automatic int draining = 0;
    for (int s = 0; s < SETS; s++) begin
      automatic set_state_t now = dut.u_set_control.set_state[s];
      if (dut.core_rst_n === 1'b1 && now != previous_state[s]) begin
        if (!legal(previous_state[s], now)) begin
          fail($sformatf("set %0d went from %s to %s", s, previous_state[s].name(), now.name()));
        end
        if (now == SET_WORK_A) block_starts++;
      end
      filling += now == SET_FILLING;
      draining += now == SET_DRAINING;
      previous_state[s] = now;
    end
    if (filling > 1 || draining > 1) fail("two sets filling or draining");
  end

  // Settings seen by the engine at the start of every pass
  logic [31:0] block_values [MAX_BLOCKS][4];
  bit  check_settings = 1'b0;
  int  engine_block = 0;

  always @(posedge clk_core) begin
    if (check_settings && dut.in_valid === 1'b1 && dut.in_first === 1'b1) begin
      automatic int pass = dut.in_pass;
      if (dut.in_threshold !== block_values[engine_block][pass][THRESHOLD_W-1:0]
          || dut.in_gain !== block_values[engine_block][3][GAIN_W-1:0]) begin
        fail($sformatf("block %0d pass %0d ran with threshold %h gain %h", engine_block, pass + 1,
                       dut.in_threshold, dut.in_gain));
      end
      if (pass == PASSES - 1) engine_block++;
    end
  end

  // Register port
  task automatic reg_access(input logic write, input logic [4:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output int cycles);
    reg_req   <= 1'b1;
    reg_write <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    cycles = 0;
    do begin
      @(posedge clk_reg);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 1000);
    if (cycles >= 1000) fail("no register acknowledge");
    read_data = reg_rdata;
    reg_req <= 1'b0;
  endtask

  task automatic reg_put(input logic [4:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int cycles;
    reg_access(1'b1, address, data, unused, cycles);
  endtask

  task automatic reg_get(input logic [4:0] address, output logic [31:0] data);
    int cycles;
    reg_access(1'b0, address, '0, data, cycles);
  endtask

  task automatic wait_commit_done();
    logic [31:0] status;
    int polls = 0;
    do begin
      reg_get(ADDR_STATUS, status);
      polls++;
    end while (status[0] && polls < 200);
    if (status[0]) fail("COMMIT_BUSY stays set");
  endtask

  // Steps
  task automatic power_up();
    rst_core_n = 1'b0;
    rst_dac_n  = 1'b0;
    rst_reg_n  = 1'b0;
    repeat (8) @(posedge clk_reg);
    @(negedge clk_core) rst_core_n = 1'b1;
    @(negedge clk_dac) rst_dac_n = 1'b1;
    @(negedge clk_reg) rst_reg_n = 1'b1;
    wait (seq_ready === 1'b1);
  endtask

  task automatic wait_words(input int block, input int word, input longint limit_ps);
    longint start = $time;
    while ((expected_block < block || (expected_block == block && expected_index < word))
           && $time - start < limit_ps) begin
      @(posedge clk_dac);
    end
    if (expected_block < block || (expected_block == block && expected_index < word)) begin
      fail($sformatf("stalled at block %0d word %0d waiting for block %0d word %0d",
                     expected_block, expected_index, block, word));
    end
  endtask

  function automatic real latency_ns(input int block);
    return real'(arrival_ps[block] - accepted_ps[block]) / 1000.0;
  endfunction

  // Runs
  task automatic run_stream();
    power_up();
    seq_limit = 6 * BLOCK_LENGTH;
    wait_words(6, 0, 40_000_000);
    $display("FIGURE block0_latency_ns %0.3f", latency_ns(0));
    for (int n = 2; n < 6; n++) begin
      automatic real interval = real'(arrival_ps[n] - arrival_ps[n - 1]) / CORE_PS;
      $display("block %0d follows after %0.2f cycles", n, interval);
      if (interval < 3072.0 - 2.0 || interval > 3072.0 + 2.0) fail("blocks are not 3072 cycles apart");
    end
  endtask

  // A slow sequencer and a slow receiver make the fill, the engine and the drain overlap
  task automatic run_slow();
    power_up();
    seq_gap_percent = 60;
    credit_percent = 40;
    seq_limit = 6 * BLOCK_LENGTH;
    wait_words(6, 0, 60_000_000);
    if (block_starts != 6) fail($sformatf("%0d block starts for 6 blocks", block_starts));
  endtask

  task automatic run_gap();
    real low = 1.0e9;
    real high = 0.0;
    power_up();
    for (int n = 0; n < 6; n++) begin
      repeat ($urandom_range(40, 1)) @(posedge clk_core);
      seq_gap_percent = n % 2 == 0 ? 0 : 30;
      seq_limit = (n + 1) * BLOCK_LENGTH;
      wait_words(n + 1, 0, 12_000_000);
      $display("block %0d latency %0.3f ns", n, latency_ns(n));
      if (latency_ns(n) < low) low = latency_ns(n);
      if (latency_ns(n) > high) high = latency_ns(n);
    end
    $display("FIGURE latency_min_ns %0.3f", low);
    $display("FIGURE latency_max_ns %0.3f", high);
    if (high - low > DAC_PS / 1000.0 + 0.01) fail("block latency is not fixed within one clk_dac cycle");
  endtask

  task automatic run_stall();
    int taken;
    power_up();
    credit_hold = 1'b1;
    seq_limit = 7 * BLOCK_LENGTH;
    wait (received == PLACES);
    repeat (12000) @(posedge clk_core);
    taken = 0;
    for (int s = 0; s < SETS; s++) taken += dut.u_set_control.set_state[s] != SET_EMPTY;
    if (taken != SETS || dut.u_set_control.engine_busy !== 1'b0 || seq_ready !== 1'b0) begin
      fail("with the DAC stalled the sets were not all taken with the engine standing");
    end
    if (received != PLACES) fail($sformatf("%0d words sent against 16 credits", received));
    for (int s = 0; s < SETS; s++) $display("set %0d %s", s, dut.u_set_control.set_state[s].name());
    credit_hold = 1'b0;
    wait_words(7, 0, 40_000_000);
  endtask

  task automatic run_dac_reset();
    power_up();
    seq_limit = 5 * BLOCK_LENGTH;
    wait_words(1, 200, 20_000_000);
    @(negedge clk_dac);
    rst_dac_n = 1'b0;
    checking = 1'b0;
    resync = 1'b1;
    repeat (8) @(posedge clk_dac);
    @(negedge clk_dac);
    rst_dac_n = 1'b1;
    expected_block = 2;
    expected_index = 0;
    wait_words(5, 0, 20_000_000);
    repeat (100) @(posedge clk_dac);
    if (dut.u_dac_link.credits !== 5'(PLACES)) fail("credits not all back after the DAC reset");
  endtask

  task automatic run_core_reset();
    power_up();
    seq_limit = 3 * BLOCK_LENGTH;
    wait_words(1, 100, 20_000_000);
    credit_hold = 1'b1;
    wait (fill >= 8);
    @(negedge clk_core);
    seq_limit = seq_position;
    rst_core_n = 1'b0;
    checking = 1'b0;
    credit_hold = 1'b0;
    repeat (8) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    seq_position = 0;
    for (int i = 0; i < MAX_BLOCKS * BLOCK_LENGTH; i++) stream[i] = ~stream[i];
    expected_block = 0;
    expected_index = 0;
    resync = 1'b1;
    seq_limit = 3 * BLOCK_LENGTH;
    wait_words(3, 0, 30_000_000);
    repeat (100) @(posedge clk_dac);
    if (dut.u_dac_link.credits !== 5'(PLACES)) fail("credits returned during the core reset were lost");
  endtask

  task automatic run_commit();
    logic [31:0] status;
    logic [31:0] data;
    int cycles;
    power_up();
    check_settings = 1'b1;
    for (int n = 0; n < 4; n++) begin
      for (int r = 0; r < 3; r++) block_values[n][r] = 32'h0007_0000 | $urandom_range(65535);
      block_values[n][3] = $urandom_range(255);
      for (int r = 0; r < 4; r++) reg_put(5'(ADDR_THRESHOLD1 + r), block_values[n][r]);
      reg_put(ADDR_COMMIT, '0);
      if (n == 2) begin
        reg_access(1'b1, ADDR_COMMIT, '0, data, cycles);
        if (cycles < 3) fail("a COMMIT during a delivery was acknowledged at once");
      end
      wait_commit_done();
      reg_get(ADDR_COMMITTED1, data);
      if (data !== block_values[n][0]) fail("COMMITTED1 reads back wrong");
      seq_limit = (n + 1) * BLOCK_LENGTH;
      wait_words(n + 1, 0, 12_000_000);
      reg_get(ADDR_STATUS, status);
      if (status[31:16] != 16'(n + 1) || status[1]) fail($sformatf("STATUS %h after block %0d", status, n));
    end
    if (engine_block != 4) fail("not every block was seen at the engine");
  endtask

  // Watchdog and result
  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "stream";
    for (int s = 0; s < SETS; s++) previous_state[s] = SET_EMPTY;
    fork
      begin
        case (test)
          "stream":     run_stream();
          "slow":       run_slow();
          "gap":        run_gap();
          "stall":      run_stall();
          "dac_reset":  run_dac_reset();
          "core_reset": run_core_reset();
          "commit":     run_commit();
          default:      fail({"unknown test ", test});
        endcase
      end
      begin
        #100_000_000;
        fail("watchdog");
      end
    join_any
    if (errors == 0) $display("UNIT PASS %s", test);
    else $display("UNIT FAIL %s with %0d errors", test, errors);
    $finish;
  end

endmodule
