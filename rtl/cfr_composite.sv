// Composite section in the centre: band sum, magnitude, peak detector, clip error and their history
module cfr_composite
  import cfr_pkg::*;
#(
  parameter int LANE_VALUE_W = 19
) (
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          test_enable,
  input  logic                                          enable,

  // Input stage control
  input  logic                                          in_valid,
  input  logic                                          in_first,
  input  logic                                          in_last,
  input  logic [1:0]                                    in_pass,
  input  logic                                          in_history,
  input  logic [THRESHOLD_W-1:0]                        in_threshold,
  input  logic [GAIN_W-1:0]                             in_gain,

  input  logic [BANDS-1:0][LANES-1:0][LANE_VALUE_W-1:0] lane_value,
  output logic [LANES-1:0][ERROR_W-1:0]                 error,

  // Clip counts of the last block
  output logic [CLIP_COUNT_W-1:0]                       clip_first,
  output logic [CLIP_COUNT_W-1:0]                       clip_third,
  output logic                                          clip_toggle,
  output logic                                          clip_valid
);

  // Stage 7 holds the magnitudes of a sample, stage 9 its peak decisions
  localparam int STAGES = 9;

  logic gated_clk;

  cfr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  logic [STAGES:1]      stage_valid;
  logic [STAGES:1]      stage_first;
  logic [STAGES:1]      stage_last;
  logic [STAGES:1][1:0] stage_pass;
  logic [STAGES:1]      stage_history;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid   <= '0;
      stage_first   <= '0;
      stage_last    <= '0;
      stage_pass    <= '0;
      stage_history <= '0;
    end else begin
      stage_valid   <= {stage_valid[STAGES-1:1], in_valid};
      stage_first   <= {stage_first[STAGES-1:1], in_first};
      stage_last    <= {stage_last[STAGES-1:1], in_last};
      stage_pass    <= {stage_pass[STAGES-1:1], in_pass};
      stage_history <= {stage_history[STAGES-1:1], in_history};
    end
  end

  // Settings of each pass, loaded at its first sample; T * g takes two cycles
  logic [PASSES-1:0][THRESHOLD_W-1:0]        threshold;
  logic [PASSES-1:0][GAIN_W-1:0]             gain;
  logic [PASSES-1:0][THRESHOLD_W+GAIN_W-1:0] threshold_gain;
  logic [THRESHOLD_W+GAIN_W-1:0]             low_product;
  logic [THRESHOLD_W+GAIN_W-1:0]             high_product;
  logic [THRESHOLD_W-1:0]                    new_threshold;
  logic [GAIN_W-1:0]                         new_gain;

  // Pass 3 does not occur; it reads as pass 0 so that no read leaves a table
  always_comb begin
    case (stage_pass[1])
      2'd1: begin
        new_threshold = threshold[1];
        new_gain      = gain[1];
      end
      2'd2: begin
        new_threshold = threshold[2];
        new_gain      = gain[2];
      end
      default: begin
        new_threshold = threshold[0];
        new_gain      = gain[0];
      end
    endcase
  end

  always_ff @(posedge gated_clk) begin
    low_product  <= new_threshold * new_gain[GAIN_W/2-1:0];
    high_product <= (new_threshold * new_gain[GAIN_W-1:GAIN_W/2]) << (GAIN_W / 2);
  end

  for (genvar p = 0; p < PASSES; p++) begin : settings
    always_ff @(posedge gated_clk) begin
      if (in_valid && in_first && in_pass == p) begin
        threshold[p] <= in_threshold;
        gain[p]      <= in_gain;
      end
      if (stage_valid[2] && stage_first[2] && stage_pass[2] == p) begin
        threshold_gain[p] <= low_product + high_product;
      end
    end
  end

  // Settings of the sample that enters the peak detector next
  logic [THRESHOLD_W-1:0]        threshold_q;
  logic [GAIN_W-1:0]             gain_q;
  logic [THRESHOLD_W+GAIN_W-1:0] threshold_gain_q;

  always_ff @(posedge gated_clk) begin
    case (stage_pass[6])
      2'd1: begin
        threshold_q      <= threshold[1];
        gain_q           <= gain[1];
        threshold_gain_q <= threshold_gain[1];
      end
      2'd2: begin
        threshold_q      <= threshold[2];
        gain_q           <= gain[2];
        threshold_gain_q <= threshold_gain[2];
      end
      default: begin
        threshold_q      <= threshold[0];
        gain_q           <= gain[0];
        threshold_gain_q <= threshold_gain[0];
      end
    endcase
  end

  // Band sum and magnitude
  logic [LANES-1:0][MAGNITUDE_W-1:0] magnitude;
  logic [LANES-1:0]                  negative;

  cfr_band_sum #(
    .LANE_VALUE_W (LANE_VALUE_W)
  ) u_band_sum (
    .clk        (gated_clk),
    .lane_value (lane_value),
    .magnitude  (magnitude),
    .negative   (negative)
  );

  // Clip error of every lane, kept where a peak is found
  logic [LANES-1:0][ERROR_W-2:0] clip_size;
  logic [LANES-1:0]              clip_negative;

  cfr_clip_error u_clip_error (
    .clk            (gated_clk),
    .magnitude      (magnitude),
    .negative       (negative),
    .gain           (gain_q),
    .threshold_gain (threshold_gain_q),
    .size           (clip_size),
    .size_negative  (clip_negative)
  );

  // Peak detector and the history of each pass
  logic [LANES-2:0][ERROR_W-1:0] restored_error;
  logic [ERROR_W-1:0]            restored_pending;
  logic [MAGNITUDE_W-1:0]        restored_magnitude;
  logic [MAGNITUDE_W-1:0]        restored_run;
  logic [LANES-2:0][ERROR_W-1:0] save_error;
  logic [ERROR_W-1:0]            save_pending;
  logic [MAGNITUDE_W-1:0]        save_magnitude;
  logic [MAGNITUDE_W-1:0]        save_run;
  logic                          restored_lead;
  logic                          save_lead;
  logic                          entry_peak;
  logic [LANES-1:0]              check_peak;

  cfr_peak_detector u_peak_detector (
    .clk                (gated_clk),
    .magnitude          (magnitude),
    .threshold          (threshold_q),
    .entry_first        (stage_valid[8] && stage_first[8]),
    .entry_history      (stage_history[8]),
    .check_valid        (stage_valid[9]),
    .check_first        (stage_first[9]),
    .check_history      (stage_history[9]),
    .clip_size          (clip_size),
    .clip_negative      (clip_negative),
    .restored_error     (restored_error),
    .restored_pending   (restored_pending),
    .restored_magnitude (restored_magnitude),
    .restored_run       (restored_run),
    .restored_lead      (restored_lead),
    .save_error         (save_error),
    .save_pending       (save_pending),
    .save_magnitude     (save_magnitude),
    .save_run           (save_run),
    .save_lead          (save_lead),
    .error              (error),
    .entry_peak         (entry_peak),
    .check_peak         (check_peak)
  );

  cfr_composite_history u_history (
    .clk             (gated_clk),
    .save            (stage_valid[9] && stage_last[9]),
    .save_pass       (stage_pass[9]),
    .save_error      (save_error),
    .save_pending    (save_pending),
    .save_magnitude  (save_magnitude),
    .save_run        (save_run),
    .save_lead       (save_lead),
    .entry_pass      (stage_pass[8]),
    .entry_error     (restored_error),
    .entry_pending   (restored_pending),
    .entry_magnitude (restored_magnitude),
    .entry_lead      (restored_lead),
    .run_pass        (stage_pass[9]),
    .run             (restored_run)
  );

  // Peaks of pass 1 and pass 3 of each block
  cfr_clip_count u_clip_count (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .entry_first (stage_valid[8] && stage_first[8]),
    .entry_peak  (entry_peak),
    .check_valid (stage_valid[9]),
    .check_first (stage_first[9]),
    .check_last  (stage_last[9]),
    .check_pass  (stage_pass[9]),
    .check_peak  (check_peak),
    .first_count (clip_first),
    .third_count (clip_third),
    .toggle      (clip_toggle),
    .valid       (clip_valid)
  );

endmodule
