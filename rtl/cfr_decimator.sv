// Transposed polyphase decimator of one band: projects each cycle's eight clip
// errors onto the band's I and Q. The four tap sums of an error cycle take two
// stages to reach their sum and carry words, and the carried sums take them
// one tap later per cycle. The first entry of a pass starts from empty carried sums;
// the previous block's share comes in as the history term.
module cfr_decimator
  import cfr_pkg::*;
#(
  parameter int BAND      = 0,
  parameter int PARTIAL_W = 27
) (
  input  logic                            clk,
  input  logic [LANES-1:0][ERROR_W-1:0]   error,
  input  logic                            entry_valid,
  input  logic                            early_first,
  input  logic [1:0][PARTIAL_W-1:0]       history,
  output logic [1:0][PARTIAL_W-1:0]       projection,
  output logic [2:0][1:0][PARTIAL_W-1:0]  state
);

  localparam int TAPS = 4;

  // Part 0 is I, part 1 is Q
  function automatic logic [LANES-1:0][31:0] tap_coefficients(int part, int tap);
    for (int k = 0; k < LANES; k++) begin
      tap_coefficients[k] = (part == 0) ? cfr_coef_pkg::DECIM_P[BAND][tap][k] : cfr_coef_pkg::DECIM_R[BAND][tap][k];
    end
  endfunction

  // Tap sums of one error cycle as sum and carry words, two stages after error_q
  logic [TAPS-1:0][1:0][PARTIAL_W-1:0] tap_sum_q;
  logic [TAPS-1:0][1:0][PARTIAL_W-1:0] tap_carry_q;

  for (genvar part = 0; part < 2; part++) begin : component
    // Error return register, one copy for I and one for Q to halve its load
    logic [LANES-1:0][ERROR_W-1:0] error_q;

    always_ff @(posedge clk) begin
      error_q <= error;
    end

    for (genvar tap = 0; tap < TAPS; tap++) begin : tap_sum
      logic [PARTIAL_W-1:0] partial_sum;
      logic [PARTIAL_W-1:0] partial_carry;

      cfr_constant_sum #(
        .TERMS       (LANES),
        .OPERAND_W   (ERROR_W),
        .SUM_W       (PARTIAL_W),
        .LATE_LEVELS (2),
        .COEFFICIENT (tap_coefficients(part, tap))
      ) u_sum (
        .clk     (clk),
        .operand (error_q),
        .sum     (partial_sum),
        .carry   (partial_carry)
      );

      always_ff @(posedge clk) begin
        tap_sum_q[tap][part]   <= partial_sum;
        tap_carry_q[tap][part] <= partial_carry;
      end
    end
  end

  // Carried sums: state[0] joins the projection next cycle, state[2] in three
  for (genvar part = 0; part < 2; part++) begin : carry_chain
    logic [2:0]           entry_first;
    logic [PARTIAL_W-1:0] carried;
    logic [PARTIAL_W-1:0] upper;
    logic [PARTIAL_W-1:0] lower;

    // One copy of the first flag for each carried sum, since a single one
    // drove all 162 clears. The clock runs whenever a set moves into the entry stage.
    always_ff @(posedge clk) begin
      entry_first <= {3{early_first}};
    end

    assign carried = entry_first[0] ? '0 : state[0][part];
    assign upper   = entry_first[1] ? '0 : state[1][part];
    assign lower   = entry_first[2] ? '0 : state[2][part];

    always_ff @(posedge clk) begin
      if (entry_valid) begin
        state[0][part] <= tap_sum_q[1][part] + tap_carry_q[1][part] + upper;
        state[1][part] <= tap_sum_q[2][part] + tap_carry_q[2][part] + lower;
        state[2][part] <= tap_sum_q[3][part] + tap_carry_q[3][part];
      end
    end

    always_ff @(posedge clk) begin
      projection[part] <= tap_sum_q[0][part] + tap_carry_q[0][part] + carried + history[part];
    end
  end

endmodule
