// Scan shift through every chain of the netlist at once
`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = 50;
  localparam int RUN_LENGTH = 32;
  localparam int RANDOM_LENGTH = 600;
  localparam int PATTERN_LENGTH = 2 * RUN_LENGTH + RANDOM_LENGTH;
  localparam int MAX_CYCLES = 4096;
  localparam int MIN_FIT = 64;
  localparam real PERIOD_NS = 10.0;

  // Expected chains
  int expected_length [CHAINS];
  bit expected_inverted [CHAINS];
  int cycles;

  task automatic read_expectation();
    string path;
    int file;
    int chain;
    int chain_length;
    int chain_inverted;
    int rows;

    if (!$value$plusargs("expect=%s", path)) begin
      $fatal(1, "no +expect=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %0s", path);
    end
    rows = 0;
    while ($fscanf(file, "%d %d %d\n", chain, chain_length, chain_inverted) == 3) begin
      if (chain < 0 || chain >= CHAINS || chain_length < 1 || chain_length + PATTERN_LENGTH > MAX_CYCLES) begin
        $fatal(1, "bad line in %0s: chain %0d length %0d", path, chain, chain_length);
      end
      expected_length[chain] = chain_length;
      expected_inverted[chain] = chain_inverted[0];
      rows++;
    end
    $fclose(file);
    if (rows != CHAINS) begin
      $fatal(1, "%0s lists %0d chains, expected %0d", path, rows, CHAINS);
    end
  endtask

  // Device under test
  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic seq_ready;
  logic [255:0] dac_data;
  logic dac_valid;
  logic dac_block;
  logic reg_ack;
  logic [31:0] reg_rdata;

  cerredo_cfr dut (
    .clk_core   (clock),
    .clk_dac    (clock),
    .clk_reg    (clock),
    .rst_core_n (1'b1),
    .rst_dac_n  (1'b1),
    .rst_reg_n  (1'b1),
    .seq_data   (128'b0),
    .seq_valid  (1'b0),
    .seq_ready  (seq_ready),
    .dac_data   (dac_data),
    .dac_valid  (dac_valid),
    .dac_block  (dac_block),
    .dac_credit (1'b0),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (5'b0),
    .reg_wdata  (32'b0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Pattern: a run of ones, a run of zeros, then a 16-bit LFSR seeded per chain
  logic [CHAINS-1:0] driven [MAX_CYCLES];
  logic [CHAINS-1:0] captured [MAX_CYCLES];

  task automatic make_pattern();
    logic [15:0] lfsr;

    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hace1 ^ 16'(chain * 40503);
      if (lfsr == 16'h0) begin
        lfsr = 16'h1;
      end
      for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
        if (cycle < RUN_LENGTH) begin
          driven[cycle][chain] = 1'b1;
        end else if (cycle < 2 * RUN_LENGTH) begin
          driven[cycle][chain] = 1'b0;
        end else begin
          driven[cycle][chain] = lfsr[0];
          lfsr = lfsr[0] ? (lfsr >> 1) ^ 16'hb400 : lfsr >> 1;
        end
      end
    end
  endtask

  // Comparison of one chain's output with its input delayed by a given length
  int wrong;
  int unknown;
  int compared;

  function automatic void compare(int chain, int delay, bit invert, bit stop_at_first);
    logic observed;
    logic expected;

    wrong = 0;
    unknown = 0;
    compared = 0;
    for (int cycle = delay - 1; cycle < cycles; cycle++) begin
      observed = captured[cycle][chain];
      expected = driven[cycle - delay + 1][chain] ^ invert;
      compared++;
      if (observed !== 1'b0 && observed !== 1'b1) begin
        unknown++;
      end else if (observed !== expected) begin
        wrong++;
      end
      if (stop_at_first && wrong + unknown > 0) begin
        return;
      end
    end
  endfunction

  // Shift
  initial begin
    int longest;
    int failures;
    int fit_length;
    bit fit_inverted;
    bit fit_found;

    read_expectation();
    make_pattern();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (expected_length[chain] > longest) begin
        longest = expected_length[chain];
      end
    end
    cycles = PATTERN_LENGTH + longest - 1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = driven[cycle];
      #(PERIOD_NS / 4.0);
      clock = 1'b1;
      #(PERIOD_NS / 2.0);
      clock = 1'b0;
      #(PERIOD_NS / 4.0);
      captured[cycle] = scan_out;
    end

    // Verdicts
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compare(chain, expected_length[chain], expected_inverted[chain], 1'b0);
      if (wrong == 0 && unknown == 0) begin
        $display("chain %2d PASS length %0d inverted %0d, %0d bits compared",
                 chain, expected_length[chain], expected_inverted[chain], compared);
      end else begin
        failures++;
        fit_found = 1'b0;
        for (int delay = 1; delay <= cycles - MIN_FIT && !fit_found; delay++) begin
          for (int invert = 0; invert < 2 && !fit_found; invert++) begin
            compare(chain, delay, invert[0], 1'b1);
            if (wrong == 0 && unknown == 0) begin
              fit_found = 1'b1;
              fit_length = delay;
              fit_inverted = invert[0];
            end
          end
        end
        compare(chain, expected_length[chain], expected_inverted[chain], 1'b0);
        if (fit_found) begin
          $display("chain %2d FAIL length %0d inverted %0d: %0d wrong and %0d unknown of %0d bits; output fits length %0d inverted %0d",
                   chain, expected_length[chain], expected_inverted[chain], wrong, unknown, compared, fit_length, fit_inverted);
        end else begin
          $display("chain %2d FAIL length %0d inverted %0d: %0d wrong and %0d unknown of %0d bits; output fits no length",
                   chain, expected_length[chain], expected_inverted[chain], wrong, unknown, compared);
        end
      end
    end

    if (failures == 0) begin
      $display("SCAN FLUSH PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
      $finish;
    end
    $fatal(1, "SCAN FLUSH FAIL: %0d of %0d chains", failures, CHAINS);
  end

endmodule
