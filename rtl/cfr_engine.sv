// Crest-factor engine: one pass of a block, one sample of every band per cycle.
// Each band channel interpolates its band onto the eight composite lanes and
// sends them to the composite section in the centre, which sums the bands,
// finds the peaks above the pass's threshold and returns their clip errors.
// The channels decimate the errors and subtract them from their input, four
// positions back, ENGINE_LATENCY cycles after the input.
module cfr_engine
  import cfr_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_enable,
  input  logic                            in_valid,
  input  logic                            in_first,
  input  logic [1:0]                      in_pass,
  input  logic [THRESHOLD_W-1:0]          in_threshold,
  input  logic [GAIN_W-1:0]               in_gain,
  input  logic [BANDS-1:0][COMPLEX_W-1:0] in_sample,
  output logic                            out_valid,
  output logic                            out_first,
  output logic [1:0]                      out_pass,
  output logic [BANDS-1:0][COMPLEX_W-1:0] out_sample,
  output logic                            busy,
  output logic [CLIP_COUNT_W-1:0]         clip_first,
  output logic [CLIP_COUNT_W-1:0]         clip_third,
  output logic                            clip_toggle,
  output logic                            clip_valid
);

  localparam int LANE_VALUE_W = 19;
  localparam int PARTIAL_W    = 27;

  // Position in the pass and the history flag of each pass
  logic [9:0]        address_count;
  logic              history_run;
  logic [PASSES-1:0] history_valid;
  logic [9:0]        input_address;
  logic              input_first;
  logic              input_last;
  logic              input_history;
  logic              pass_history;

  assign input_first   = in_valid && in_first;
  assign input_address = in_first ? '0 : address_count;
  assign input_last    = in_valid && input_address == 10'(BLOCK_LENGTH - 1);
  assign input_history = in_first ? pass_history : history_run;

  // Pass 3 does not occur; it reads as pass 0 so that no read leaves the table
  always_comb begin
    case (in_pass)
      2'd1:    pass_history = history_valid[1];
      2'd2:    pass_history = history_valid[2];
      default: pass_history = history_valid[0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_count <= '0;
      history_run   <= 1'b0;
      history_valid <= '0;
    end else if (in_valid) begin
      address_count <= input_address + 10'd1;
      history_run   <= input_history;
      for (int p = 0; p < PASSES; p++) begin
        if (input_last && in_pass == 2'(p)) begin
          history_valid[p] <= 1'b1;
        end
      end
    end
  end

  // Output markers and the clock gates' enable
  logic [ENGINE_LATENCY:1]      stage_valid;
  logic [ENGINE_LATENCY:1]      stage_first;
  logic [ENGINE_LATENCY:1][1:0] stage_pass;
  logic                         active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_pass  <= '0;
    end else begin
      stage_valid <= {stage_valid[ENGINE_LATENCY-1:1], in_valid};
      stage_first <= {stage_first[ENGINE_LATENCY-1:1], input_first};
      stage_pass  <= {stage_pass[ENGINE_LATENCY-1:1], in_pass};
    end
  end

  assign out_valid = stage_valid[ENGINE_LATENCY];
  assign out_first = stage_first[ENGINE_LATENCY];
  assign out_pass  = stage_pass[ENGINE_LATENCY];
  assign busy      = |stage_valid;
  assign active    = in_valid || busy;

  // Band channels
  logic [BANDS-1:0][LANES-1:0][LANE_VALUE_W-1:0] lane_value;
  logic [LANES-1:0][ERROR_W-1:0]                 error;
  logic [BANDS-1:0]                              result_valid;

  for (genvar b = 0; b < BANDS; b++) begin : band
    cfr_engine_channel #(
      .BAND         (b),
      .LANE_VALUE_W (LANE_VALUE_W),
      .PARTIAL_W    (PARTIAL_W)
    ) u_channel (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_enable   (test_enable),
      .enable        (active),
      .in_valid      (in_valid),
      .in_first      (input_first),
      .in_last       (input_last),
      .in_pass       (in_pass),
      .in_history    (input_history),
      .in_address    (input_address),
      .history_valid (history_valid),
      .in_sample     (in_sample[b]),
      .lane_value    (lane_value[b]),
      .error         (error),
      .result_valid  (result_valid[b]),
      .result        (out_sample[b])
    );
  end

  // Composite section
  cfr_composite #(
    .LANE_VALUE_W (LANE_VALUE_W)
  ) u_composite (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .enable       (active),
    .in_valid     (in_valid),
    .in_first     (input_first),
    .in_last      (input_last),
    .in_pass      (in_pass),
    .in_history   (input_history),
    .in_threshold (in_threshold),
    .in_gain      (in_gain),
    .lane_value   (lane_value),
    .error        (error),
    .clip_first   (clip_first),
    .clip_third   (clip_third),
    .clip_toggle  (clip_toggle),
    .clip_valid   (clip_valid)
  );

  // Every input index leaves exactly ENGINE_LATENCY cycles later, in step with the channels
  logic [$clog2(ENGINE_LATENCY + 1)-1:0] settle_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (settle_count != $bits(settle_count)'(ENGINE_LATENCY)) begin
      settle_count <= settle_count + 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    settle_count == $bits(settle_count)'(ENGINE_LATENCY) |-> out_valid == $past(in_valid, ENGINE_LATENCY));

  assert property (@(posedge clk) disable iff (!rst_n)
    out_valid |-> out_first == $past(input_first, ENGINE_LATENCY) && out_pass == $past(in_pass, ENGINE_LATENCY));

  assert property (@(posedge clk) disable iff (!rst_n) result_valid == {BANDS{out_valid}});

endmodule
