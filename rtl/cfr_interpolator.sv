// Polyphase interpolator of one band: eight composite lanes from four band samples.
// Each lane's 24 coefficient digits are reduced to four rows in the first
// stage and to a sum and a carry word in the second, which keeps only the
// carry out of the 12 fraction bits. The third stage adds the two words. At a
// pass seam the three older samples come from the pass's saved history (seed).
module cfr_interpolator
  import cfr_pkg::*;
#(
  parameter int BAND         = 0,
  parameter int LANE_VALUE_W = 19
) (
  input  logic                               clk,
  input  logic [COMPLEX_W-1:0]               sample,
  input  logic                               load,
  input  logic                               first,
  input  logic [2:0][COMPLEX_W-1:0]          seed,
  output logic [LANES-1:0][LANE_VALUE_W-1:0] lane_value
);

  localparam int FRACTION = cfr_coef_pkg::INTERP_FRAC;
  localparam int TAPS     = 4;

  // Operand 2j is I of tap j, 2j + 1 its Q
  function automatic logic [2*TAPS-1:0][31:0] lane_coefficients(int lane);
    for (int tap = 0; tap < TAPS; tap++) begin
      lane_coefficients[2 * tap]     = cfr_coef_pkg::INTERP_A[BAND][tap][lane];
      lane_coefficients[2 * tap + 1] = cfr_coef_pkg::INTERP_B[BAND][tap][lane];
    end
  endfunction

  // Largest lane sum at full-scale samples
  function automatic longint bound();
    longint largest = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [2*TAPS-1:0][31:0] coefficients;
      longint total;
      coefficients = lane_coefficients(lane);
      total = 0;
      for (int i = 0; i < 2 * TAPS; i++) begin
        total += ($signed(coefficients[i]) < 0) ? -longint'($signed(coefficients[i])) : longint'($signed(coefficients[i]));
      end
      largest = (total > largest) ? total : largest;
    end
    return largest << (SAMPLE_W - 1);
  endfunction

  localparam int SUM_W = $clog2(bound() + 1) + 1;

  // Delay line: newest sample and the three before it. Lanes 0 to 3 and 4 to 7
  // read their own copy, which halves the load on every delay bit.
  localparam int COPIES = 2;

  logic [COPIES-1:0][TAPS-1:0][COMPLEX_W-1:0]   delay;
  logic [COPIES-1:0][2*TAPS-1:0][SAMPLE_W-1:0] operand;

  for (genvar c = 0; c < COPIES; c++) begin : line
    always_ff @(posedge clk) begin
      if (load) begin
        delay[c][0] <= sample;
        delay[c][1] <= first ? seed[0] : delay[c][0];
        delay[c][2] <= first ? seed[1] : delay[c][1];
        delay[c][3] <= first ? seed[2] : delay[c][2];
      end
    end

    for (genvar tap = 0; tap < TAPS; tap++) begin : tap_operand
      assign operand[c][2 * tap]     = delay[c][tap][SAMPLE_W-1:0];
      assign operand[c][2 * tap + 1] = delay[c][tap][COMPLEX_W-1:SAMPLE_W];
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : lane
    logic [SUM_W-1:0]          partial_sum;
    logic [SUM_W-1:0]          partial_carry;
    logic [FRACTION:0]         fraction;
    logic [SUM_W-FRACTION-1:0] sum_q;
    logic [SUM_W-FRACTION-1:0] carry_q;
    logic                      fraction_carry_q;
    logic [SUM_W-FRACTION-1:0] total;

    cfr_constant_sum #(
      .TERMS       (2 * TAPS),
      .OPERAND_W   (SAMPLE_W),
      .SUM_W       (SUM_W),
      .LATE_LEVELS (2),
      .COEFFICIENT (lane_coefficients(k))
    ) u_sum (
      .clk     (clk),
      .operand (operand[k * COPIES / LANES]),
      .sum     (partial_sum),
      .carry   (partial_carry)
    );

    // The fraction bits are dropped, so only their carry is kept
    assign fraction = {1'b0, partial_sum[FRACTION-1:0]} + {1'b0, partial_carry[FRACTION-1:0]};

    always_ff @(posedge clk) begin
      sum_q            <= partial_sum[SUM_W-1:FRACTION];
      carry_q          <= partial_carry[SUM_W-1:FRACTION];
      fraction_carry_q <= fraction[FRACTION];
    end

    assign total = sum_q + carry_q + (SUM_W - FRACTION)'(fraction_carry_q);

    always_ff @(posedge clk) begin
      lane_value[k] <= LANE_VALUE_W'($signed(total));
    end
  end

endmodule
