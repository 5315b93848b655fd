// Clip error per lane: min(floor((a - T) * g / 2048), 2047) and the composite's sign, over two stages.
// The product is formed as a * g - T * g with T * g from the settings, which
// takes the subtraction out of the multiplier's path. The first stage reduces
// the partial products and -T * g to a sum and a carry word, and the second
// adds them and saturates. The peak detector applies the sign. Lanes that are
// not above the threshold give a value that is never used.
module cfr_clip_error
  import cfr_pkg::*;
(
  input  logic                                 clk,
  input  logic [LANES-1:0][MAGNITUDE_W-1:0]    magnitude,
  input  logic [LANES-1:0]                     negative,
  input  logic [GAIN_W-1:0]                    gain,
  input  logic [THRESHOLD_W+GAIN_W-1:0]        threshold_gain,
  output logic [LANES-1:0][ERROR_W-2:0]        size,
  output logic [LANES-1:0]                     size_negative
);

  localparam int PRODUCT_W = MAGNITUDE_W + GAIN_W + 1;
  localparam int SHIFT     = 11;
  localparam int ROWS      = GAIN_W + 1;

  function automatic int rows_after(int levels);
    int count = ROWS;
    for (int l = 0; l < levels; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar k = 0; k < LANES; k++) begin : lane
    logic [PRODUCT_W-1:0] product_rows [ROWS];
    logic [PRODUCT_W-1:0] sum_q;
    logic [PRODUCT_W-1:0] carry_q;
    logic                 negative_q;
    logic [PRODUCT_W-1:0] excess;

    // Partial products of a * g, then -T * g
    for (genvar j = 0; j < GAIN_W; j++) begin : partial
      assign product_rows[j] = gain[j] ? PRODUCT_W'(magnitude[k]) << j : '0;
    end

    assign product_rows[GAIN_W] = -PRODUCT_W'(threshold_gain);

    // Rows of 3:2 compressors
    for (genvar l = 0; l < LEVELS; l++) begin : level
      localparam int IN_ROWS  = rows_after(l);
      localparam int GROUPS   = IN_ROWS / 3;
      localparam int OUT_ROWS = rows_after(l + 1);

      logic [PRODUCT_W-1:0] in_rows [IN_ROWS];
      logic [PRODUCT_W-1:0] out_rows [OUT_ROWS];

      if (l == 0) begin : from_products
        assign in_rows = product_rows;
      end else begin : from_level
        assign in_rows = level[l - 1].out_rows;
      end

      for (genvar g = 0; g < GROUPS; g++) begin : compressor
        logic [PRODUCT_W-1:0] a;
        logic [PRODUCT_W-1:0] b;
        logic [PRODUCT_W-1:0] c;

        assign a = in_rows[3 * g];
        assign b = in_rows[3 * g + 1];
        assign c = in_rows[3 * g + 2];
        assign out_rows[2 * g]     = a ^ b ^ c;
        assign out_rows[2 * g + 1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar r = 3 * GROUPS; r < IN_ROWS; r++) begin : pass_row
        assign out_rows[r - GROUPS] = in_rows[r];
      end
    end

    always_ff @(posedge clk) begin
      sum_q      <= level[LEVELS - 1].out_rows[0];
      carry_q    <= level[LEVELS - 1].out_rows[1];
      negative_q <= negative[k];
    end

    assign excess = sum_q + carry_q;

    always_ff @(posedge clk) begin
      if (excess[PRODUCT_W-1:SHIFT + ERROR_W - 1] != '0) begin
        size[k] <= '1;
      end else begin
        size[k] <= excess[SHIFT + ERROR_W - 2:SHIFT];
      end
      size_negative[k] <= negative_q;
    end
  end

endmodule
