// Unit bench of the engine: drives engine_in.hex and checks engine_out.hex.
// Plusargs: +input=FILE +expected=FILE, +magnitude=FILE for the composite
// magnitudes inside the engine, and +gap_mode=none|fixed|random with
// +gap=N (idle cycles before each pass, or the most of them) and +seed=N.
// +reset_at=N resets the engine before input index N, after +reset_wait=N idle
// cycles, and starts the stream again from index 0, which must give the same
// outputs.
`timescale 1ns / 1ps

module engine_tb;
  import cfr_pkg::*;

  logic                            clk = 1'b0;
  logic                            rst_n = 1'b0;
  logic                            in_valid = 1'b0;
  logic                            in_first = 1'b0;
  logic [1:0]                      in_pass = '0;
  logic [THRESHOLD_W-1:0]          in_threshold = '0;
  logic [GAIN_W-1:0]               in_gain = '0;
  logic [BANDS-1:0][COMPLEX_W-1:0] in_sample = '0;
  logic                            out_valid;
  logic                            out_first;
  logic [1:0]                      out_pass;
  logic [BANDS-1:0][COMPLEX_W-1:0] out_sample;
  logic                            busy;

  cfr_engine u_engine (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (1'b0),
    .in_valid     (in_valid),
    .in_first     (in_first),
    .in_pass      (in_pass),
    .in_threshold (in_threshold),
    .in_gain      (in_gain),
    .in_sample    (in_sample),
    .out_valid    (out_valid),
    .out_first    (out_first),
    .out_pass     (out_pass),
    .out_sample   (out_sample),
    .busy         (busy)
  );

  always #0.5 clk = ~clk;

  // Vectors
  logic [163:0] stimulus [$];
  logic [127:0] expected [$];
  logic [LANES-1:0][MAGNITUDE_W-1:0] magnitude [$];

  task automatic read_vectors(input string input_file, input string expected_file);
    int           handle;
    logic [163:0] word;

    handle = $fopen(input_file, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", input_file);
    end
    while ($fscanf(handle, "%h\n", word) == 1) begin
      stimulus.push_back(word);
    end
    $fclose(handle);

    handle = $fopen(expected_file, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", expected_file);
    end
    while ($fscanf(handle, "%h\n", word) == 1) begin
      expected.push_back(word[127:0]);
    end
    $fclose(handle);

    if (stimulus.size() == 0 || stimulus.size() != expected.size()) begin
      $fatal(1, "%0d input lines against %0d expected lines", stimulus.size(), expected.size());
    end
  endtask

  task automatic read_magnitudes(input string magnitude_file);
    int                                handle;
    logic [LANES-1:0][MAGNITUDE_W-1:0] lanes;
    logic [LANES*20-1:0]               word;

    handle = $fopen(magnitude_file, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", magnitude_file);
    end
    while ($fscanf(handle, "%h\n", word) == 1) begin
      for (int k = 0; k < LANES; k++) begin
        lanes[k] = word[k * 20 +: MAGNITUDE_W];
      end
      magnitude.push_back(lanes);
    end
    $fclose(handle);
    if (magnitude.size() != stimulus.size()) begin
      $fatal(1, "%0d magnitude lines against %0d input lines", magnitude.size(), stimulus.size());
    end
  endtask

  // Cycle of each input index, to check the latency
  longint cycle = 0;
  longint input_cycle [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Output check
  int checked = 0;
  int mismatches = 0;
  int late = 0;

  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      if (checked >= expected.size()) begin
        $error("output %0d beyond the expected stream", checked);
        mismatches++;
      end else begin
        if (out_sample !== expected[checked]) begin
          if (mismatches < 10) begin
            $display("mismatch at index %0d (pass line %0d): got %h expected %h",
                     checked, checked % BLOCK_LENGTH, out_sample, expected[checked]);
          end
          mismatches++;
        end
        if (out_first !== (checked % BLOCK_LENGTH == 0) || out_pass !== stimulus[checked][161:160]) begin
          if (mismatches < 10) begin
            $display("marker error at index %0d: first %b pass %0d", checked, out_first, out_pass);
          end
          mismatches++;
        end
        if (cycle - input_cycle[checked] != ENGINE_LATENCY) begin
          late++;
        end
      end
      checked++;
    end
  end

  // Composite magnitudes, where the peak detector takes them
  int magnitude_index = 0;
  int magnitude_errors = 0;

  always @(posedge clk) begin
    if (rst_n && magnitude.size() > 0 && u_engine.u_composite.stage_valid[7]) begin
      if (u_engine.u_composite.magnitude !== magnitude[magnitude_index]) begin
        if (magnitude_errors < 10) begin
          $display("magnitude mismatch at index %0d: got %h expected %h",
                   magnitude_index, u_engine.u_composite.magnitude, magnitude[magnitude_index]);
        end
        magnitude_errors++;
      end
      magnitude_index++;
    end
  end

  // Stimulus
  string  input_file;
  string  magnitude_file;
  string  expected_file;
  string  gap_mode;
  int     gap;
  int     seed;
  int     idle;
  int     reset_at;
  int     reset_wait;

  initial begin
    if (!$value$plusargs("input=%s", input_file) || !$value$plusargs("expected=%s", expected_file)) begin
      $fatal(1, "give +input=FILE and +expected=FILE");
    end
    if (!$value$plusargs("gap_mode=%s", gap_mode)) begin
      gap_mode = "none";
    end
    if (!$value$plusargs("gap=%d", gap)) begin
      gap = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = 0;
    end
    if (!$value$plusargs("reset_wait=%d", reset_wait)) begin
      reset_wait = 0;
    end
    void'($urandom(seed));
    read_vectors(input_file, expected_file);
    if ($value$plusargs("magnitude=%s", magnitude_file)) begin
      read_magnitudes(magnitude_file);
    end

    repeat (8) @(posedge clk);
    #0.1 rst_n = 1'b1;

    for (int index = 0; index < stimulus.size(); index++) begin
      if (reset_at > 0 && index == reset_at) begin
        @(posedge clk);
        #0.1 in_valid = 1'b0;
        repeat (reset_wait) @(posedge clk);
        #0.1 rst_n = 1'b0;
        repeat (8) @(posedge clk);
        #0.1 rst_n = 1'b1;
        $display("engine_tb: reset before index %0d, %0d outputs seen, stream starts again", index, checked);
        checked = 0;
        magnitude_index = 0;
        input_cycle.delete();
        reset_at = 0;
        index = 0;
      end
      if (index % BLOCK_LENGTH == 0) begin
        case (gap_mode)
          "fixed":  idle = gap;
          "random": idle = $urandom_range(gap, 0);
          default:  idle = 0;
        endcase
        repeat (idle) begin
          @(posedge clk);
          #0.1 in_valid = 1'b0;
          in_sample = 'x;
        end
      end
      @(posedge clk);
      #0.1 in_valid = 1'b1;
      in_first     = stimulus[index][162];
      in_pass      = stimulus[index][161:160];
      in_threshold = stimulus[index][154:136];
      in_gain      = stimulus[index][135:128];
      in_sample    = stimulus[index][127:0];
      input_cycle.push_back(cycle);
    end
    @(posedge clk);
    #0.1 in_valid = 1'b0;
    in_first = 1'b0;

    repeat (ENGINE_LATENCY + 4) @(posedge clk);
    if (busy) begin
      $error("engine still busy after the last output");
      mismatches++;
    end

    $display("engine_tb: %0d outputs checked of %0d, %0d mismatches, %0d off latency, %0d magnitudes checked, %0d wrong, gaps %s %0d",
             checked, expected.size(), mismatches, late, magnitude_index, magnitude_errors, gap_mode, gap);
    if (checked != expected.size() || mismatches != 0 || late != 0 || magnitude_errors != 0
        || (magnitude.size() > 0 && magnitude_index != magnitude.size())) begin
      $fatal(1, "engine_tb: FAILED");
    end
    $finish;
  end

endmodule
