// Composite-side history: one register bank per pass, written at the pass's last cycle
module cfr_composite_history
  import cfr_pkg::*;
(
  input  logic                                 clk,

  input  logic                                 save,
  input  logic [1:0]                           save_pass,
  input  logic [LANES-2:0][ERROR_W-1:0]        save_error,
  input  logic [ERROR_W-1:0]                   save_pending,
  input  logic [MAGNITUDE_W-1:0]               save_magnitude,
  input  logic [MAGNITUDE_W-1:0]               save_run,
  input  logic                                 save_lead,

  input  logic [1:0]                           entry_pass,
  output logic [LANES-2:0][ERROR_W-1:0]        entry_error,
  output logic [ERROR_W-1:0]                   entry_pending,
  output logic [MAGNITUDE_W-1:0]               entry_magnitude,
  output logic                                 entry_lead,

  input  logic [1:0]                           run_pass,
  output logic [MAGNITUDE_W-1:0]               run
);

  logic [PASSES-1:0][LANES-2:0][ERROR_W-1:0] error_bank;
  logic [PASSES-1:0][ERROR_W-1:0]            pending_bank;
  logic [PASSES-1:0][MAGNITUDE_W-1:0]        magnitude_bank;
  logic [PASSES-1:0][MAGNITUDE_W-1:0]        run_bank;
  logic [PASSES-1:0]                         lead_bank;

  for (genvar p = 0; p < PASSES; p++) begin : bank
    always_ff @(posedge clk) begin
      if (save && save_pass == p) begin
        error_bank[p]     <= save_error;
        pending_bank[p]   <= save_pending;
        magnitude_bank[p] <= save_magnitude;
        run_bank[p]       <= save_run;
        lead_bank[p]      <= save_lead;
      end
    end
  end

  // Pass 3 does not occur; it reads as pass 0 so that no read leaves the banks
  always_comb begin
    case (entry_pass)
      2'd1: begin
        entry_error     = error_bank[1];
        entry_pending   = pending_bank[1];
        entry_magnitude = magnitude_bank[1];
        entry_lead      = lead_bank[1];
      end
      2'd2: begin
        entry_error     = error_bank[2];
        entry_pending   = pending_bank[2];
        entry_magnitude = magnitude_bank[2];
        entry_lead      = lead_bank[2];
      end
      default: begin
        entry_error     = error_bank[0];
        entry_pending   = pending_bank[0];
        entry_magnitude = magnitude_bank[0];
        entry_lead      = lead_bank[0];
      end
    endcase
  end

  always_comb begin
    case (run_pass)
      2'd1:    run = run_bank[1];
      2'd2:    run = run_bank[2];
      default: run = run_bank[0];
    endcase
  end

endmodule
