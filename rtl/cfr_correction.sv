// Correction of one band sample: original minus the projected clip error, saturated
module cfr_correction
  import cfr_pkg::*;
#(
  parameter int PARTIAL_W = 27
) (
  input  logic                      clk,
  input  logic [COMPLEX_W-1:0]      original,
  input  logic [1:0][PARTIAL_W-1:0] projection,
  output logic [COMPLEX_W-1:0]      corrected
);

  localparam int FRACTION = cfr_coef_pkg::DECIM_FRAC;
  localparam int WIDE_W   = PARTIAL_W + 2;
  localparam int RESULT_W = WIDE_W - FRACTION;

  localparam logic signed [RESULT_W-1:0] LARGEST  = RESULT_W'((1 << (SAMPLE_W - 1)) - 1);
  localparam logic signed [RESULT_W-1:0] SMALLEST = -RESULT_W'(1 << (SAMPLE_W - 1));

  // s - floor(e / 2^F) is floor((s * 2^F + 2^F - 1 - e) / 2^F), one sum
  for (genvar part = 0; part < 2; part++) begin : component
    logic signed [SAMPLE_W-1:0] sample;
    logic signed [WIDE_W-1:0]   wide;
    logic signed [RESULT_W-1:0] result;

    assign sample = original[part * SAMPLE_W +: SAMPLE_W];
    assign wide   = (WIDE_W'(sample) <<< FRACTION)
                  + WIDE_W'((1 << FRACTION) - 1)
                  - WIDE_W'($signed(projection[part]));
    assign result = RESULT_W'(wide >>> FRACTION);

    always_ff @(posedge clk) begin
      if (result > LARGEST) begin
        corrected[part * SAMPLE_W +: SAMPLE_W] <= LARGEST[SAMPLE_W-1:0];
      end else if (result < SMALLEST) begin
        corrected[part * SAMPLE_W +: SAMPLE_W] <= SMALLEST[SAMPLE_W-1:0];
      end else begin
        corrected[part * SAMPLE_W +: SAMPLE_W] <= result[SAMPLE_W-1:0];
      end
    end
  end

endmodule
