// Clip error per lane: sign times min(floor((a - T) * g / 2048), 2047), over two stages.
// The product is formed as a * g - T * g with T * g from the settings, which
// takes the subtraction out of the multiplier's path. Lanes that are not
// above the threshold give a value that is never used.
module cfr_clip_error
  import cfr_pkg::*;
(
  input  logic                                 clk,
  input  logic [LANES-1:0][MAGNITUDE_W-1:0]    magnitude,
  input  logic [LANES-1:0]                     negative,
  input  logic [GAIN_W-1:0]                    gain,
  input  logic [THRESHOLD_W+GAIN_W-1:0]        threshold_gain,
  output logic [LANES-1:0][ERROR_W-1:0]        error
);

  localparam int PRODUCT_W = MAGNITUDE_W + GAIN_W + 1;
  localparam int SHIFT     = 11;

  for (genvar k = 0; k < LANES; k++) begin : lane
    logic [PRODUCT_W-1:0] excess;
    logic [ERROR_W-2:0]   size;
    logic                 negative_q;

    assign excess = PRODUCT_W'(magnitude[k] * gain) - PRODUCT_W'(threshold_gain);

    always_ff @(posedge clk) begin
      if (excess[PRODUCT_W-1:SHIFT + ERROR_W - 1] != '0) begin
        size <= '1;
      end else begin
        size <= excess[SHIFT + ERROR_W - 2:SHIFT];
      end
      negative_q <= negative[k];
    end

    always_ff @(posedge clk) begin
      error[k] <= negative_q ? -ERROR_W'(size) : ERROR_W'(size);
    end
  end

endmodule
