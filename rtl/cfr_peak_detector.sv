// Peak detector with the carried run maximum, over three stages.
// The first stage compares the lanes of a cycle with the threshold and with
// each other, and the second finds the lanes that beat every earlier lane of
// their run and the largest magnitude of the run that reaches lane 7. The
// third holds the one-cycle loop that carries the run maximum between cycles
// and decides the peaks against it. Lane 7 waits for lane 0 of the next
// cycle, and at the end of a pass for the pass's next block.
module cfr_peak_detector
  import cfr_pkg::*;
(
  input  logic                               clk,

  // First stage
  input  logic [LANES-1:0][MAGNITUDE_W-1:0]  magnitude,
  input  logic [THRESHOLD_W-1:0]             threshold,

  // Second stage: the sample whose errors go to the channels next
  input  logic                               entry_first,
  input  logic                               entry_history,

  // Third stage
  input  logic                               check_valid,
  input  logic                               check_first,
  input  logic                               check_history,
  input  logic [LANES-1:0][ERROR_W-2:0]      clip_size,
  input  logic [LANES-1:0]                   clip_negative,

  // History of the pass in each stage
  input  logic [LANES-2:0][ERROR_W-1:0]      restored_error,
  input  logic [ERROR_W-1:0]                 restored_pending,
  input  logic [MAGNITUDE_W-1:0]             restored_magnitude,
  input  logic [MAGNITUDE_W-1:0]             restored_run,
  input  logic                               restored_lead,
  output logic [LANES-2:0][ERROR_W-1:0]      save_error,
  output logic [ERROR_W-1:0]                 save_pending,
  output logic [MAGNITUDE_W-1:0]             save_magnitude,
  output logic [MAGNITUDE_W-1:0]             save_run,
  output logic                               save_lead,

  output logic [LANES-1:0][ERROR_W-1:0]      error,

  // Peak decisions for the clip counts
  output logic                               entry_peak,
  output logic [LANES-1:0]                   check_peak
);

  // First stage: lanes against the threshold and each other
  logic [LANES-1:0]                  above_q;
  logic [LANES-1:0][LANES-1:0]       greater_q;
  logic [LANES-1:0][MAGNITUDE_W-1:0] compared_q;

  // greater[k][j] is a[k] > a[j], for j < k
  always_ff @(posedge clk) begin
    greater_q <= '0;
    for (int k = 0; k < LANES; k++) begin
      above_q[k] <= magnitude[k] > threshold;
      for (int j = 0; j < k; j++) begin
        greater_q[k][j] <= magnitude[k] > magnitude[j];
      end
    end
    compared_q <= magnitude;
  end

  // Second stage: runs within the cycle
  logic [LANES-1:0][LANES-1:0] all_above;
  logic [LANES-1:0]            beats;
  logic [LANES-1:0]            candidate;
  logic [LANES-1:0]            open;
  logic [LANES-1:0]            largest;
  logic [MAGNITUDE_W-1:0]      tail_run;

  // all_above[j][k]: lanes j to k are all above, for j <= k
  always_comb begin
    all_above = '0;
    for (int j = 0; j < LANES; j++) begin
      all_above[j][j] = above_q[j];
      for (int k = j + 1; k < LANES; k++) begin
        all_above[j][k] = all_above[j][k - 1] && above_q[k];
      end
    end
  end

  // A lane beats its run so far if it exceeds every earlier lane of the run in this cycle
  always_comb begin
    open[0] = 1'b1;
    for (int k = 1; k < LANES; k++) begin
      open[k] = all_above[0][k - 1];
    end
    for (int k = 0; k < LANES; k++) begin
      beats[k] = 1'b1;
      for (int j = 0; j < k; j++) begin
        if (all_above[j][k - 1] && !greater_q[k][j]) begin
          beats[k] = 1'b0;
        end
      end
    end
    for (int k = 0; k < LANES - 1; k++) begin
      candidate[k] = above_q[k] && beats[k] && !greater_q[k + 1][k];
    end
    candidate[LANES - 1] = above_q[LANES - 1] && beats[LANES - 1];
  end

  // Largest lane of the run that ends at lane 7, the first of equal ones
  always_comb begin
    tail_run = '0;
    for (int j = 0; j < LANES; j++) begin
      largest[j] = all_above[j][LANES - 1];
      for (int i = j + 1; i < LANES; i++) begin
        if (greater_q[i][j]) begin
          largest[j] = 1'b0;
        end
      end
      for (int i = 0; i < j; i++) begin
        if (all_above[i][j - 1] && !greater_q[j][i]) begin
          largest[j] = 1'b0;
        end
      end
      if (largest[j]) begin
        tail_run = tail_run | compared_q[j];
      end
    end
  end

  // Lane 7 of the previous block: decided against this cycle's lane 0
  logic [LANES-1:0][ERROR_W-1:0] restored_entry;

  always_comb begin
    restored_entry = '0;
    if (entry_history) begin
      restored_entry[LANES-2:0] = restored_error;
      if (restored_magnitude >= compared_q[0]) begin
        restored_entry[LANES-1] = restored_pending;
      end
    end
  end

  logic [LANES-1:0][MAGNITUDE_W-1:0] magnitude_q;
  logic [LANES-1:0]                  candidate_q;
  logic [LANES-1:0]                  open_q;
  logic                              whole_q;
  logic [MAGNITUDE_W-1:0]            tail_run_q;

  always_ff @(posedge clk) begin
    magnitude_q <= compared_q;
    candidate_q <= candidate;
    open_q      <= open;
    whole_q     <= all_above[0][LANES - 1];
    tail_run_q  <= tail_run;
  end

  // Third stage: carried run maximum
  logic [MAGNITUDE_W-1:0] run_q;
  logic [MAGNITUDE_W-1:0] incoming_run;
  logic [MAGNITUDE_W-1:0] seam_run;
  logic [MAGNITUDE_W-1:0] loop_run;
  logic [MAGNITUDE_W-1:0] next_run;

  // At a pass seam the restored maximum is joined with the cycle outside the loop
  assign incoming_run = check_history ? restored_run : '0;
  assign seam_run     = (whole_q && incoming_run > tail_run_q) ? incoming_run : tail_run_q;
  assign loop_run     = (whole_q && run_q > tail_run_q) ? run_q : tail_run_q;
  assign next_run     = check_first ? seam_run : loop_run;

  always_ff @(posedge clk) begin
    if (check_valid) begin
      run_q <= next_run;
    end
  end

  // Signed clip errors
  logic [LANES-1:0][ERROR_W-1:0] clip_error;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      clip_error[k] = clip_negative[k] ? -ERROR_W'(clip_size[k]) : ERROR_W'(clip_size[k]);
    end
  end

  // Peaks: a lane whose run reaches the cycle start must also exceed the carried maximum
  logic [LANES-1:0]              exceeds;
  logic [LANES-1:0]              leads;
  logic [LANES-1:0]              peak;
  logic [LANES-1:0][ERROR_W-1:0] check_error;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      exceeds[k] = check_first ? (magnitude_q[k] > incoming_run) : (magnitude_q[k] > run_q);
      leads[k]   = candidate_q[k] && (!open_q[k] || exceeds[k]);
      peak[k]    = leads[k];
    end
    peak[LANES - 1] = leads[LANES - 1] && magnitude_q[LANES - 1] >= compared_q[0];
    for (int k = 0; k < LANES; k++) begin
      check_error[k] = peak[k] ? clip_error[k] : '0;
    end
  end

  // Lane 7 of a pass's last cycle waits in the history
  assign save_error     = check_error[LANES-2:0];
  assign save_pending   = leads[LANES - 1] ? clip_error[LANES - 1] : '0;
  assign save_magnitude = magnitude_q[LANES - 1];
  assign save_run       = next_run;
  assign save_lead      = leads[LANES - 1];

  // Decisions for the clip counts
  assign entry_peak = entry_history && restored_lead && restored_magnitude >= compared_q[0];
  assign check_peak = peak;

  // Entry for the band channels: the previous cycle's errors, or the restored ones
  always_ff @(posedge clk) begin
    error <= entry_first ? restored_entry : check_error;
  end

endmodule
