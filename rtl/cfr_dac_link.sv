// DAC link: sends a FIFO word whenever one is waiting and a credit is held
module cfr_dac_link
  import cfr_pkg::*;
(
  input  logic         clk,
  input  logic         credit_rst_n,
  input  logic         link_rst_n,
  input  logic         block_rst_n,
  input  logic         test_enable,
  input  logic         fifo_not_empty,
  input  logic [256:0] fifo_data,
  output logic         fifo_read,
  input  logic         dac_credit,
  output logic [255:0] dac_data,
  output logic         dac_valid,
  output logic         dac_block,
  output logic         sent_parity
);

  logic [4:0] credits;
  logic       credit_seen;
  logic       credit_counted;
  logic       data_clk;

  assign fifo_read = link_rst_n && fifo_not_empty && credits != '0;

  // The credit return goes through two registers, as many as the reset
  // synchroniser, so that a credit counts exactly when the edge that sampled it
  // also saw rst_dac_n high.
  always_ff @(posedge clk) begin
    credit_seen    <= dac_credit;
    credit_counted <= credit_seen;
  end

  always_ff @(posedge clk) begin
    if (!credit_rst_n) begin
      credits <= 5'(DAC_CREDITS);
    end else begin
      credits <= credits - 5'(fifo_read) + 5'(credit_counted);
    end
  end

  // Output registers
  cfr_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (fifo_read || !link_rst_n),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!link_rst_n) begin
      dac_data <= '0;
    end else begin
      dac_data <= fifo_data[255:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      dac_valid <= 1'b0;
      dac_block <= 1'b0;
    end else begin
      dac_valid <= fifo_read;
      dac_block <= fifo_read && fifo_data[256];
    end
  end

  // Blocks whose word 0 has left the FIFO, as a parity that only a core reset
  // clears. A DAC reset keeps it, so that the core can tell afterwards whether
  // the block it was draining had begun on the link.
  always_ff @(posedge clk) begin
    if (!block_rst_n) begin
      sent_parity <= 1'b0;
    end else if (fifo_read && fifo_data[256]) begin
      sent_parity <= !sent_parity;
    end
  end

  credits_in_range: assert property (@(posedge clk) disable iff (!credit_rst_n)
    credits <= 5'(DAC_CREDITS));

endmodule
