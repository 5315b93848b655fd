// Sum of operands times constant coefficients, left as a sum and a carry word.
// Every non-zero canonical signed digit of a coefficient adds one shifted copy
// of its operand, inverted for a minus digit, and the offsets of all copies
// collect in one constant word. Rows of 3:2 compressors reduce the copies,
// taken in order of their shift, to two words whose total modulo 2^SUM_W is
// the exact sum of products, so SUM_W must hold that sum. The rows left before
// the last LATE_LEVELS levels are registered, so the two words come one cycle
// after the operands, and the caller registers them for the stage after that.
module cfr_constant_sum #(
  parameter int                     TERMS       = 8,
  parameter int                     OPERAND_W   = 16,
  parameter int                     SUM_W       = 32,
  parameter int                     LATE_LEVELS = 2,
  parameter logic [TERMS-1:0][31:0] COEFFICIENT = '0
) (
  input  logic                            clk,
  input  logic [TERMS-1:0][OPERAND_W-1:0] operand,
  output logic [SUM_W-1:0]                sum,
  output logic [SUM_W-1:0]                carry
);

  typedef logic [TERMS-1:0][31:0] digit_mask_t;

  // Places of the plus (sign 1) or minus (sign -1) digits of each coefficient's non-adjacent form
  function automatic digit_mask_t digits(int sign);
    digit_mask_t mask = '0;
    for (int t = 0; t < TERMS; t++) begin
      int rest;
      rest = $signed(COEFFICIENT[t]);
      for (int p = 0; p < 32; p++) begin
        int d;
        d = (rest % 2 == 0) ? 0 : 2 - (((rest % 4) + 4) % 4);
        rest = (rest - d) / 2;
        mask[t][p] = (d == sign);
      end
    end
    return mask;
  endfunction

  localparam digit_mask_t PLUS  = digits(1);
  localparam digit_mask_t MINUS = digits(-1);

  // Offsets: -2^(w-1+p) for the flipped sign bit of every copy, +2^p for every minus digit
  function automatic logic [SUM_W-1:0] offset();
    logic [SUM_W-1:0] total = '0;
    for (int t = 0; t < TERMS; t++) begin
      for (int p = 0; p < 32; p++) begin
        if (PLUS[t][p] || MINUS[t][p]) begin
          total = total - (SUM_W'(1) << (OPERAND_W - 1 + p));
        end
        if (MINUS[t][p]) begin
          total = total + (SUM_W'(1) << p);
        end
      end
    end
    return total;
  endfunction

  function automatic int digit_count();
    int count = 0;
    for (int t = 0; t < TERMS; t++) begin
      for (int p = 0; p < 32; p++) begin
        if (PLUS[t][p] || MINUS[t][p]) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  // Copy r in order of shift: term * 64 + shift * 2 + minus
  function automatic int copy(int r);
    int count = 0;
    for (int p = 0; p < 32; p++) begin
      for (int t = 0; t < TERMS; t++) begin
        if (PLUS[t][p] || MINUS[t][p]) begin
          if (count == r) begin
            return t * 64 + p * 2 + (MINUS[t][p] ? 1 : 0);
          end
          count++;
        end
      end
    end
    return 0;
  endfunction

  localparam int COPIES = digit_count();
  localparam int ROWS   = COPIES + 1;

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

  localparam int LEVELS   = level_count();
  localparam int CUT      = (LEVELS > LATE_LEVELS) ? LEVELS - LATE_LEVELS : 0;
  localparam int CUT_ROWS = rows_after(CUT);

  // Copies, the sign bit flipped to make each unsigned
  logic [SUM_W-1:0] copy_rows [ROWS];

  for (genvar r = 0; r < COPIES; r++) begin : copy_row
    localparam int COPY  = copy(r);
    localparam int TERM  = COPY / 64;
    localparam int SHIFT = (COPY % 64) / 2;

    logic [OPERAND_W-1:0] unsigned_operand;
    logic [OPERAND_W-1:0] row_operand;

    assign unsigned_operand = operand[TERM] ^ (OPERAND_W'(1) << (OPERAND_W - 1));
    assign row_operand      = (COPY % 2 == 0) ? unsigned_operand : ~unsigned_operand;
    assign copy_rows[r]     = SUM_W'(row_operand) << SHIFT;
  end

  assign copy_rows[COPIES] = offset();

  // Compressor levels; level CUT starts from the register
  logic [SUM_W-1:0] cut_rows [CUT_ROWS];
  logic [SUM_W-1:0] cut_rows_q [CUT_ROWS];

  for (genvar l = 0; l < LEVELS; l++) begin : level
    localparam int IN_ROWS  = rows_after(l);
    localparam int GROUPS   = IN_ROWS / 3;
    localparam int OUT_ROWS = rows_after(l + 1);

    logic [SUM_W-1:0] in_rows [IN_ROWS];
    logic [SUM_W-1:0] out_rows [OUT_ROWS];

    if (l == CUT) begin : from_register
      assign in_rows = cut_rows_q;
    end else if (l == 0) begin : from_copies
      assign in_rows = copy_rows;
    end else begin : from_level
      assign in_rows = level[l - 1].out_rows;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : compressor
      logic [SUM_W-1:0] a;
      logic [SUM_W-1:0] b;
      logic [SUM_W-1:0] c;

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

  if (CUT == 0) begin : cut_copies
    assign cut_rows = copy_rows;
  end else begin : cut_level
    assign cut_rows = level[CUT - 1].out_rows;
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < CUT_ROWS; r++) begin
      cut_rows_q[r] <= cut_rows[r];
    end
  end

  if (CUT < LEVELS) begin : reduced
    assign sum   = level[LEVELS - 1].out_rows[0];
    assign carry = level[LEVELS - 1].out_rows[1];
  end else begin : direct
    assign sum   = cut_rows_q[0];
    assign carry = (CUT_ROWS > 1) ? cut_rows_q[CUT_ROWS - 1] : '0;
  end

endmodule
