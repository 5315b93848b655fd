// Top-level testbench of cerredo_cfr, checked against the reference model's vectors
`timescale 1ns / 1ps

module cerredo_cfr_tb;

  // Stream and link sizes
  localparam int BLOCK_SETS = 1024;
  localparam int BLOCK_WORDS = 512;
  localparam int MAX_BLOCKS = 16;
  localparam int MAX_SETS = MAX_BLOCKS * BLOCK_SETS;
  localparam int MAX_WORDS = MAX_BLOCKS * BLOCK_WORDS;
  localparam int BLOCK_CYCLES = 3072;
  localparam int RECEIVER_PLACES = 16;
  localparam int RESET_CYCLES = 8;

  // Block start and ENGINE_BUSY in clk_core edges, from the interface document
  localparam int START_FRAME = 4;
  localparam int START_DELAY = 8;
  localparam int BUSY_CYCLES = 3092;
  localparam real EDGE_CLEARANCE_NS = 0.1;

  // Provisional upper bound until the fixed block latency is settled
  localparam real BLOCK_LATENCY_MAX_NS = 2200.0;

  // Clock periods
  localparam real DAC_PERIOD_NS = 1.0;
  localparam real REG_PERIOD_NS = 10.0;

  // Register map
  localparam logic [4:0] ADDR_ID = 5'h00;
  localparam logic [4:0] ADDR_THRESHOLD1 = 5'h01;
  localparam logic [4:0] ADDR_THRESHOLD2 = 5'h02;
  localparam logic [4:0] ADDR_THRESHOLD3 = 5'h03;
  localparam logic [4:0] ADDR_GAIN = 5'h04;
  localparam logic [4:0] ADDR_COMMIT = 5'h05;
  localparam logic [4:0] ADDR_STATUS = 5'h06;
  localparam logic [4:0] ADDR_COMMITTED1 = 5'h09;
  localparam logic [4:0] ADDR_COMMITTED2 = 5'h0A;
  localparam logic [4:0] ADDR_COMMITTED_GAIN = 5'h0C;
  localparam logic [31:0] ID_VALUE = 32'h4346_0208;
  localparam logic [31:0] THRESHOLD_RESET = 32'h0007_FFFF;
  localparam logic [31:0] GAIN_RESET = 32'h0000_0080;
  localparam logic [31:0] THRESHOLD_MASK = 32'h0007_FFFF;
  localparam logic [31:0] GAIN_MASK = 32'h0000_00FF;
  localparam int REG_TIMEOUT_CYCLES = 400;

  // Run options
  string test_name = "workload";
  string cases_dir = "tests/cases";
  int unsigned seed = 1;
  real core_period_ns = 0.666;
  real time_limit_ns = 60000.0;
  real stall_limit_ns = 15000.0;
  int error_count = 0;

  // Clocks
  logic clk_core = 1'b0;
  logic clk_dac = 1'b0;
  logic clk_reg = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #0.137;
    forever #(DAC_PERIOD_NS / 2.0) clk_dac = ~clk_dac;
  end

  initial begin
    #1.291;
    forever #(REG_PERIOD_NS / 2.0) clk_reg = ~clk_reg;
  end

  // Resets start released so that the first assertion is an edge
  logic rst_core_n = 1'b1;
  logic rst_dac_n = 1'b1;
  logic rst_reg_n = 1'b1;

  // Device under test
  logic [127:0] seq_data;
  logic seq_valid;
  logic seq_ready;
  logic [255:0] dac_data;
  logic dac_valid;
  logic dac_block;
  logic dac_credit = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [4:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [49:0] scan_out;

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
    .scan_in    (50'b0),
    .scan_out   (scan_out)
  );

  // Errors and end of run
  function automatic void fail(string message);
    error_count++;
    if (error_count <= 30) $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
    $finish;
    // $finish acts at the end of the time step, so the caller is held here
    forever #1000;
  endtask

  // Case vectors
  logic [31:0] case_counts [4];
  logic [127:0] input_sets [MAX_SETS];
  logic [31:0] case_settings [4 * MAX_BLOCKS];
  logic [256:0] expected_words [MAX_WORDS];
  logic [31:0] spare_settings [4 * MAX_BLOCKS];
  int case_blocks = 0;
  int feed_blocks = 0;
  string case_name = "";

  // A missing or short file leaves the fill patterns in place, and the checks below catch them.
  task automatic load_case(input string name, input int blocks);
    string folder;
    folder = {cases_dir, "/", name};
    case_name = name;
    case_counts = '{default: '0};
    for (int i = 0; i < MAX_SETS; i++) input_sets[i] = '1;
    for (int i = 0; i < 4 * MAX_BLOCKS; i++) case_settings[i] = '1;
    for (int i = 0; i < MAX_WORDS; i++) expected_words[i] = '1;
    $readmemh({folder, "/count.hex"}, case_counts);
    case_blocks = int'(case_counts[1]);
    if (case_blocks < 1 || case_blocks > MAX_BLOCKS
        || case_counts[0] != 32'(case_blocks * BLOCK_SETS)
        || case_counts[2] != 32'(case_blocks * BLOCK_WORDS)
        || case_counts[3] != 32'(4 * case_blocks)) begin
      fail($sformatf("case %s: unreadable or inconsistent count.hex (%0d %0d %0d %0d)", name,
                     case_counts[0], case_counts[1], case_counts[2], case_counts[3]));
      finish_run();
    end
    $readmemh({folder, "/input.hex"}, input_sets);
    $readmemh({folder, "/settings.hex"}, case_settings);
    $readmemh({folder, "/expected.hex"}, expected_words);

    for (int i = (case_blocks - 1) * BLOCK_SETS; i < case_blocks * BLOCK_SETS; i++)
      if (input_sets[i] !== '0) begin
        fail($sformatf("case %s: input.hex is short, or its last block is not zeros", name));
        finish_run();
      end
    for (int i = 0; i < case_blocks * BLOCK_WORDS; i++)
      if (expected_words[i][256] !== (i % BLOCK_WORDS == 0)) begin
        fail($sformatf("case %s: expected.hex is short, or word %0d has a wrong block marker", name, i));
        finish_run();
      end
    for (int b = 0; b < case_blocks; b++)
      for (int r = 0; r < 4; r++)
        if ((case_settings[4 * b + r] & ~(r == 3 ? GAIN_MASK : THRESHOLD_MASK)) != 0) begin
          fail($sformatf("case %s: settings.hex is short, or block %0d has a value out of range", name, b));
          finish_run();
        end
    feed_blocks = (blocks == 0 || blocks > case_blocks) ? case_blocks : blocks;
  endtask

  function automatic logic [31:0] block_setting(int block, int register);
    return case_settings[4 * block + register];
  endfunction

  function automatic bit settings_change(int block);
    for (int r = 0; r < 4; r++)
      if (block_setting(block, r) != block_setting(block - 1, r)) return 1;
    return 0;
  endfunction

  task automatic require_constant_settings();
    for (int b = 1; b < feed_blocks; b++)
      if (settings_change(b)) begin
        fail($sformatf("case %s must have the same settings in every block for run %s", case_name, test_name));
        finish_run();
      end
  endtask

  // Progress for the watchdog
  real last_progress_ns = 0.0;

  initial begin
    #1;
    forever begin
      #500;
      if ($realtime > time_limit_ns) begin
        fail($sformatf("watchdog: run %s passed its limit of %0.0f ns", test_name, time_limit_ns));
        finish_run();
      end
      if ($realtime - last_progress_ns > stall_limit_ns) begin
        fail($sformatf("watchdog: no transfer on any port for %0.0f ns", stall_limit_ns));
        finish_run();
      end
      if (error_count >= 30) finish_run();
    end
  end

  // Sequencer
  int seq_position = 0;
  int seq_count = 0;
  bit seq_enable = 1'b0;
  bit seq_gap = 1'b0;
  int seq_gap_percent = 0;
  int seq_blocked_cycles = 0;
  int seq_blocked_total = 0;
  longint core_cycles = 0;
  real block_accepted_ns [MAX_BLOCKS];

  // Cycles that the last sample set of each block is held back, to move it in the frame, or the
  // clk_core edge at which it is to be accepted
  int last_set_hold [MAX_BLOCKS];
  longint last_set_cycle [MAX_BLOCKS];
  int last_set_held = 0;
  int last_set_phase = -1;
  bit last_set_waits;
  bit last_set_shown = 1'b0;
  longint block_accepted_cycle [MAX_BLOCKS];

  // Or, with last_set_phase set, until an acceptance would fall on that clk_core cycle modulo 4.
  // Once shown, the set stays until it is accepted.
  assign last_set_waits = seq_position % BLOCK_SETS == BLOCK_SETS - 1 && !last_set_shown
                          && (last_set_cycle[(seq_position / BLOCK_SETS) % MAX_BLOCKS] > 0
                              ? core_cycles < last_set_cycle[(seq_position / BLOCK_SETS) % MAX_BLOCKS]
                              : last_set_phase < 0 ? last_set_held < last_set_hold[(seq_position / BLOCK_SETS) % MAX_BLOCKS]
                                                   : core_cycles % 4 != longint'(last_set_phase));
  assign seq_valid = seq_enable && !seq_gap && !last_set_waits && seq_position < seq_count;
  assign seq_data = seq_valid ? input_sets[seq_position] : ~input_sets[seq_position % MAX_SETS];

  always @(posedge clk_core) begin
    core_cycles <= core_cycles + 1;
    if (seq_enable && !seq_gap && last_set_waits) last_set_held <= last_set_held + 1;
    last_set_shown <= seq_valid && !seq_ready;
    if (seq_valid && seq_ready) begin
      last_set_held <= 0;
      seq_position <= seq_position + 1;
      if ((seq_position + 1) % BLOCK_SETS == 0) begin
        block_accepted_ns[seq_position / BLOCK_SETS] = $realtime;
        block_accepted_cycle[seq_position / BLOCK_SETS] = core_cycles;
      end
      last_progress_ns = $realtime;
    end
    if (!seq_valid || seq_ready) seq_gap <= $urandom_range(99) < seq_gap_percent;
    seq_blocked_cycles <= (seq_valid && !seq_ready) ? seq_blocked_cycles + 1 : 0;
    if (seq_valid && !seq_ready && rst_core_n) seq_blocked_total <= seq_blocked_total + 1;
  end

  // The sequencer's state changes only at a falling edge of clk_core.
  function automatic void open_stream(input int gap_percent);
    seq_gap_percent = gap_percent;
    last_set_held = 0;
    seq_position = 0;
    seq_count = feed_blocks * BLOCK_SETS;
    seq_enable = 1'b1;
  endfunction

  task automatic start_stream(input int gap_percent);
    @(negedge clk_core);
    open_stream(gap_percent);
  endtask

  // DAC receiver and scoreboard
  int receiver_fill = 0;
  bit receiver_on = 1'b0;
  bit credit_hold = 1'b0;
  int credit_percent = 100;
  int credit_every = 1;
  bit credit_flood = 1'b0;
  longint dac_cycles = 0;
  int expected_total = 0;
  int expected_next = 0;
  bit resync_pending = 1'b0;
  int resync_block = -1;
  real block_arrival_ns [MAX_BLOCKS];

  task automatic start_scoreboard();
    expected_total = feed_blocks * BLOCK_WORDS;
    expected_next = 0;
    resync_pending = 1'b0;
    for (int b = 0; b < MAX_BLOCKS; b++) begin
      block_accepted_ns[b] = 0.0;
      block_arrival_ns[b] = 0.0;
    end
  endtask

  function automatic void check_word(logic [256:0] word);
    int first;
    int last;
    int found;
    logic [256:0] expected;
    last_progress_ns = $realtime;

    // After a DAC reset the next word must open the next block none of whose words was sent
    if (resync_pending) begin
      resync_pending = 1'b0;
      first = (expected_next + BLOCK_WORDS - 1) / BLOCK_WORDS;
      last = first;
      if (resync_block >= 0) begin
        first = resync_block;
        last = resync_block;
      end
      found = -1;
      for (int b = first; b <= last && b * BLOCK_WORDS < expected_total; b++)
        if (found < 0 && word === expected_words[b * BLOCK_WORDS]) found = b;
      if (found < 0) begin
        fail($sformatf("first word after the DAC reset is not word 0 of block %0d%s", first,
                       first == last ? "" : $sformatf(" or %0d", last)));
        found = first;
      end
      expected_next = found * BLOCK_WORDS;
    end

    if (expected_next >= expected_total) begin
      fail($sformatf("word received beyond the %0d expected words of case %s", expected_total, case_name));
      return;
    end
    expected = expected_words[expected_next];
    if (word !== expected) begin
      for (int lane = 0; lane < 8; lane++)
        if (word[32 * lane +: 32] !== expected[32 * lane +: 32]) begin
          fail($sformatf("case %s block %0d word %0d: dac_block %b (expected %b), position %0d band %0d got %h expected %h",
                         case_name, expected_next / BLOCK_WORDS, expected_next % BLOCK_WORDS, word[256], expected[256],
                         lane / 4, lane % 4, word[32 * lane +: 32], expected[32 * lane +: 32]));
          break;
        end
      if (word[255:0] === expected[255:0])
        fail($sformatf("case %s block %0d word %0d: dac_block %b, expected %b", case_name,
                       expected_next / BLOCK_WORDS, expected_next % BLOCK_WORDS, word[256], expected[256]));
    end
    if (word[256] === 1'b1) block_arrival_ns[expected_next / BLOCK_WORDS] = $realtime;
    expected_next++;
  endfunction

  // With credit_flood set, dac_credit is held high while the receiver is in reset
  always @(posedge clk_dac) begin
    int fill;
    dac_cycles <= dac_cycles + 1;
    if (rst_dac_n !== 1'b1) begin
      receiver_fill <= 0;
      dac_credit <= credit_flood;
    end else if (receiver_on) begin
      fill = receiver_fill;
      if (dac_valid === 1'b1) begin
        if (fill >= RECEIVER_PLACES) fail("word sent with no credit: the receiver's 16 places are full");
        else fill++;
        check_word({dac_block, dac_data});
      end
      if (fill > 0 && !credit_hold && dac_cycles % credit_every == 0 && $urandom_range(99) < credit_percent) begin
        dac_credit <= 1'b1;
        fill--;
      end else begin
        dac_credit <= 1'b0;
      end
      receiver_fill <= fill;
    end
  end

  task automatic wait_drained(input real timeout_ns);
    real start_ns;
    start_ns = $realtime;
    while (expected_next < expected_total && $realtime - start_ns < timeout_ns) @(posedge clk_dac);
    if (expected_next < expected_total)
      fail($sformatf("case %s: %0d of %0d words arrived within %0.0f ns", case_name, expected_next, expected_total, timeout_ns));
    // Extra words would show up here
    repeat (200) @(posedge clk_dac);
  endtask

  // Withholding credits must stop the link with exactly 16 words held
  task automatic audit_credits();
    int quiet;
    credit_hold = 1'b1;
    quiet = 0;
    while (quiet < 64) begin
      @(posedge clk_dac);
      quiet = dac_valid === 1'b1 ? 0 : quiet + 1;
    end
    if (receiver_fill != RECEIVER_PLACES)
      fail($sformatf("with credits withheld the link stopped at %0d words held instead of %0d", receiver_fill, RECEIVER_PLACES));
    credit_hold = 1'b0;
  endtask

  // Port checks
  logic core_reset_seen = 1'b1;
  logic dac_reset_seen = 1'b1;
  logic core_reset_seen_dac = 1'b1;
  logic reg_reset_seen = 1'b1;
  logic reg_ack_seen = 1'b0;
  logic seq_wait_seen = 1'b0;
  logic [127:0] seq_data_seen = '0;
  bit port_checks_on = 1'b0;

  // Edges and their times. Edge 0 of the frame is the first clk_core edge at which rst_core_n is seen high.
  longint core_release_cycle = 0;
  real core_release_ns = 0.0;
  longint core_edge_cycle = 0;
  real core_edge_ns = 0.0;
  real reg_edge_ns = 0.0;

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b1 && !core_reset_seen) begin
      core_release_cycle = core_cycles;
      core_release_ns = $realtime;
    end
    core_edge_cycle = core_cycles;
    core_edge_ns = $realtime;
  end

  always @(posedge clk_reg) reg_edge_ns = $realtime;

  // No sample set may move while the core is in reset, at the reset's first edge included. dac_valid
  // and reg_ack may still show the old value of their register at the first edge of a reset.
  always @(posedge clk_core) begin
    if (!rst_core_n && seq_ready !== 1'b0) fail("seq_ready is not low during the core reset");
    if (seq_wait_seen && rst_core_n && core_reset_seen && (seq_valid !== 1'b1 || seq_data !== seq_data_seen))
      fail("sequencer dropped or changed a sample set before it was accepted");
    core_reset_seen <= rst_core_n;
    seq_wait_seen <= seq_valid && seq_ready !== 1'b1;
    seq_data_seen <= seq_data;
  end

  always @(posedge clk_dac) begin
    if (((!rst_dac_n && !dac_reset_seen) || (!rst_core_n && !core_reset_seen_dac)) && dac_valid !== 1'b0)
      fail("dac_valid is not low during a DAC or core reset");
    dac_reset_seen <= rst_dac_n;
    core_reset_seen_dac <= rst_core_n;
  end

  always @(posedge clk_reg) begin
    if (!rst_reg_n && !reg_reset_seen && reg_ack !== 1'b0) fail("reg_ack is not low during the register reset");
    if (port_checks_on && rst_reg_n && reg_reset_seen) begin
      if (reg_ack === 1'b1 && reg_ack_seen === 1'b1) fail("reg_ack is high for two cycles in a row");
      if (reg_ack === 1'b1 && reg_req !== 1'b1) fail("reg_ack with no request");
      if (!(reg_ack === 1'b1 && reg_write === 1'b0) && reg_rdata !== '0)
        fail($sformatf("reg_rdata is %h outside the acknowledge of a read", reg_rdata));
      if (reg_ack === 1'b1) last_progress_ns = $realtime;
    end
    if (reg_ack !== 1'b0 && reg_ack !== 1'b1 && port_checks_on) fail("reg_ack is unknown");
    reg_reset_seen <= rst_reg_n;
    reg_ack_seen <= reg_ack;
  end

  // Register host
  // Requests change at the falling edge of clk_reg, half a cycle away from the edge that samples them.
  bit host_pending = 1'b0;
  bit host_busy = 1'b0;
  bit host_done = 1'b0;
  bit host_live = 1'b0;
  logic host_write = 1'b0;
  logic [4:0] host_address = '0;
  logic [31:0] host_data = '0;
  logic [31:0] host_read_data = '0;
  int host_cycles = 0;
  int reg_ack_cycles = 0;
  bit reg_aborted = 1'b0;

  always @(negedge clk_reg) begin
    if (!host_busy && host_pending) begin
      reg_req = 1'b1;
      reg_write = host_write;
      reg_addr = host_address;
      reg_wdata = host_data;
      host_pending = 1'b0;
      host_busy = 1'b1;
      host_live = rst_reg_n;
      host_cycles = 0;
    end else if (!host_busy) begin
      reg_req = 1'b0;
      reg_write = $urandom_range(1);
      reg_addr = 5'($urandom);
      reg_wdata = $urandom;
    end
  end

  // A request launched before a register reset is dropped by it; one launched during the reset waits.
  always @(posedge clk_reg) begin
    if (host_busy) begin
      host_cycles++;
      if (rst_reg_n !== 1'b1 && host_live) begin
        reg_aborted = 1'b1;
        host_busy = 1'b0;
        host_done = 1'b1;
      end else if (rst_reg_n === 1'b1 && reg_ack === 1'b1) begin
        host_read_data = reg_rdata;
        reg_aborted = 1'b0;
        host_busy = 1'b0;
        host_done = 1'b1;
      end else if (host_cycles >= REG_TIMEOUT_CYCLES) begin
        fail($sformatf("no acknowledge within %0d cycles for a %s of address %h", host_cycles,
                       host_write ? "write" : "read", host_address));
        reg_aborted = 1'b1;
        host_busy = 1'b0;
        host_done = 1'b1;
      end
      if (host_done) reg_ack_cycles = host_cycles;
    end
  end

  // The clip count reads run in the background. They wait for a request in progress, and a waiting
  // read goes ahead of the next one, so that neither side starves the other.
  int host_claims = 0;
  bit clip_waiting = 1'b0;
  bit clip_request_out = 1'b0;

  task automatic reg_access(input logic write, input logic [4:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    wait (!clip_waiting);
    host_claims++;
    wait (!clip_request_out);
    host_request(write, address, data, read_data);
    host_claims--;
  endtask

  task automatic host_request(input logic write, input logic [4:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    host_write = write;
    host_address = address;
    host_data = data;
    host_done = 1'b0;
    host_pending = 1'b1;
    wait (host_done);
    read_data = host_read_data;
  endtask

  task automatic reg_put(input logic [4:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_get(input logic [4:0] address, output logic [31:0] data);
    reg_access(1'b0, address, data, data);
  endtask

  task automatic reg_expect(input logic [4:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_get(address, data);
    if (!reg_aborted && data !== expected)
      fail($sformatf("%s: address %h reads %h, expected %h", what, address, data, expected));
  endtask

  // STATUS fields
  int status_blocks = 0;
  bit status_engine_busy = 1'b0;
  bit status_commit_busy = 1'b0;

  task automatic read_status();
    logic [31:0] data;
    reg_get(ADDR_STATUS, data);
    if ((data & 32'h0000_FFFC) != 0) fail($sformatf("STATUS has unused bits set: %h", data));
    status_blocks = int'(data[31:16]);
    status_engine_busy = data[1];
    status_commit_busy = data[0];
  endtask

  task automatic wait_commit_done(input real timeout_ns);
    real start_ns;
    start_ns = $realtime;
    read_status();
    while (status_commit_busy && $realtime - start_ns < timeout_ns) read_status();
    if (status_commit_busy) fail($sformatf("COMMIT_BUSY still set after %0.0f ns", timeout_ns));
  endtask

  task automatic wait_blocks_started(input int blocks);
    read_status();
    while (status_blocks < blocks) read_status();
  endtask

  function automatic logic [31:0] reset_value(logic [4:0] address);
    case (address)
      ADDR_ID: return ID_VALUE;
      5'h01, 5'h02, 5'h03, 5'h09, 5'h0A, 5'h0B: return THRESHOLD_RESET;
      ADDR_GAIN, ADDR_COMMITTED_GAIN: return GAIN_RESET;
      default: return '0;
    endcase
  endfunction

  function automatic logic [31:0] field_mask(int register);
    return register == 3 ? GAIN_MASK : THRESHOLD_MASK;
  endfunction

  // Values land in the pending copy with junk in the unused upper bits
  task automatic write_pending(input logic [31:0] values [4]);
    for (int r = 0; r < 4; r++) reg_put(5'(ADDR_THRESHOLD1 + r), values[r] | ($urandom & ~field_mask(r)));
  endtask

  task automatic expect_copies(input logic [31:0] values [4], input bit committed, input string what);
    for (int r = 0; r < 4; r++)
      reg_expect(5'((committed ? ADDR_COMMITTED1 : ADDR_THRESHOLD1) + r), values[r] & field_mask(r), what);
  endtask

  function automatic void block_values(int block, output logic [31:0] values [4]);
    for (int r = 0; r < 4; r++) values[r] = block_setting(block, r);
  endfunction

  // Settings for block k go in while block k-1 runs, and no block may start before they arrive
  task automatic commit_block_settings(input int block);
    logic [31:0] values [4];
    block_values(block, values);
    write_pending(values);
    reg_put(ADDR_COMMIT, $urandom);
    wait_commit_done(2000.0);
    if (status_blocks != block)
      fail($sformatf("block %0d settings arrived with %0d blocks started", block, status_blocks));
  endtask

  task automatic follow_settings();
    for (int b = 1; b < feed_blocks; b++)
      if (settings_change(b)) begin
        wait_blocks_started(b);
        commit_block_settings(b);
      end
  endtask

  // Power-up: all resets together, released at their own clock's falling edge
  task automatic power_up();
    #0.1;
    rst_core_n = 1'b0;
    rst_dac_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (RESET_CYCLES + 2) @(posedge clk_reg);
    @(negedge clk_core) rst_core_n = 1'b1;
    @(negedge clk_dac) rst_dac_n = 1'b1;
    @(negedge clk_reg) rst_reg_n = 1'b1;
    receiver_on = 1'b1;
    port_checks_on = 1'b1;
    last_progress_ns = $realtime;
  endtask

  task automatic begin_case(input string name, input int blocks);
    load_case(name, blocks);
    start_scoreboard();
    commit_block_settings(0);
    if (status_engine_busy) fail("ENGINE_BUSY set before any input");
  endtask

  // Clip counts
  // The core holds a block's counts from edge S+3088 on, and a CLIP_COUNT read taken at clk_reg edge R
  // returns what the core held at edge R-3. The bench predicts each block's start from the edge that
  // accepts its last sample set, so every read can be checked against one value.
  localparam logic [4:0] ADDR_CLIP_COUNT = 5'h07;
  localparam int CLIP_CYCLES = 3088;
  localparam int CLIP_READ_EDGES = 3;
  localparam int PEAKS_MAX = 4096;

  logic [31:0] clip_words [MAX_BLOCKS];
  bit clip_tracking = 1'b0;
  longint clip_start [MAX_BLOCKS];
  real clip_start_ns [MAX_BLOCKS];
  int clip_known = 0;

  // Values the core holds, each from its time on. A core reset enters 0, with no block.
  real clip_change_ns [$];
  logic [31:0] clip_change_word [$];
  int clip_change_block [$];
  bit clip_change_seen [$];

  // A short or missing file leaves words with fields above the largest count
  task automatic load_clip_counts();
    for (int b = 0; b < MAX_BLOCKS; b++) clip_words[b] = '1;
    $readmemh({cases_dir, "/", case_name, "/clip_count.hex"}, clip_words);
    for (int b = 0; b < case_blocks; b++)
      if (clip_words[b][15:0] > PEAKS_MAX || clip_words[b][31:16] > PEAKS_MAX) begin
        fail($sformatf("case %s: clip_count.hex is short, or block %0d has a count above %0d", case_name, b, PEAKS_MAX));
        finish_run();
      end
    clip_known = 0;
    clip_tracking = 1'b1;
  endtask

  function automatic void clip_enter(real change_ns, logic [31:0] word, int block);
    clip_change_ns.push_back(change_ns);
    clip_change_word.push_back(word);
    clip_change_block.push_back(block);
    clip_change_seen.push_back(1'b0);
  endfunction

  // Start of each block: the first start edge from E+8 on at which the engine is free
  always @(posedge clk_core) begin
    int block;
    longint start;
    if (clip_tracking && rst_core_n === 1'b1 && seq_valid && seq_ready === 1'b1
        && (seq_position + 1) % BLOCK_SETS == 0) begin
      block = seq_position / BLOCK_SETS;
      start = core_release_cycle
              + START_FRAME * ((core_cycles + START_DELAY - core_release_cycle + START_FRAME - 1) / START_FRAME);
      if (block > 0 && start < clip_start[block - 1] + BLOCK_CYCLES) start = clip_start[block - 1] + BLOCK_CYCLES;
      clip_start[block] = start;
      clip_start_ns[block] = core_edge_time(start);
      clip_known = block + 1;
      clip_enter(core_edge_time(start + CLIP_CYCLES), clip_words[block], block);
    end
  end

  // A core reset clears the held counts at once and cancels the updates still to come
  always @(negedge rst_core_n) begin
    while (clip_change_ns.size() > 0 && clip_change_ns[clip_change_ns.size() - 1] > $realtime) begin
      void'(clip_change_ns.pop_back());
      void'(clip_change_word.pop_back());
      void'(clip_change_block.pop_back());
      void'(clip_change_seen.pop_back());
    end
    clip_enter($realtime, '0, -1);
    clip_known = 0;
  end

  // The value held at the sampling edge. Within the clearance of a change either side is right, and
  // from a core reset until three clk_reg edges after it a read may already show 0.
  int clip_reads = 0;
  logic [31:0] clip_last_value = '0;
  logic [31:0] clip_last_expected = '0;

  function automatic void clip_check(input logic [31:0] value, input real sample_ns, input real taken_ns,
                                     input string what);
    int held;
    int near;
    bit reset_near;
    logic [31:0] expected;
    held = -1;
    near = -1;
    reset_near = 1'b0;
    for (int i = 0; i < clip_change_ns.size(); i++) begin
      if (clip_change_ns[i] <= sample_ns - EDGE_CLEARANCE_NS) held = i;
      else if (clip_change_ns[i] < sample_ns + EDGE_CLEARANCE_NS) near = i;
      if (clip_change_block[i] < 0 && clip_change_ns[i] > sample_ns - EDGE_CLEARANCE_NS && clip_change_ns[i] <= taken_ns)
        reset_near = 1'b1;
    end
    expected = held >= 0 ? clip_change_word[held] : '0;
    clip_reads++;
    clip_last_value = value;
    clip_last_expected = expected;
    if (value === expected) begin
      if (held >= 0) clip_change_seen[held] = 1'b1;
    end else if (near >= 0 && value === clip_change_word[near]) begin
      clip_change_seen[near] = 1'b1;
    end else if (!(reset_near && value === '0)) begin
      fail($sformatf("%s: CLIP_COUNT read at %0.3f ns shows %h, expected %h (PEAKS1 %0d, PEAKS3 %0d)%s", what, taken_ns,
                     value, expected, expected[15:0], expected[31:16], reset_near ? " or 0" : ""));
    end
  endfunction

  // Back-to-back reads, with a write to CLIP_COUNT now and then if clip_writes is set. With
  // clip_target_ns set, a pause of one cycle puts a read's sampling edge on that time.
  bit clip_reading = 1'b0;
  bit clip_monitor_done = 1'b1;
  bit clip_writes = 1'b0;
  real clip_target_ns = -1.0;
  real clip_target_taken_ns = -1.0;
  logic [31:0] clip_target_value = '0;
  real clip_first_after_ns = -1.0;
  real clip_reg_release_ns = -1.0;

  task automatic clip_access(input logic write, input logic [31:0] data, output logic [31:0] read_data);
    clip_waiting = 1'b1;
    wait (host_claims == 0);
    clip_waiting = 1'b0;
    clip_request_out = 1'b1;
    host_request(write, ADDR_CLIP_COUNT, data, read_data);
    clip_request_out = 1'b0;
  endtask

  task automatic clip_monitor();
    logic [31:0] data;
    real taken_ns;
    real sample_ns;
    int steps;
    @(posedge clk_reg);
    while (clip_reading) begin
      // The next request goes out at the coming falling edge, so it samples 20 ns before this edge
      if (clip_target_ns > 0.0) begin
        steps = int'($floor((clip_target_ns - ($realtime - 2.0 * REG_PERIOD_NS)) / REG_PERIOD_NS + 0.5));
        if (steps % 2 != 0 && steps > 0) @(posedge clk_reg);
      end
      if (clip_writes && clip_reads % 16 == 5) clip_access(1'b1, $urandom, data);
      clip_access(1'b0, '0, data);
      if (reg_aborted) continue;
      taken_ns = $realtime - REG_PERIOD_NS;
      sample_ns = taken_ns - CLIP_READ_EDGES * REG_PERIOD_NS;
      clip_check(data, sample_ns, taken_ns, "CLIP_COUNT");
      if (clip_target_ns > 0.0 && sample_ns > clip_target_ns - 1.0) begin
        if (sample_ns < clip_target_ns + 1.0) begin
          clip_target_value = data;
          clip_target_taken_ns = taken_ns;
        end
        clip_target_ns = -1.0;
      end
      if (clip_reg_release_ns > 0.0 && taken_ns > clip_reg_release_ns) begin
        clip_first_after_ns = taken_ns;
        clip_reg_release_ns = -1.0;
      end
    end
    clip_monitor_done = 1'b1;
  endtask

  task automatic start_clip_monitor();
    clip_reading = 1'b1;
    clip_monitor_done = 1'b0;
    fork
      clip_monitor();
    join_none
  endtask

  task automatic stop_clip_monitor();
    clip_reading = 1'b0;
    wait (clip_monitor_done);
  endtask

  // The placed read must have sampled its edge and seen the given value
  task automatic expect_clip_target(input logic [31:0] expected, input string what);
    real target_ns;
    target_ns = clip_target_ns;
    wait (clip_target_ns < 0.0);
    if (clip_target_taken_ns < 0.0) fail($sformatf("%s: no read sampled the edge at %0.3f ns", what, target_ns));
    else if (clip_target_value !== expected)
      fail($sformatf("%s: CLIP_COUNT reads %h, expected %h", what, clip_target_value, expected));
    clip_target_taken_ns = -1.0;
  endtask

  // Every block's counts must have been read at least once
  task automatic expect_clip_all_seen();
    for (int i = 0; i < clip_change_ns.size(); i++)
      if (clip_change_block[i] >= 0 && !clip_change_seen[i])
        fail($sformatf("the counts of block %0d (%h) were never read", clip_change_block[i], clip_change_word[i]));
  endtask

  function automatic real next_reg_edge(input real after_ns);
    return reg_edge_ns + REG_PERIOD_NS * $ceil((after_ns - reg_edge_ns) / REG_PERIOD_NS + 1.0e-6);
  endfunction

  task automatic read_clip_count(input string what);
    logic [31:0] data;
    real taken_ns;
    reg_get(ADDR_CLIP_COUNT, data);
    taken_ns = $realtime - REG_PERIOD_NS;
    if (!reg_aborted) clip_check(data, taken_ns - CLIP_READ_EDGES * REG_PERIOD_NS, taken_ns, what);
  endtask

  // The request goes out at the falling edge 25 ns after the sampling edge and is taken at the next
  // rising edge, three edges after the sampling one
  task automatic expect_clip_at(input real sample_ns, input logic [31:0] expected, input string what);
    logic [31:0] data;
    if ($realtime > sample_ns + 1.5 * REG_PERIOD_NS) begin
      fail($sformatf("%s: the bench came too late for the placed CLIP_COUNT read", what));
      return;
    end
    #(sample_ns + 1.6 * REG_PERIOD_NS - $realtime);
    if (host_busy) fail($sformatf("%s: the register host is busy", what));
    reg_get(ADDR_CLIP_COUNT, data);
    if (reg_ack_cycles != 2) fail($sformatf("%s: CLIP_COUNT read acknowledged after %0d cycles, not 2", what, reg_ack_cycles));
    if (data !== expected) fail($sformatf("%s: CLIP_COUNT reads %h, expected %h", what, data, expected));
  endtask

  // One CLIP_COUNT read in a STATUS poll, placed by the caller on a clk_reg edge that the poll takes
  real clip_probe_ns = -1.0;

  task automatic clip_probe(input string what);
    logic [31:0] data;
    real taken_ns;
    reg_get(ADDR_CLIP_COUNT, data);
    taken_ns = $realtime - REG_PERIOD_NS;
    if (taken_ns > clip_probe_ns + 0.01 || taken_ns < clip_probe_ns - 0.01)
      fail($sformatf("%s: CLIP_COUNT read taken at %0.3f ns instead of %0.3f ns", what, taken_ns, clip_probe_ns));
    else clip_check(data, taken_ns - CLIP_READ_EDGES * REG_PERIOD_NS, taken_ns, what);
    clip_probe_ns = -1.0;
  endtask

  // A register reset of minimum length from the falling edge of clk_reg at assert_ns, with a CLIP_COUNT
  // read waiting for the release. It must be taken at the third edge after the release.
  task automatic clip_register_reset(input real assert_ns, input string what);
    logic [31:0] data;
    real release_ns;
    real taken_ns;
    if ($realtime > assert_ns) begin
      fail($sformatf("%s: the bench came too late for the register reset", what));
      return;
    end
    #(assert_ns - $realtime);
    rst_reg_n = 1'b0;
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk_reg);
        @(negedge clk_reg);
        rst_reg_n = 1'b1;
        release_ns = $realtime;
      end
      begin
        repeat (RESET_CYCLES - 2) @(posedge clk_reg);
        reg_get(ADDR_CLIP_COUNT, data);
      end
    join
    taken_ns = $realtime - REG_PERIOD_NS;
    if (reg_aborted) fail($sformatf("%s: the CLIP_COUNT read got no acknowledge", what));
    else if (taken_ns > release_ns + 2.5 * REG_PERIOD_NS + 0.01 || taken_ns < release_ns + 2.5 * REG_PERIOD_NS - 0.01)
      fail($sformatf("%s: the CLIP_COUNT read was taken %0.1f ns after the release", what, taken_ns - release_ns));
    else clip_check(data, taken_ns - CLIP_READ_EDGES * REG_PERIOD_NS, taken_ns, what);
  endtask

  // A start placed as placed_start gives, with the block's last sample set accepted at the given phase
  // of the clk_core edges, up to three edges before the earliest acceptance
  function automatic longint place_at_phase(input int block, input longint min_start, input int phase,
                                            input longint offset, output real sample_ns);
    longint start;
    longint accept;
    start = placed_start(min_start, offset, sample_ns);
    accept = start - START_DELAY;
    while (accept % START_FRAME != longint'(phase)) accept--;
    last_set_cycle[block] = accept;
    return start;
  endfunction

  task automatic check_placed_phase(input int block, input longint start);
    if (block_accepted_cycle[block] != last_set_cycle[block])
      fail($sformatf("block %0d: last sample set accepted at edge %0d instead of %0d", block,
                     block_accepted_cycle[block], last_set_cycle[block]));
    if (clip_start[block] != start) fail($sformatf("block %0d: predicted start %0d, placed %0d", block, clip_start[block], start));
  endtask

  // Runs
  task automatic run_workload();
    real interval;
    real average;
    time_limit_ns = 30000.0;
    power_up();
    begin_case("workload", 0);
    load_clip_counts();
    for (int b = 0; b < feed_blocks; b++) last_set_hold[b] = b % 3;
    clip_writes = 1'b1;
    start_clip_monitor();
    start_stream(0);
    fork
      follow_settings();
    join_none
    wait_drained(25000.0);
    stop_clip_monitor();
    expect_clip_all_seen();
    if (feed_blocks < 5) begin
      fail("workload case too short for a throughput figure");
      return;
    end
    // A block that waited for the engine gets no hold, wherever its last sample set came
    for (int b = 2; b < feed_blocks; b++) begin
      interval = block_arrival_ns[b] - block_arrival_ns[b - 1];
      if (interval > BLOCK_CYCLES * core_period_ns + DAC_PERIOD_NS + 0.01
          || interval < BLOCK_CYCLES * core_period_ns - DAC_PERIOD_NS - 0.01)
        fail($sformatf("blocks %0d and %0d arrived %0.1f cycles apart", b - 1, b, interval / core_period_ns));
    end
    average = (block_arrival_ns[feed_blocks - 1] - block_arrival_ns[1]) / (feed_blocks - 2) / core_period_ns;
    $display("FIGURE composite_msps %0d", int'(8192.0 * 1000.0 / (average * core_period_ns)));
    if (average > BLOCK_CYCLES + 1.0 || average < BLOCK_CYCLES - 1.0) fail($sformatf("steady state is %0.2f cycles per block", average));
  endtask

  bit stalls_done = 1'b0;

  task automatic run_stalls();
    time_limit_ns = 30000.0;
    power_up();
    begin_case("stalls", 0);
    start_stream(20);
    stalls_done = 1'b0;
    fork
      follow_settings();
      while (!stalls_done) begin
        case ($urandom_range(5))
          0: seq_gap_percent = 90;
          1: seq_gap_percent = 50;
          2: seq_gap_percent = 20;
          default: seq_gap_percent = 0;
        endcase
        case ($urandom_range(4))
          0: credit_percent = 10;
          1: credit_percent = 30;
          2: credit_percent = 60;
          default: credit_percent = 100;
        endcase
        credit_hold = $urandom_range(5) == 0;
        #($urandom_range(1500, 200));
      end
    join_none
    wait_drained(25000.0);
    stalls_done = 1'b1;
    if (seq_blocked_total == 0) fail("the sequencer was never held off, so the stall pattern proved nothing");
  endtask

  task automatic check_register_map(input string what);
    for (int a = 0; a < 32; a++)
      if (5'(a) != ADDR_STATUS) reg_expect(5'(a), reset_value(5'(a)), what);
    read_status();
    if (status_blocks != 0 || status_engine_busy || status_commit_busy)
      fail($sformatf("%s: STATUS is not idle", what));
  endtask

  task automatic run_commit();
    logic [31:0] values [4];
    logic [31:0] transient [4];
    time_limit_ns = 30000.0;
    power_up();
    load_case("commit", 0);
    start_scoreboard();

    // Reset values, then writes that must change nothing
    wait_commit_done(2000.0);
    check_register_map("reset value");
    for (int a = 0; a < 32; a++)
      if (!(a >= 1 && a <= 5)) reg_put(5'(a), $urandom);
    check_register_map("after writes to read-only and unused addresses");

    commit_block_settings(0);
    block_values(0, values);
    expect_copies(values, 1'b1, "committed copy of block 0");
    credit_percent = 100;
    start_stream(0);

    for (int b = 1; b < feed_blocks; b++) begin
      wait_blocks_started(b);
      if (status_blocks != b) fail($sformatf("missed the start of block %0d", b - 1));
      #($urandom_range(600));
      block_values(b, values);
      if (b == 2) begin
        // Three commits in a row: the last one lands while a delivery is still busy
        for (int r = 0; r < 4; r++) transient[r] = r == 3 ? (values[3] ^ 32'h55) : THRESHOLD_RESET;
        write_pending(transient);
        reg_put(ADDR_COMMIT, $urandom);
        write_pending(values);
        reg_put(ADDR_COMMIT, $urandom);
        reg_put(ADDR_COMMIT, $urandom);
        if (reg_ack_cycles < 3)
          fail($sformatf("COMMIT during a busy delivery acknowledged after %0d cycles", reg_ack_cycles));
      end else begin
        write_pending(values);
        expect_copies(values, 1'b0, $sformatf("pending copy of block %0d", b));
        reg_put(ADDR_COMMIT, $urandom);
      end
      expect_copies(values, 1'b1, $sformatf("committed copy of block %0d", b));
      wait_commit_done(2000.0);
      if (status_blocks != b || !status_engine_busy)
        fail($sformatf("block %0d settings arrived with %0d blocks started (ENGINE_BUSY %b)", b, status_blocks, status_engine_busy));
    end

    wait_drained(25000.0);
    read_status();
    if (status_blocks != feed_blocks || status_engine_busy || status_commit_busy)
      fail($sformatf("STATUS after the case: %0d blocks, engine %b, commit %b", status_blocks, status_engine_busy, status_commit_busy));
    reg_expect(ADDR_COMMIT, '0, "COMMIT read");
    for (int a = 7; a < 32; a++)
      if (a != 7 && (a < 9 || a > 12)) reg_expect(5'(a), '0, "unused address");
  endtask

  // Static, because background processes wait on them
  bit polling = 1'b0;
  bit poll_done = 1'b0;
  bit busy_seen = 1'b0;
  real reset_ns = 0.0;

  task automatic run_reset_core();
    logic [31:0] values [4];
    logic [31:0] stale_threshold;
    real release_ns;
    time_limit_ns = 30000.0;
    power_up();
    $readmemh({cases_dir, "/reset_after/settings.hex"}, spare_settings);
    begin_case("workload", 0);
    require_constant_settings();
    load_clip_counts();
    start_clip_monitor();
    start_stream(0);

    // Settings of the stream that follows the reset, committed while block 2 runs. Credits are
    // withheld from here, so block 1 stays part-drained and credits come back during the reset.
    wait_blocks_started(3);
    credit_hold = 1'b1;
    for (int r = 0; r < 4; r++) values[r] = spare_settings[r];
    write_pending(values);
    reg_put(ADDR_COMMIT, $urandom);
    wait_commit_done(2000.0);
    if (status_blocks != 3) fail("block 3 started before the reset");
    stale_threshold = (values[0] ^ 32'h0001_2345) & THRESHOLD_MASK;
    reg_put(ADDR_THRESHOLD1, stale_threshold);
    stop_clip_monitor();

    // STATUS is read back to back across the reset. The reset follows an edge that takes one of the
    // reads, so the poll also takes the fourth clk_reg edge after the reset's first clk_core edge, for
    // a CLIP_COUNT read that must show 0.
    polling = 1'b1;
    poll_done = 1'b0;
    busy_seen = 1'b0;
    reset_ns = 1.0e9;
    clip_probe_ns = -1.0;
    fork
      begin
        while (polling) begin
          if (clip_probe_ns > 0.0 && $realtime + REG_PERIOD_NS > clip_probe_ns - 1.0) begin
            clip_probe("CLIP_COUNT at the fourth clk_reg edge after the core reset");
          end else begin
            read_status();
            if (status_commit_busy && $realtime > reset_ns + REG_PERIOD_NS) busy_seen = 1'b1;
          end
        end
        poll_done = 1'b1;
      end
    join_none

    @(posedge clk_reg iff (reg_req === 1'b1 && reg_ack === 1'b0));
    clip_probe_ns = $realtime + 4.0 * REG_PERIOD_NS;
    @(negedge clk_core);
    rst_core_n = 1'b0;
    reset_ns = $realtime;
    seq_enable = 1'b0;
    credit_percent = 100;
    credit_hold = 1'b0;
    if (expected_next <= BLOCK_WORDS || receiver_fill == 0) fail("the core reset came before block 1 was draining");
    repeat (RESET_CYCLES) @(posedge clk_core);

    // The reset_after stream starts with seq_valid high in the first cycle after the release
    @(negedge clk_core);
    load_case("reset_after", 0);
    load_clip_counts();
    start_scoreboard();
    open_stream(0);
    rst_core_n = 1'b1;
    release_ns = $realtime;

    while (seq_ready !== 1'b1 && $realtime - release_ns < 2000.0) @(posedge clk_core);
    if (seq_ready !== 1'b1) fail("seq_ready did not rise after the core reset");
    while ((status_commit_busy || !busy_seen) && $realtime - release_ns < 2000.0) @(posedge clk_reg);
    polling = 1'b0;
    wait (poll_done);
    if (!busy_seen) fail("COMMIT_BUSY never read 1 while the settings were delivered again");
    if (clip_probe_ns > 0.0) fail("no CLIP_COUNT read at the fourth clk_reg edge after the core reset");
    read_status();
    if (status_blocks != 0) fail($sformatf("BLOCKS reads %0d after the core reset", status_blocks));
    reg_expect(ADDR_THRESHOLD1, stale_threshold, "pending THRESHOLD1 kept through the core reset");
    expect_copies(values, 1'b1, "committed copy kept through the core reset");
    require_constant_settings();

    // CLIP_COUNT reads 0 until the first block after the reset has its counts held
    start_clip_monitor();

    // Credits returned during the reset must have been counted
    wait (expected_next >= 100);
    audit_credits();
    wait_drained(15000.0);
    stop_clip_monitor();
    expect_clip_all_seen();
  endtask

  task automatic run_reset_dac();
    time_limit_ns = 20000.0;
    power_up();
    begin_case("workload", 4);
    start_stream(0);
    fork
      follow_settings();
    join_none
    wait (expected_next >= BLOCK_WORDS + 200);
    @(negedge clk_dac);
    rst_dac_n = 1'b0;
    resync_pending = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk_dac);
    @(negedge clk_dac);
    rst_dac_n = 1'b1;
    wait (expected_next >= 2 * BLOCK_WORDS + 50);
    audit_credits();
    wait_drained(15000.0);
  endtask

  // Called at a falling edge of clk_reg. The probe request goes out during the reset, so it is on the
  // port in the first cycle after the release.
  task automatic pulse_register_reset(input logic [4:0] address, input logic [31:0] expected, input string what);
    rst_reg_n = 1'b0;
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk_reg);
        @(negedge clk_reg);
        rst_reg_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES - 2) @(posedge clk_reg);
        reg_expect(address, expected, what);
      end
    join
  endtask

  task automatic run_reset_reg();
    logic [31:0] values [4];
    real update_ns;
    time_limit_ns = 20000.0;
    power_up();
    begin_case("gap", 0);
    require_constant_settings();
    load_clip_counts();
    start_stream(10);
    credit_percent = 80;
    wait_blocks_started(1);

    // Reset while a write waits for its acknowledge
    fork
      reg_put(ADDR_THRESHOLD2, 32'h0001_2345);
      begin
        wait (host_busy);
        @(posedge clk_reg);
        @(negedge clk_reg);
        pulse_register_reset(ADDR_THRESHOLD2, THRESHOLD_RESET, "first request after the register reset");
      end
    join
    wait_commit_done(2000.0);
    for (int a = 0; a < 32; a++)
      if (5'(a) != ADDR_STATUS) reg_expect(5'(a), reset_value(5'(a)), "after the register reset");

    // Reset while a delivery of the running settings is in progress
    block_values(0, values);
    write_pending(values);
    reg_put(ADDR_COMMIT, $urandom);
    @(negedge clk_reg);
    pulse_register_reset(ADDR_COMMITTED1, THRESHOLD_RESET, "first request after a register reset in a delivery");
    wait_commit_done(2000.0);
    expect_copies('{THRESHOLD_RESET, THRESHOLD_RESET, THRESHOLD_RESET, GAIN_RESET}, 1'b1, "committed copy after the register reset");
    reg_put(ADDR_THRESHOLD3, 32'h0004_0001);
    reg_expect(ADDR_THRESHOLD3, 32'h0004_0001, "pending write after the register reset");
    read_status();
    if (status_blocks < 1) fail("BLOCKS was cleared by the register reset");

    // Resets with a CLIP_COUNT read waiting: one over the update of block 0, whose counts must show at
    // once, and one between the updates of blocks 1 and 2, which must keep block 1's
    update_ns = core_edge_time(clip_start[0] + CLIP_CYCLES);
    clip_register_reset(next_reg_edge(update_ns) - 4.5 * REG_PERIOD_NS, "first request after a register reset over an update");
    wait (clip_known > 1);
    update_ns = core_edge_time(clip_start[1] + CLIP_CYCLES);
    clip_register_reset(next_reg_edge(update_ns) + 49.5 * REG_PERIOD_NS, "first request after a register reset between updates");
    wait_drained(15000.0);
  endtask

  task automatic run_reset_all();
    logic [31:0] values [4];
    time_limit_ns = 15000.0;
    load_case("gap", 0);
    start_scoreboard();

    // Every reset at once from the simulator's initial state, before the first clock
    // edge. The design's own assertions only hold once a reset has acted, so the
    // arbitrary state is not clocked before that.
    #0.1;
    rst_core_n = 1'b0;
    rst_dac_n = 1'b0;
    rst_reg_n = 1'b0;
    // Each release at the first falling edge of its clock after 8 periods
    fork
      begin
        #(RESET_CYCLES * core_period_ns);
        @(negedge clk_core);
        open_stream(0);
        rst_core_n = 1'b1;
      end
      begin
        #(RESET_CYCLES * DAC_PERIOD_NS);
        @(negedge clk_dac);
        rst_dac_n = 1'b1;
        receiver_on = 1'b1;
      end
      begin
        #(RESET_CYCLES * REG_PERIOD_NS);
        @(negedge clk_reg);
        rst_reg_n = 1'b1;
        port_checks_on = 1'b1;
      end
      begin
        repeat (RESET_CYCLES - 2) @(posedge clk_reg);
        reg_expect(ADDR_ID, ID_VALUE, "first request after all resets");
      end
    join
    last_progress_ns = $realtime;
    for (int r = 0; r < 4; r++) begin
      reg_expect(5'(ADDR_THRESHOLD1 + r), reset_value(5'(ADDR_THRESHOLD1 + r)), "after all resets");
      reg_expect(5'(ADDR_COMMITTED1 + r), reset_value(5'(ADDR_COMMITTED1 + r)), "after all resets");
    end
    commit_block_settings(0);
    block_values(0, values);
    expect_copies(values, 1'b1, "committed copy");
    fork
      follow_settings();
    join_none
    wait_drained(10000.0);
  endtask

  // Step block, appended to a case
  // Band 1 carries one large sample and then two small ones. With the large one at tap 2, lane 1
  // of the composite is -23763, the largest magnitude in the block, and the interpolator's sum for
  // it lies only 2 above its rounding step, so a sum that comes out 4 short reads -23764. The
  // thresholds leave the true peak an excess of 8, which gives a clip error of 0 at gain 0xFF, so
  // the block must come out unchanged. An excess of 9 gives an error of 1 and changes 22 samples.
  localparam int STEP_POSITION = 500;
  localparam logic [31:0] STEP_THRESHOLD = 32'd23755;
  localparam logic [31:0] STEP_GAIN = 32'h0000_00FF;
  localparam logic [2:0][31:0] STEP_SAMPLES = {32'h0002_0005, 32'hFFFD_0002, 32'h5F60_DDA0};

  // Its clip counts, from the reference model: the one peak, in pass 1 and in pass 3
  localparam logic [31:0] STEP_CLIP_COUNT = 32'h0001_0001;

  task automatic append_step_block();
    int block;
    int first;
    block = case_blocks;
    if (block >= MAX_BLOCKS) begin
      fail($sformatf("case %s has no room for the step block", case_name));
      finish_run();
    end
    for (int i = 0; i < BLOCK_SETS; i++) input_sets[block * BLOCK_SETS + i] = '0;
    for (int i = 0; i < 3; i++) input_sets[block * BLOCK_SETS + STEP_POSITION + i][63:32] = STEP_SAMPLES[i];
    for (int r = 0; r < 3; r++) case_settings[4 * block + r] = STEP_THRESHOLD;
    case_settings[4 * block + 3] = STEP_GAIN;
    clip_words[block] = STEP_CLIP_COUNT;

    // The output is the input 12 positions late, and its first 12 come from the case's closing zero block
    first = block * BLOCK_SETS - 12;
    for (int k = 0; k < BLOCK_WORDS; k++)
      expected_words[block * BLOCK_WORDS + k] = {k == 0, input_sets[first + 2 * k + 1], input_sets[first + 2 * k]};
    case_blocks++;
    feed_blocks = case_blocks;
    expected_total = feed_blocks * BLOCK_WORDS;
  endtask

  task automatic run_plain(input string name, input bit step_block, input bit clip_reads);
    time_limit_ns = 30000.0;
    power_up();
    begin_case(name, 0);
    if (clip_reads) load_clip_counts();
    if (step_block) append_step_block();
    credit_percent = 80;
    if (clip_reads) start_clip_monitor();
    start_stream(10);
    fork
      follow_settings();
    join_none
    wait_drained(25000.0);
    if (clip_reads) begin
      stop_clip_monitor();
      expect_clip_all_seen();
    end
  endtask

  task automatic run_gap();
    real latency;
    real second_latency;
    real third_latency;
    real minimum;
    real start_ns;
    longint start;
    longint min_start;
    real sample_ns;
    time_limit_ns = 20000.0;
    power_up();
    begin_case("gap", 0);
    if (feed_blocks < 3) fail("gap case needs three blocks");
    load_clip_counts();
    for (int b = 1; b < 3; b++)
      if (clip_words[b][15:0] == clip_words[b - 1][15:0] || clip_words[b][31:16] == clip_words[b - 1][31:16]) begin
        fail($sformatf("case gap: block %0d must differ from the block before in both counts", b));
        finish_run();
      end
    start_stream(0);
    seq_count = BLOCK_SETS;

    // The block must drain in full with no input after it
    wait (block_accepted_ns[0] > 0.0);
    while (expected_next < BLOCK_WORDS && $realtime - block_accepted_ns[0] < 2.0 * BLOCK_LATENCY_MAX_NS) @(posedge clk_dac);
    if (expected_next < BLOCK_WORDS) begin
      fail($sformatf("only %0d words of the block drained with no later input", expected_next));
      return;
    end
    latency = block_arrival_ns[0] - block_accepted_ns[0];
    $display("FIGURE block_latency_ns %0.1f", latency);
    minimum = 3.0 * BLOCK_SETS * core_period_ns;
    if (latency > BLOCK_LATENCY_MAX_NS || latency < minimum)
      fail($sformatf("block latency %0.1f ns outside %0.1f to %0.1f ns", latency, minimum, BLOCK_LATENCY_MAX_NS));
    #500;
    read_status();
    if (status_blocks != 1 || status_engine_busy) fail("engine not idle after the only block");
    read_clip_count("CLIP_COUNT after the only block");

    // Same latency for the next block after the idle time, with its last sample set two cycles
    // later in the frame. Its start is placed so that a clk_reg edge falls in the clk_core cycle
    // after its edge S+3088, where a CLIP_COUNT read must show its counts.
    if (settings_change(1)) commit_block_settings(1);
    @(negedge clk_core);
    min_start = core_cycles + BLOCK_SETS + 64 + START_FRAME;
    start = place_at_phase(1, min_start, int'((block_accepted_cycle[0] + 2) % 4), CLIP_CYCLES + 1, sample_ns);
    seq_count = 2 * BLOCK_SETS;
    start_ns = $realtime;
    expect_clip_at(sample_ns, clip_words[1], "sampling edge in the clk_core cycle after S+3088 of block 1");
    check_placed_phase(1, start);
    while (block_arrival_ns[1] == 0.0 && $realtime - start_ns < 2.0 * BLOCK_LATENCY_MAX_NS) @(posedge clk_dac);
    second_latency = block_arrival_ns[1] - block_accepted_ns[1];
    if (second_latency - latency > DAC_PERIOD_NS + 0.01 || latency - second_latency > DAC_PERIOD_NS + 0.01)
      fail($sformatf("block latency moved from %0.1f to %0.1f ns", latency, second_latency));

    // The third block starts at once while the second still drains, so it takes another set for
    // its result. Its last sample set comes at the first block's point of the frame, two cycles
    // from the second block's, so that the two holds differ. A clk_reg edge falls in the clk_core
    // cycle before its edge S+3088, where the second block's counts must still show.
    credit_hold = 1'b1;
    if (settings_change(2)) commit_block_settings(2);
    @(negedge clk_core);
    min_start = core_cycles + BLOCK_SETS + 64 + START_FRAME;
    if (min_start < start + BUSY_CYCLES + START_FRAME) min_start = start + BUSY_CYCLES + START_FRAME;
    start = place_at_phase(2, min_start, int'(block_accepted_cycle[0] % 4), CLIP_CYCLES, sample_ns);
    seq_count = 3 * BLOCK_SETS;
    wait (block_accepted_ns[2] > 0.0);
    credit_hold = 1'b0;
    expect_clip_at(sample_ns, clip_words[1], "sampling edge in the clk_core cycle before S+3088 of block 2");
    check_placed_phase(2, start);
    wait_drained(6000.0);
    third_latency = block_arrival_ns[2] - block_accepted_ns[2];
    if (third_latency - latency > DAC_PERIOD_NS + 0.01 || latency - third_latency > DAC_PERIOD_NS + 0.01)
      fail($sformatf("latency of a block that started while another drained is %0.1f ns, not %0.1f ns",
                     third_latency, latency));
  endtask

  task automatic run_deadlock();
    real start_ns;
    time_limit_ns = 40000.0;
    stall_limit_ns = 20000.0;
    power_up();
    begin_case("stalls", 0);
    if (feed_blocks < 5) fail("deadlock run needs five blocks");
    credit_hold = 1'b1;
    start_stream(0);

    // Hold credits until every buffer set is taken and the engine stands
    start_ns = $realtime;
    read_status();
    while (!(seq_blocked_cycles > 200 && !status_engine_busy && status_blocks >= 2) && $realtime - start_ns < 15000.0)
      read_status();
    if ($realtime - start_ns >= 15000.0) fail("the sequencer and the engine never stopped while credits were withheld");
    #300;
    if (receiver_fill != RECEIVER_PLACES)
      fail($sformatf("%0d words arrived while credits were withheld, expected %0d", receiver_fill, RECEIVER_PLACES));
    credit_hold = 1'b0;
    follow_settings();
    wait_drained(20000.0);
  endtask

  // Core reset swept over each clk_core cycle of a delivery, then the register reset over each clk_reg cycle
  task automatic run_reset_sweep();
    longint seen_cycle;
    longint done_cycle;
    int window;
    real start_ns;
    time_limit_ns = 40000.0;
    power_up();
    wait_commit_done(2000.0);

    // The delivery runs from the edge that sees COMMIT to the last STATUS capture that shows it busy
    reg_put(ADDR_COMMIT, $urandom);
    seen_cycle = core_cycles - longint'(REG_PERIOD_NS / core_period_ns);
    done_cycle = core_cycles;
    read_status();
    while (status_commit_busy) begin
      done_cycle = core_cycles;
      read_status();
    end
    window = int'(done_cycle - seen_cycle) + 2;
    if (window > 120) window = 120;
    $display("sweeping the core reset over %0d cycles of a delivery", window);

    for (int offset = 0; offset < window; offset++) begin
      reg_put(ADDR_THRESHOLD1, 32'h0001_0000 + offset);
      fork
        reg_put(ADDR_COMMIT, $urandom);
        begin
          @(posedge clk_reg);
          repeat (offset) @(posedge clk_core);
          @(negedge clk_core);
          rst_core_n = 1'b0;
          repeat (RESET_CYCLES) @(posedge clk_core);
          @(negedge clk_core);
          rst_core_n = 1'b1;
        end
      join
      start_ns = $realtime;
      while (seq_ready !== 1'b1 && $realtime - start_ns < 2000.0) @(posedge clk_core);
      if (seq_ready !== 1'b1) fail($sformatf("seq_ready stayed low after a core reset at offset %0d", offset));
      wait_commit_done(2000.0);
      if (status_blocks != 0) fail("BLOCKS not cleared by the core reset");
      reg_expect(ADDR_COMMITTED1, 32'h0001_0000 + offset, $sformatf("committed copy, core reset at offset %0d", offset));
    end

    window = int'(window * core_period_ns / REG_PERIOD_NS) + 3;
    for (int offset = 1; offset < window; offset++) begin
      reg_put(ADDR_THRESHOLD2, 32'h0002_0000 + offset);
      fork
        reg_put(ADDR_COMMIT, $urandom);
        begin
          repeat (offset + 1) @(negedge clk_reg);
          pulse_register_reset(ADDR_THRESHOLD2, THRESHOLD_RESET, $sformatf("first request after a register reset at offset %0d", offset));
        end
      join
      wait_commit_done(2000.0);
      reg_expect(ADDR_COMMITTED2, THRESHOLD_RESET, $sformatf("committed copy, register reset at offset %0d", offset));
    end

    // The data path must still run exactly
    begin_case("gap", 1);
    start_stream(0);
    wait_drained(6000.0);
  endtask

  // Placed STATUS reads
  // The bench's clocks are fixed, so a block start can be chosen such that a clk_reg edge falls in a
  // given clk_core cycle after it. That edge is where the ENGINE_BUSY and BLOCKS synchronisers sample
  // the core for a read taken two clk_reg edges later.
  function automatic real core_edge_time(input longint cycle);
    real period;
    period = (core_edge_ns - core_release_ns) / real'(core_edge_cycle - core_release_cycle);
    return core_edge_ns + real'(cycle - core_edge_cycle) * period;
  endfunction

  // The first block start edge from min_start on for which a clk_reg edge falls in the clk_core
  // cycle that ends offset edges after the start, clear of both clk_core edges
  function automatic longint placed_start(input longint min_start, input longint offset, output real sample_ns);
    longint start;
    real cycle_end;
    real cycle_begin;
    real reg_edge;
    start = core_release_cycle + START_FRAME * ((min_start - core_release_cycle + START_FRAME - 1) / START_FRAME);
    for (int tries = 0; tries < 1000; tries++) begin
      cycle_end = core_edge_time(start + offset);
      cycle_begin = core_edge_time(start + offset - 1);
      reg_edge = reg_edge_ns + REG_PERIOD_NS * $ceil((cycle_begin + EDGE_CLEARANCE_NS - reg_edge_ns) / REG_PERIOD_NS);
      if (reg_edge <= cycle_end - EDGE_CLEARANCE_NS) begin
        sample_ns = reg_edge;
        return start;
      end
      start += START_FRAME;
    end
    fail("no block start places a clk_reg edge in the cycle asked for");
    sample_ns = 0.0;
    return start;
  endfunction

  // The block's last sample set is accepted START_DELAY edges before the start, at its earliest
  task automatic place_block(input int block, input longint start);
    last_set_cycle[block] = start - START_DELAY;
  endtask

  task automatic check_placed(input int block, input longint start);
    if (block_accepted_cycle[block] != start - START_DELAY)
      fail($sformatf("block %0d: last sample set accepted at edge %0d instead of %0d", block,
                     block_accepted_cycle[block], start - START_DELAY));
  endtask

  // The request goes out at the falling edge 15 ns after the sampling edge and is taken at the next
  // rising edge, two edges after the sampling one.
  task automatic expect_status_at(input real sample_ns, input bit busy, input int blocks, input string what);
    if ($realtime > sample_ns + 0.5 * REG_PERIOD_NS) begin
      fail($sformatf("%s: the bench came too late for the placed STATUS read", what));
      return;
    end
    #(sample_ns + 0.6 * REG_PERIOD_NS - $realtime);
    if (host_busy) fail($sformatf("%s: the register host is busy", what));
    read_status();
    if (reg_ack_cycles != 2) fail($sformatf("%s: STATUS read acknowledged after %0d cycles, not 2", what, reg_ack_cycles));
    if (status_engine_busy != busy || status_blocks != blocks)
      fail($sformatf("%s: STATUS shows ENGINE_BUSY %b and BLOCKS %0d, expected %b and %0d", what,
                     status_engine_busy, status_blocks, busy, blocks));
  endtask

  // ENGINE_BUSY and BLOCKS around the edges at which they change
  localparam int EDGE_ROUNDS = 4;
  localparam int ROUND_OFFSET [EDGE_ROUNDS] = '{1, 2, 3, BUSY_CYCLES + 1};
  localparam bit ROUND_BUSY [EDGE_ROUNDS] = '{1'b0, 1'b1, 1'b1, 1'b0};
  localparam int ROUND_BLOCKS [EDGE_ROUNDS] = '{3, 4, 6, 7};

  task automatic run_status_edges();
    longint start;
    longint min_start;
    longint free_from;
    real sample_ns;
    time_limit_ns = 35000.0;
    power_up();
    begin_case("workload", 7);
    require_constant_settings();

    // Blocks 0 to 2 back to back, then the engine stops. Here the third block's result goes to set 2,
    // so ENGINE_BUSY in its last cycle rests on that set's working state. A block's start leaves
    // time to stream its other sample sets.
    start = placed_start(core_cycles + BLOCK_SETS + 64, 2 * BLOCK_CYCLES + BUSY_CYCLES, sample_ns);
    place_block(0, start);
    start_stream(0);
    seq_count = 3 * BLOCK_SETS;
    expect_status_at(sample_ns, 1'b1, 3, "last clk_core cycle of ENGINE_BUSY");
    check_placed(0, start);
    free_from = start + 2 * BLOCK_CYCLES + BUSY_CYCLES + START_FRAME;

    // One block at a time, each started once the one before has left the engine
    for (int round = 0; round < EDGE_ROUNDS; round++) begin
      min_start = core_cycles + BLOCK_SETS + 64;
      if (min_start < free_from) min_start = free_from;
      start = placed_start(min_start, ROUND_OFFSET[round], sample_ns);
      place_block(3 + round, start);
      @(negedge clk_core);
      seq_count = (4 + round) * BLOCK_SETS;
      expect_status_at(sample_ns, ROUND_BUSY[round], ROUND_BLOCKS[round],
                       $sformatf("clk_core cycle %0d after a block start", ROUND_OFFSET[round]));
      check_placed(3 + round, start);
      free_from = start + BUSY_CYCLES + START_FRAME;
    end

    // A STATUS read waiting when the register side leaves reset reads 0; the next one reads the core
    @(negedge clk_reg);
    pulse_register_reset(ADDR_STATUS, '0, "STATUS read in the first cycle after the register reset");
    read_status();
    if (status_blocks != 7) fail($sformatf("second STATUS read after the register reset shows BLOCKS %0d", status_blocks));
    wait_drained(8000.0);
  endtask

  // Register requests against a delivery and against a core reset
  task automatic run_settings_meet();
    logic [31:0] values [4];
    logic [31:0] written;
    time_limit_ns = 20000.0;
    power_up();
    load_case("gap", 1);
    start_scoreboard();
    wait_commit_done(2000.0);

    // Each register read in the cycle after its write, with reg_req held high between them
    for (int r = 0; r < 4; r++) begin
      written = $urandom;
      reg_put(5'(ADDR_THRESHOLD1 + r), written);
      reg_expect(5'(ADDR_THRESHOLD1 + r), written & field_mask(r), "read in the cycle after its write");
      if (reg_ack_cycles != 2) fail($sformatf("read after a write acknowledged after %0d cycles", reg_ack_cycles));
    end

    // STATUS and the committed copy read right after a COMMIT
    write_pending('{32'h0001_2345, 32'h0002_3456, 32'h0003_4567, 32'h0000_0042});
    reg_put(ADDR_COMMIT, $urandom);
    read_status();
    if (!status_commit_busy) fail("STATUS read right after a COMMIT shows COMMIT_BUSY low");
    expect_copies('{32'h0001_2345, 32'h0002_3456, 32'h0003_4567, 32'h0000_0042}, 1'b1, "committed copy read during its delivery");
    wait_commit_done(2000.0);

    // Pending writes while a delivery runs. The delivery carries the copy taken at the COMMIT, and
    // STATUS still shows it busy after the writes.
    block_values(0, values);
    write_pending(values);
    reg_put(ADDR_COMMIT, $urandom);
    reg_put(ADDR_THRESHOLD1, THRESHOLD_RESET);
    reg_put(ADDR_GAIN, 32'h0000_0001);
    read_status();
    if (!status_commit_busy) fail("the delivery ended before the pending writes, so they did not meet it");
    wait_commit_done(2000.0);
    expect_copies(values, 1'b1, "committed copy after pending writes during its delivery");
    reg_expect(ADDR_THRESHOLD1, THRESHOLD_RESET, "pending THRESHOLD1 written during a delivery");
    reg_expect(ADDR_GAIN, 32'h0000_0001, "pending GAIN written during a delivery");

    // The block runs with the committed copy
    start_stream(0);
    wait_drained(6000.0);

    // A COMMIT while the core is in reset is acknowledged while the core is still held in reset, and
    // the first block after the reset uses its copy.
    @(negedge clk_core);
    rst_core_n = 1'b0;
    seq_enable = 1'b0;
    load_case("engine", 1);
    start_scoreboard();
    block_values(0, values);
    repeat (4) @(posedge clk_reg);
    write_pending(values);
    read_status();
    if (!status_commit_busy || status_engine_busy || status_blocks != 0)
      fail("STATUS during the core reset does not show COMMIT_BUSY alone");
    fork
      reg_put(ADDR_COMMIT, $urandom);
      begin
        repeat (16) @(posedge clk_reg);
        if (host_busy) fail("COMMIT during the core reset not acknowledged within 16 clk_reg cycles");
        @(negedge clk_core);
        open_stream(0);
        rst_core_n = 1'b1;
      end
    join
    wait_commit_done(2000.0);
    if (status_blocks != 0) fail("a block started before the COMMIT made during the core reset arrived");
    expect_copies(values, 1'b1, "committed copy of a COMMIT during the core reset");
    wait_drained(6000.0);
  endtask

  // Credits during a DAC reset, and a DAC reset with the end of one block and the start of the next
  // in the output FIFO
  task automatic run_dac_reset_edges();
    time_limit_ns = 25000.0;
    power_up();
    begin_case("workload", 5);
    require_constant_settings();

    // Results pile up behind withheld credits. Credits then come back once every four clk_dac
    // cycles, so the FIFO stays full and block 1's drain begins while block 0's last words wait.
    // The reset loses the rest of block 0 only, and block 1 follows from its word 0.
    credit_hold = 1'b1;
    start_stream(0);
    wait_blocks_started(3);
    #200;
    credit_every = 4;
    credit_hold = 1'b0;
    wait (expected_next >= BLOCK_WORDS - 4);

    // dac_credit stays high on every edge of the reset but the last
    @(negedge clk_dac);
    rst_dac_n = 1'b0;
    credit_flood = 1'b1;
    resync_pending = 1'b1;
    resync_block = 1;
    repeat (RESET_CYCLES - 1) @(posedge clk_dac);
    @(negedge clk_dac);
    credit_flood = 1'b0;
    @(posedge clk_dac);
    @(negedge clk_dac);
    rst_dac_n = 1'b1;
    credit_every = 1;

    // The count restarted at 16 and took none of the credits returned during the reset
    wait (expected_next >= 2 * BLOCK_WORDS + 100);
    audit_credits();
    wait_drained(15000.0);
  endtask

  // Resets released in either order, with the sequencer offering data throughout
  task automatic run_reset_order();
    real release_ns;
    time_limit_ns = 25000.0;
    load_case("reset_order", 0);
    start_scoreboard();
    for (int r = 0; r < 4; r++)
      if (block_setting(0, r) != reset_value(5'(ADDR_THRESHOLD1 + r))) begin
        fail("case reset_order must start with the reset values of the settings");
        finish_run();
      end

    // All three from the start, the core released first and the register side last. seq_ready must
    // wait for the register side.
    #0.1;
    rst_core_n = 1'b0;
    rst_dac_n = 1'b0;
    rst_reg_n = 1'b0;
    fork
      begin
        #(RESET_CYCLES * core_period_ns);
        @(negedge clk_core);
        open_stream(50);
        rst_core_n = 1'b1;
      end
      begin
        #(30 * DAC_PERIOD_NS);
        @(negedge clk_dac);
        rst_dac_n = 1'b1;
        receiver_on = 1'b1;
      end
      begin
        #(8 * REG_PERIOD_NS + 100.0);
        @(negedge clk_reg);
        rst_reg_n = 1'b1;
        port_checks_on = 1'b1;
      end
      begin
        wait (rst_core_n === 1'b1);
        while (rst_reg_n !== 1'b1) begin
          @(posedge clk_core);
          if (seq_ready !== 1'b0) fail("seq_ready rose before rst_reg_n was released");
        end
      end
      begin
        repeat (RESET_CYCLES - 2) @(posedge clk_reg);
        reg_expect(ADDR_ID, ID_VALUE, "first request after the register reset, released last");
      end
    join
    last_progress_ns = $realtime;
    follow_settings();
    wait (expected_next >= 32);

    // All three again in mid-traffic, the register side released first and the core last. The
    // sequencer keeps offering its sample sets through the core reset.
    @(negedge clk_core);
    rst_core_n = 1'b0;
    rst_dac_n = 1'b0;
    rst_reg_n = 1'b0;
    seq_gap_percent = 0;
    fork
      begin
        #(8 * REG_PERIOD_NS);
        @(negedge clk_reg);
        rst_reg_n = 1'b1;
      end
      begin
        #(8 * REG_PERIOD_NS + 20 * DAC_PERIOD_NS);
        @(negedge clk_dac);
        rst_dac_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES - 2) @(posedge clk_reg);
        reg_expect(ADDR_COMMITTED1, THRESHOLD_RESET, "first request after the register reset, released first");
        repeat (4) @(posedge clk_reg);
        read_status();
        if (!status_commit_busy || status_engine_busy || status_blocks != 0)
          fail($sformatf("STATUS during the core reset: COMMIT_BUSY %b, ENGINE_BUSY %b, BLOCKS %0d",
                         status_commit_busy, status_engine_busy, status_blocks));
        @(negedge clk_core);
        if (seq_valid !== 1'b1) fail("the sequencer had no sample set to offer during the core reset");
        load_case("reset_order", 0);
        start_scoreboard();
        open_stream(50);
        rst_core_n = 1'b1;
        release_ns = $realtime;
      end
    join
    while (seq_ready !== 1'b1 && $realtime - release_ns < 2000.0) @(posedge clk_core);
    if (seq_ready !== 1'b1) fail("seq_ready did not rise after the core reset, released last");
    follow_settings();
    wait_drained(15000.0);
  endtask

  // Counts of the workload against the model, read back to back, with writes that must change nothing
  task automatic run_clip_counts();
    time_limit_ns = 30000.0;
    power_up();
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_CLIP_COUNT, '0, "CLIP_COUNT after the resets");
    reg_put(ADDR_CLIP_COUNT, 32'h0123_4567);
    reg_expect(ADDR_CLIP_COUNT, '0, "CLIP_COUNT after a write");
    begin_case("workload", 0);
    require_constant_settings();
    load_clip_counts();
    for (int b = 0; b < feed_blocks; b++) last_set_hold[b] = b % 3;
    clip_writes = 1'b1;
    start_clip_monitor();
    start_stream(0);
    wait_drained(25000.0);
    stop_clip_monitor();
    expect_clip_all_seen();
    reg_expect(ADDR_ID, ID_VALUE, "ID at the end");
  endtask

  // Counts of the seam case. Settings for a block are committed once the block before it has started,
  // between the reads.
  task automatic run_clip_joined();
    int next;
    time_limit_ns = 25000.0;
    power_up();
    begin_case("seampeak", 0);
    load_clip_counts();
    start_clip_monitor();
    start_stream(0);
    next = 1;
    while (next < feed_blocks) begin
      if (!settings_change(next)) next++;
      else if (clip_known >= next && $realtime > clip_start_ns[next - 1] + 50.0) begin
        stop_clip_monitor();
        commit_block_settings(next);
        start_clip_monitor();
        next++;
      end else #100;
    end
    wait_drained(20000.0);
    stop_clip_monitor();
    expect_clip_all_seen();
  endtask

  // Reads in every clk_reg cycle around an update. Each round starts one block with the engine idle,
  // placed so that a clk_reg edge falls in the clk_core cycle before edge S+3088 (old counts) or in
  // the cycle after it (new counts). The reads of the two rounds lie on opposite clk_reg edges.
  localparam int CLIP_ROUNDS = 2;

  task automatic run_clip_edges();
    longint start;
    longint min_start;
    longint free_from;
    real sample_ns;
    time_limit_ns = 15000.0;
    power_up();
    begin_case("workload", 1 + CLIP_ROUNDS);
    require_constant_settings();
    load_clip_counts();
    for (int b = 0; b <= CLIP_ROUNDS; b++)
      if (clip_words[b][15:0] == (b > 0 ? clip_words[b - 1][15:0] : 16'h0)
          || clip_words[b][31:16] == (b > 0 ? clip_words[b - 1][31:16] : 16'h0)) begin
        fail($sformatf("case workload: block %0d must differ from the block before in both counts", b));
        finish_run();
      end
    start_clip_monitor();
    start_stream(0);
    seq_count = BLOCK_SETS;
    wait (clip_known > 0);
    free_from = clip_start[0] + BUSY_CYCLES + START_FRAME;

    for (int round = 1; round <= CLIP_ROUNDS; round++) begin
      min_start = core_cycles + BLOCK_SETS + 64;
      if (min_start < free_from) min_start = free_from;
      start = placed_start(min_start, CLIP_CYCLES + round - 1, sample_ns);
      place_block(round, start);
      @(negedge clk_core);
      seq_count = (round + 1) * BLOCK_SETS;
      clip_target_ns = sample_ns;
      expect_clip_target(round == 1 ? clip_words[0] : clip_words[round],
                         round == 1 ? "sampling edge in the cycle before S+3088" : "sampling edge in the cycle after S+3088");
      check_placed(round, start);
      if (clip_start[round] != start) fail($sformatf("block %0d: predicted start %0d, placed %0d", round, clip_start[round], start));
      free_from = start + BUSY_CYCLES + START_FRAME;
      #(10 * REG_PERIOD_NS);
    end
    wait_drained(6000.0);
    stop_clip_monitor();
    expect_clip_all_seen();
  endtask

  // A core reset of minimum length at each clk_reg cycle around the update of block 1, in clk_core
  // edges from S+3088. Each sweep streams two blocks from position 0, so the counts before the update
  // are block 0's and not 0. A read waits for the first clk_reg edge after the release.
  localparam int CORE_SWEEP = 8;
  localparam int CORE_SWEEP_OFFSET [CORE_SWEEP] = '{-15, -1, 0, 1, 15, 30, 45, 60};

  task automatic run_clip_reset_core();
    longint assert_edge;
    real release_ns;
    time_limit_ns = 50000.0;
    power_up();
    begin_case("workload", 2);
    require_constant_settings();
    load_clip_counts();
    start_clip_monitor();
    start_stream(0);

    for (int sweep = 0; sweep < CORE_SWEEP; sweep++) begin
      wait (clip_known > 1);
      assert_edge = clip_start[1] + CLIP_CYCLES + CORE_SWEEP_OFFSET[sweep];
      release_ns = core_edge_time(assert_edge) + (0.5 + RESET_CYCLES) * core_period_ns;
      clip_target_ns = next_reg_edge(release_ns) - CLIP_READ_EDGES * REG_PERIOD_NS;
      while (core_cycles < assert_edge) @(posedge clk_core);
      @(negedge clk_core);
      rst_core_n = 1'b0;
      seq_enable = 1'b0;
      repeat (RESET_CYCLES) @(posedge clk_core);
      @(negedge clk_core);
      start_scoreboard();
      open_stream(0);
      rst_core_n = 1'b1;
      release_ns = next_reg_edge($realtime);
      wait (clip_target_ns < 0.0);
      if (clip_target_taken_ns < 0.0 || clip_target_taken_ns > release_ns + 0.01 || clip_target_taken_ns < release_ns - 0.01)
        fail($sformatf("core reset %0d edges after S+3088: no read taken at the first clk_reg edge after the release",
                       CORE_SWEEP_OFFSET[sweep]));
      clip_target_taken_ns = -1.0;
    end
    wait_drained(15000.0);
    stop_clip_monitor();
  endtask

  // A register reset of minimum length at each clk_reg cycle around an update, one per block of the
  // workload. The offsets count clk_reg cycles from the cycle in which the core takes the counts;
  // at -9 the update comes after the release and at -7 in the last cycle of the reset.
  localparam int REG_SWEEP = 9;
  localparam int REG_SWEEP_OFFSET [REG_SWEEP] = '{-9, -8, -7, -4, -1, 0, 1, 2, 4};

  task automatic run_clip_reset_reg();
    real update_ns;
    real assert_ns;
    real release_ns;
    time_limit_ns = 30000.0;
    power_up();
    begin_case("workload", 0);
    require_constant_settings();
    load_clip_counts();
    if (feed_blocks < REG_SWEEP) fail("case workload has too few blocks for the register reset sweep");
    start_clip_monitor();
    start_stream(0);

    for (int sweep = 0; sweep < REG_SWEEP && sweep < feed_blocks; sweep++) begin
      wait (clip_known > sweep);
      update_ns = core_edge_time(clip_start[sweep] + CLIP_CYCLES);
      assert_ns = next_reg_edge(update_ns) + (REG_SWEEP_OFFSET[sweep] - 0.5) * REG_PERIOD_NS;
      #(assert_ns - $realtime);
      rst_reg_n = 1'b0;
      repeat (RESET_CYCLES) @(posedge clk_reg);
      @(negedge clk_reg);
      rst_reg_n = 1'b1;
      release_ns = $realtime;
      clip_first_after_ns = -1.0;
      clip_reg_release_ns = release_ns;
      repeat (10) if (clip_first_after_ns < 0.0) @(posedge clk_reg);
      if (clip_first_after_ns < 0.0)
        fail($sformatf("register reset at offset %0d: no read after the release", REG_SWEEP_OFFSET[sweep]));
      else if (clip_first_after_ns > release_ns + 2.5 * REG_PERIOD_NS + 0.01)
        fail($sformatf("register reset at offset %0d: the read waiting at the release was taken %0.1f ns after it",
                       REG_SWEEP_OFFSET[sweep], clip_first_after_ns - release_ns));
    end
    wait_drained(25000.0);
    stop_clip_monitor();
    expect_clip_all_seen();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (test_name)
      "workload": run_workload();
      "stalls": run_stalls();
      "commit": run_commit();
      "reset_core": run_reset_core();
      "reset_dac": run_reset_dac();
      "reset_reg": run_reset_reg();
      "reset_all": run_reset_all();
      "fullscale": run_plain("fullscale", 1'b0, 1'b0);
      "seampeak": run_plain("seampeak", 1'b1, 1'b1);
      "gap": run_gap();
      "deadlock": run_deadlock();
      "reset_sweep": run_reset_sweep();
      "status_edges": run_status_edges();
      "settings_meet": run_settings_meet();
      "dac_reset_edges": run_dac_reset_edges();
      "reset_order": run_reset_order();
      "clip_counts": run_clip_counts();
      "clip_joined": run_clip_joined();
      "clip_edges": run_clip_edges();
      "clip_reset_core": run_clip_reset_core();
      "clip_reset_reg": run_clip_reset_reg();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
