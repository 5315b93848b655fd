// Peaks that passes 1 and 3 of each block decide. The check stage's decisions
// and the restored lane 7 of the block before are added cycle by cycle, and
// at the end of pass 3 both passes' counts are published together with a
// toggle, for the register side to take behind a synchroniser.
module cfr_clip_count
  import cfr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  // Stage 8: the restored lane 7 of the same pass of the block before
  input  logic                    entry_first,
  input  logic                    entry_peak,

  // Stage 9: the cycle's peak decisions
  input  logic                    check_valid,
  input  logic                    check_first,
  input  logic                    check_last,
  input  logic [1:0]              check_pass,
  input  logic [LANES-1:0]        check_peak,

  output logic [CLIP_COUNT_W-1:0] first_count,
  output logic [CLIP_COUNT_W-1:0] third_count,
  output logic                    toggle,
  output logic                    valid
);

  localparam int COUNT_W = CLIP_COUNT_W;
  localparam int SUM_W   = $clog2(LANES + 2);

  // Decisions of one cycle. Lane 7 of a pass's last cycle is decided in the next block.
  logic             seam_peak;
  logic             cycle_valid;
  logic             cycle_first;
  logic             cycle_last;
  logic [1:0]       cycle_pass;
  logic [LANES-1:0] cycle_peak;
  logic             cycle_seam;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seam_peak   <= 1'b0;
      cycle_valid <= 1'b0;
      cycle_first <= 1'b0;
      cycle_last  <= 1'b0;
      cycle_pass  <= '0;
      cycle_peak  <= '0;
      cycle_seam  <= 1'b0;
    end else begin
      seam_peak   <= entry_first && entry_peak;
      cycle_valid <= check_valid;
      cycle_first <= check_first;
      cycle_last  <= check_last;
      cycle_pass  <= check_pass;
      cycle_peak  <= check_valid ? {check_peak[LANES-1] && !check_last, check_peak[LANES-2:0]} : '0;
      cycle_seam  <= check_valid && check_first && seam_peak;
    end
  end

  // Peaks of the cycle
  logic [SUM_W-1:0] cycle_sum;
  logic [SUM_W-1:0] sum;
  logic             sum_valid;
  logic             sum_first;
  logic             sum_last;
  logic [1:0]       sum_pass;

  always_comb begin
    cycle_sum = SUM_W'(cycle_seam);
    for (int k = 0; k < LANES; k++) begin
      cycle_sum = cycle_sum + SUM_W'(cycle_peak[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      sum_last  <= 1'b0;
      sum_pass  <= '0;
      sum       <= '0;
    end else begin
      sum_valid <= cycle_valid;
      sum_first <= cycle_first;
      sum_last  <= cycle_last;
      sum_pass  <= cycle_pass;
      sum       <= cycle_sum;
    end
  end

  // A pass's total is taken from the running count in the cycle after its last
  logic       total_last;
  logic [1:0] total_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_last <= 1'b0;
      total_pass <= '0;
    end else begin
      total_last <= sum_valid && sum_last;
      total_pass <= sum_pass;
    end
  end

  // Peaks of the pass so far, clocked only in the cycles that count
  logic               count_clk;
  logic [COUNT_W-1:0] running;
  logic [COUNT_W-1:0] first_pass;

  cfr_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (sum_valid || total_last),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  // The sum is 0 in a cycle that does not count, so running needs no enable
  always_ff @(posedge count_clk) begin
    running <= ((sum_valid && sum_first) ? COUNT_W'(0) : running) + COUNT_W'(sum);
    if (total_last && total_pass == 2'd0) begin
      first_pass <= running;
    end
  end

  // Published counts. A core reset clears only the level and the toggle, so
  // that the counts never change while the register side may be taking them.
  always_ff @(posedge count_clk) begin
    if (total_last && total_pass == 2'(PASSES - 1)) begin
      first_count <= first_pass;
      third_count <= running;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle <= 1'b0;
      valid  <= 1'b0;
    end else if (total_last && total_pass == 2'(PASSES - 1)) begin
      toggle <= !toggle;
      valid  <= 1'b1;
    end
  end

endmodule
