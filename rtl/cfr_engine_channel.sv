// Band channel of the engine: interpolator, decimator, correction and the band's history.
// History macro 0 is a ring of the band's input samples, 16 pair words per
// pass, which serves as the correction delay line and keeps each pass's last
// samples for its next block. Macro 1 keeps the decimator's carried sums at
// the end of each pass, which the next block of that pass adds to its first
// three outputs. Control runs on the free clock with reset, data on the
// channel's gated clock without.
module cfr_engine_channel
  import cfr_pkg::*;
#(
  parameter int BAND         = 0,
  parameter int LANE_VALUE_W = 19,
  parameter int PARTIAL_W    = 27
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_enable,
  input  logic                               enable,

  // Input stage control
  input  logic                               in_valid,
  input  logic                               in_first,
  input  logic                               in_last,
  input  logic [1:0]                         in_pass,
  input  logic                               in_history,
  input  logic [9:0]                         in_address,
  input  logic [PASSES-1:0]                  history_valid,
  input  logic [COMPLEX_W-1:0]               in_sample,

  // Composite side
  output logic [LANES-1:0][LANE_VALUE_W-1:0] lane_value,
  input  logic [LANES-1:0][ERROR_W-1:0]      error,

  output logic                               result_valid,
  output logic [COMPLEX_W-1:0]               result
);

  localparam int STAGES = 14;

  // Stage in which the decimator takes an error entry; the correction follows it
  localparam int ENTRY = STAGES - 2;

  // The next pass's seed is fetched halfway through this pass, at even
  // positions, in whose cycles no ring read is due.
  localparam logic [9:0] FETCH_ADDRESS = 10'd512;

  logic gated_clk;

  cfr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Control pipeline; stage s holds the sample that entered s cycles ago
  logic [STAGES:1]       stage_valid;
  logic [STAGES:1]       stage_first;
  logic [STAGES:1]       stage_last;
  logic [STAGES:1][1:0]  stage_pass;
  logic [STAGES:1]       stage_history;
  logic [STAGES:1][9:0]  stage_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid   <= '0;
      stage_first   <= '0;
      stage_last    <= '0;
      stage_pass    <= '0;
      stage_history <= '0;
      stage_address <= '0;
    end else begin
      stage_valid   <= {stage_valid[STAGES-1:1], in_valid};
      stage_first   <= {stage_first[STAGES-1:1], in_first};
      stage_last    <= {stage_last[STAGES-1:1], in_last};
      stage_pass    <= {stage_pass[STAGES-1:1], in_pass};
      stage_history <= {stage_history[STAGES-1:1], in_history};
      stage_address <= {stage_address[STAGES-1:1], in_address};
    end
  end

  assign result_valid = stage_valid[STAGES];

  // History macros
  logic [1:0]       read_enable;
  logic [1:0][5:0]  read_address;
  logic [1:0][63:0] read_data;
  logic [1:0]       write_enable;
  logic [1:0][5:0]  write_address;
  logic [1:0][63:0] write_data;

  for (genvar h = 0; h < 2; h++) begin : hist
    cfr_sram_tp u_sram (
      .clk           (clk),
      .read_enable   (read_enable[h]),
      .read_address  (read_address[h]),
      .read_data     (read_data[h]),
      .write_enable  (write_enable[h]),
      .write_address (write_address[h]),
      .write_data    (write_data[h])
    );

    // No read and write of one word in a cycle
    assert property (@(posedge clk) disable iff (!rst_n)
      !(read_enable[h] && write_enable[h] && read_address[h] == write_address[h]));
  end

  // Seed of the next pass: its last three positions of the previous block
  logic [2:0][COMPLEX_W-1:0] seed;
  logic                      seed_valid;
  logic [2:0][COMPLEX_W-1:0] seed_masked;
  logic [1:0]                next_pass;
  logic                      fetch_low;
  logic                      fetch_high;
  logic                      fetched_low;
  logic                      fetched_high;

  assign next_pass    = (stage_pass[1] == 2'd2) ? 2'd0 : stage_pass[1] + 2'd1;
  assign fetch_low    = stage_valid[1] && stage_address[1] == FETCH_ADDRESS;
  assign fetch_high   = stage_valid[1] && stage_address[1] == FETCH_ADDRESS + 10'd2;
  assign fetched_low  = stage_valid[3] && stage_address[3] == FETCH_ADDRESS;
  assign fetched_high = stage_valid[3] && stage_address[3] == FETCH_ADDRESS + 10'd2;

  always_ff @(posedge gated_clk) begin
    if (fetched_low) begin
      seed[2] <= read_data[0][63:32];
    end
    if (fetched_high) begin
      seed[1] <= read_data[0][31:0];
      seed[0] <= read_data[0][63:32];
    end
  end

  // The next pass's history flag cannot change before that pass starts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_valid <= 1'b0;
    end else if (fetched_high) begin
      case (stage_pass[3])
        2'd0:    seed_valid <= history_valid[1];
        2'd1:    seed_valid <= history_valid[2];
        default: seed_valid <= history_valid[0];
      endcase
    end
  end

  assign seed_masked = seed_valid ? seed : '0;

  // Input register, and the even sample of a ring pair
  logic [COMPLEX_W-1:0] sample_q;
  logic [COMPLEX_W-1:0] even_sample;

  always_ff @(posedge gated_clk) begin
    sample_q <= in_sample;
    if (stage_valid[1] && !stage_address[1][0]) begin
      even_sample <= sample_q;
    end
  end

  // Interpolator
  cfr_interpolator #(
    .BAND         (BAND),
    .LANE_VALUE_W (LANE_VALUE_W)
  ) u_interpolator (
    .clk        (gated_clk),
    .sample     (sample_q),
    .load       (stage_valid[1]),
    .first      (stage_first[1]),
    .seed       (seed_masked),
    .lane_value (lane_value)
  );

  // Sample ring: pair {odd, even} written at the odd position
  assign write_enable[0]  = stage_valid[1] && stage_address[1][0];
  assign write_address[0] = {stage_pass[1], stage_address[1][4:1]};
  assign write_data[0]    = {sample_q, even_sample};

  // Macro reads, requested two cycles before the data is taken
  logic       ring_read;
  logic [3:0] ring_slot;

  assign ring_read = stage_valid[ENTRY - 2] && !stage_address[ENTRY - 2][0];
  assign ring_slot = stage_address[ENTRY - 2][4:1] - 4'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= '0;
    end else begin
      read_enable[0] <= ring_read || fetch_low || fetch_high;
      read_enable[1] <= stage_valid[ENTRY - 3] && stage_history[ENTRY - 3] && stage_address[ENTRY - 3] < 10'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_low || fetch_high) begin
      read_address[0] <= {next_pass, 3'b111, fetch_high};
    end else begin
      read_address[0] <= {stage_pass[ENTRY - 2], ring_slot};
    end
    read_address[1] <= {stage_pass[ENTRY - 3], stage_address[ENTRY - 3][3:0]};
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(ring_read && (fetch_low || fetch_high)));

  // Original sample for the correction, and the previous block's share for the first projections.
  // The original is selected and registered one stage ahead of the correction,
  // which keeps the select on the macro's data out of the correction's adder.
  logic                       from_history;
  logic [COMPLEX_W-1:0]       odd_sample;
  logic [COMPLEX_W-1:0]       original;
  logic [1:0][PARTIAL_W-1:0]  history_share;
  logic [1:0][PARTIAL_W-1:0]  history_term;

  assign from_history = stage_address[ENTRY] < 10'd4 && !stage_history[ENTRY];

  always_ff @(posedge gated_clk) begin
    if (stage_valid[ENTRY] && !stage_address[ENTRY][0]) begin
      odd_sample <= read_data[0][63:32];
    end
    if (from_history) begin
      original <= '0;
    end else if (stage_address[ENTRY][0]) begin
      original <= odd_sample;
    end else begin
      original <= read_data[0][31:0];
    end
    if (stage_valid[ENTRY - 1] && stage_address[ENTRY - 1] < 10'd3) begin
      history_share[0] <= read_data[1][PARTIAL_W-1:0];
      history_share[1] <= read_data[1][2*PARTIAL_W-1:PARTIAL_W];
    end
  end

  assign history_term = (stage_history[ENTRY] && stage_address[ENTRY] < 10'd3) ? history_share : '0;

  // Decimator and correction
  logic [1:0][PARTIAL_W-1:0]      projection;
  logic [2:0][1:0][PARTIAL_W-1:0] state;

  cfr_decimator #(
    .BAND      (BAND),
    .PARTIAL_W (PARTIAL_W)
  ) u_decimator (
    .clk         (gated_clk),
    .error       (error),
    .entry_valid (stage_valid[ENTRY]),
    .early_first (stage_first[ENTRY - 1]),
    .history     (history_term),
    .projection  (projection),
    .state       (state)
  );

  cfr_correction #(
    .PARTIAL_W (PARTIAL_W)
  ) u_correction (
    .clk        (gated_clk),
    .original   (original),
    .projection (projection),
    .corrected  (result)
  );

  // Carried sums of a finished pass go to macro 1 over three cycles
  logic [2:0]                     saving;
  logic [1:0]                     saving_pass;
  logic [1:0][1:0][PARTIAL_W-1:0] saved_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saving      <= '0;
      saving_pass <= '0;
    end else begin
      saving <= {saving[1:0], stage_valid[ENTRY] && stage_last[ENTRY]};
      if (stage_valid[ENTRY] && stage_last[ENTRY]) begin
        saving_pass <= stage_pass[ENTRY];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (saving[0]) begin
      saved_state <= state[2:1];
    end
  end

  always_comb begin
    write_enable[1]  = |saving;
    write_address[1] = {saving_pass, 2'b00, saving[2], saving[1]};
    write_data[1]    = '0;
    if (saving[0]) begin
      write_data[1][2*PARTIAL_W-1:0] = state[0];
    end else if (saving[1]) begin
      write_data[1][2*PARTIAL_W-1:0] = saved_state[0];
    end else begin
      write_data[1][2*PARTIAL_W-1:0] = saved_state[1];
    end
  end

endmodule
