// Composite of the four bands per lane, then its magnitude and sign.
// Bands 0 and 1 and bands 2 and 3 are added first, each pair on its side of
// the centre, so that one register stage carries the sums in.
module cfr_band_sum
  import cfr_pkg::*;
#(
  parameter int LANE_VALUE_W = 19
) (
  input  logic                                          clk,
  input  logic [BANDS-1:0][LANES-1:0][LANE_VALUE_W-1:0] lane_value,
  output logic [LANES-1:0][MAGNITUDE_W-1:0]             magnitude,
  output logic [LANES-1:0]                              negative
);

  localparam int PAIR_W = LANE_VALUE_W + 1;
  localparam int SUM_W  = LANE_VALUE_W + 2;

  localparam logic [SUM_W-1:0] LARGEST = SUM_W'((1 << MAGNITUDE_W) - 1);

  for (genvar k = 0; k < LANES; k++) begin : lane
    logic signed [PAIR_W-1:0] west;
    logic signed [PAIR_W-1:0] east;
    logic signed [SUM_W-1:0]  total;
    logic [SUM_W-1:0]         size;

    always_ff @(posedge clk) begin
      west <= PAIR_W'($signed(lane_value[0][k])) + PAIR_W'($signed(lane_value[1][k]));
      east <= PAIR_W'($signed(lane_value[2][k])) + PAIR_W'($signed(lane_value[3][k]));
    end

    // Clamping to 20 bits and then to the 19-bit magnitude leaves min(|c|, 2^19 - 1)
    assign total = SUM_W'(west) + SUM_W'(east);
    assign size  = total[SUM_W-1] ? -SUM_W'(west) - SUM_W'(east) : total;

    always_ff @(posedge clk) begin
      magnitude[k] <= (size > LARGEST) ? LARGEST[MAGNITUDE_W-1:0] : size[MAGNITUDE_W-1:0];
      negative[k]  <= total[SUM_W-1];
    end
  end

endmodule
