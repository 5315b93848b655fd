// Four-state check that no control output of cerredo_cfr is unknown once the resets are out
`timescale 1ns / 1ps

module cerredo_cfr_xcheck_tb;

  localparam real CORE_PERIOD_NS = 0.666;
  localparam real DAC_PERIOD_NS = 1.0;
  localparam real REG_PERIOD_NS = 10.0;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 4;
  localparam int RUN_CYCLES = 70;

  // Clocks
  logic clk_core = 1'b0;
  logic clk_dac = 1'b0;
  logic clk_reg = 1'b0;

  initial forever #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

  initial begin
    #0.137;
    forever #(DAC_PERIOD_NS / 2.0) clk_dac = ~clk_dac;
  end

  initial begin
    #1.291;
    forever #(REG_PERIOD_NS / 2.0) clk_reg = ~clk_reg;
  end

  logic rst_core_n = 1'b1;
  logic rst_dac_n = 1'b1;
  logic rst_reg_n = 1'b1;

  // Device under test
  logic [127:0] seq_data = '0;
  logic seq_valid = 1'b0;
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

  bit armed = 1'b0;
  bit traffic = 1'b0;
  int unknown_count = 0;
  int mismatch_count = 0;
  int words = 0;
  logic [31:0] read_data;

  function automatic void unknown(string what);
    unknown_count++;
    if (unknown_count <= 20) $error("%s is unknown at %0.3f ns", what, $realtime);
  endfunction

  // Checks half a cycle from the edges that launch the outputs
  always @(negedge clk_core)
    if (armed && $isunknown(seq_ready)) unknown("seq_ready");

  always @(negedge clk_dac)
    if (armed && $isunknown({dac_valid, dac_block})) unknown("dac_valid or dac_block");

  always @(negedge clk_reg)
    if (armed && ($isunknown(reg_ack) || (reg_ack !== 1'b1 && $isunknown(reg_rdata))))
      unknown("reg_ack, or reg_rdata outside an acknowledge");

  // Random sample sets, held until accepted
  always @(posedge clk_core)
    if (traffic && (!seq_valid || seq_ready === 1'b1)) begin
      seq_valid <= 1'b1;
      seq_data <= {$urandom, $urandom, $urandom, $urandom};
    end

  // Receiver with one credit back for every word
  always @(posedge clk_dac) begin
    dac_credit <= dac_valid === 1'b1;
    if (dac_valid === 1'b1) words++;
  end

  task automatic reg_access(input logic write, input logic [4:0] address, input logic [31:0] data);
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    @(posedge clk_reg iff reg_ack === 1'b1);
    read_data = reg_rdata;
    @(negedge clk_reg);
    reg_req = 1'b0;
  endtask

  initial begin
    #0.1;
    rst_core_n = 1'b0;
    rst_dac_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (RESET_CYCLES + 2) @(posedge clk_reg);
    @(negedge clk_core) rst_core_n = 1'b1;
    @(negedge clk_dac) rst_dac_n = 1'b1;
    @(negedge clk_reg) rst_reg_n = 1'b1;

    // Synchronisers settle, then every later cycle is checked
    repeat (SETTLE_CYCLES) @(posedge clk_reg);
    armed = 1'b1;
    traffic = 1'b1;

    // CLIP_COUNT has no register reset and follows the core's, so it must read a known 0
    reg_access(1'b0, 5'h07, '0);
    if (read_data !== '0) begin
      mismatch_count++;
      $error("CLIP_COUNT reads %h after the resets, expected 0", read_data);
    end
    reg_access(1'b0, 5'h00, '0);
    reg_access(1'b1, 5'h01, 32'h0002_0000);
    reg_access(1'b1, 5'h04, 32'h0000_0060);
    reg_access(1'b1, 5'h05, 32'h0000_0001);
    repeat (RUN_CYCLES) begin
      reg_access(1'b0, 5'h06, '0);
      reg_access(1'b0, 5'h09, '0);
    end
    $display("%0d DAC words seen, %0d unknown outputs", words, unknown_count);
    if (unknown_count == 0 && mismatch_count == 0) $display("XCHECK PASS");
    $finish;
  end

endmodule
