// Buffer sets: per band, four sets of two 256x64 macros and the band's channel
module cfr_buffers
  import cfr_pkg::*;
  import cfr_buffer_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_enable,
  input  logic [1:0]                          frame_phase,
  input  set_state_t [SETS-1:0]               set_state,

  // Fill
  input  logic [BANDS-1:0]                    fill_valid,
  input  logic [BANDS-1:0][SET_W-1:0]         fill_set,
  input  logic [BANDS-1:0][ADDRESS_W-1:0]     fill_position,
  input  logic [BANDS-1:0][COMPLEX_W-1:0]     fill_sample,
  output logic [BANDS-1:0]                    fill_done,

  // Engine reads
  input  logic [1:0]                          read_request,
  input  logic [SET_W-1:0]                    read_set,
  input  logic [WORD_W-1:0]                   read_word,
  input  logic                                unpack_next_valid,
  input  logic [SET_W-1:0]                    unpack_next_set,
  input  logic                                unpack_next_half,
  input  logic                                unpack_next_sub,
  output logic [BANDS-1:0][COMPLEX_W-1:0]     engine_sample,

  // Engine writes
  input  logic                                result_capture,
  input  logic [1:0]                          write_request,
  input  logic [SET_W-1:0]                    write_set,
  input  logic [WORD_W-1:0]                   write_word,
  input  logic [BANDS-1:0][COMPLEX_W-1:0]     out_sample,

  // Drain
  input  logic [1:0]                          drain_request,
  input  logic [SET_W-1:0]                    drain_set,
  input  logic [WORD_W-1:0]                   drain_word,
  input  logic                                drain_select_valid,
  input  logic [SET_W-1:0]                    drain_select_set,
  input  logic                                drain_select_half,
  input  logic                                drain_stage_valid,
  output logic [255:0]                        drain_output
);

  logic [BANDS-1:0][63:0] band_drain;

  for (genvar b = 0; b < BANDS; b++) begin : band
    logic [1:0][SETS-1:0]       macro_enable;
    logic [1:0]                 macro_write;
    logic [1:0][WORD_W-1:0]     macro_address;
    logic [1:0][63:0]           macro_write_data;
    logic [1:0][SETS-1:0]       capture;
    logic [SETS-1:0][1:0][63:0] read_data;
    logic [COMPLEX_W-1:0]       result_sample;

    // Engine results meet the write slot directly, or after one register
    if (WRITE_WAIT != 0) begin : result_wait
      logic [COMPLEX_W-1:0] result_delayed;

      always_ff @(posedge clk) begin
        result_delayed <= out_sample[b];
      end

      assign result_sample = result_delayed;
    end else begin : result_direct
      assign result_sample = out_sample[b];
    end

    cfr_band_channel u_channel (
      .clk                (clk),
      .rst_n              (rst_n),
      .test_enable        (test_enable),
      .frame_phase        (frame_phase),
      .fill_valid         (fill_valid[b]),
      .fill_set           (fill_set[b]),
      .fill_position      (fill_position[b]),
      .fill_sample        (fill_sample[b]),
      .fill_done          (fill_done[b]),
      .read_request       (read_request),
      .read_set           (read_set),
      .read_word          (read_word),
      .unpack_next_valid  (unpack_next_valid),
      .unpack_next_set    (unpack_next_set),
      .unpack_next_half   (unpack_next_half),
      .unpack_next_sub    (unpack_next_sub),
      .engine_sample      (engine_sample[b]),
      .result_capture     (result_capture),
      .write_request      (write_request),
      .write_set          (write_set),
      .write_word         (write_word),
      .result_sample      (result_sample),
      .drain_request      (drain_request),
      .drain_set          (drain_set),
      .drain_word         (drain_word),
      .drain_select_valid (drain_select_valid),
      .drain_select_set   (drain_select_set),
      .drain_select_half  (drain_select_half),
      .drain_data         (band_drain[b]),
      .macro_enable       (macro_enable),
      .macro_write        (macro_write),
      .macro_address      (macro_address),
      .macro_write_data   (macro_write_data),
      .capture            (capture),
      .read_data          (read_data)
    );

    for (genvar s = 0; s < SETS; s++) begin : set
      for (genvar h = 0; h < 2; h++) begin : half
        logic [63:0] macro_read_data;
        logic [63:0] read_register;
        logic        read_clk;

        cfr_sram_sp u_sram (
          .clk        (clk),
          .enable     (macro_enable[h][s]),
          .write      (macro_write[h]),
          .address    (macro_address[h]),
          .write_data (macro_write_data[h]),
          .read_data  (macro_read_data)
        );

        // Read data goes straight into a register beside the macro
        cfr_clock_gate u_read_gate (
          .clk         (clk),
          .enable      (capture[h][s]),
          .test_enable (test_enable),
          .gated_clk   (read_clk)
        );

        always_ff @(posedge read_clk) begin
          read_register <= macro_read_data;
        end

        assign read_data[s][h] = read_register;

        // A macro is written only in a role that writes it and read only in one that reads it
        write_matches_role: assert property (@(posedge clk) disable iff (!rst_n)
          macro_enable[h][s] && macro_write[h] |->
            $past(set_state[s]) == SET_FILLING || $past(set_state[s]) == SET_WORK_A
            || $past(set_state[s]) == SET_WORK_B);

        read_matches_role: assert property (@(posedge clk) disable iff (!rst_n)
          macro_enable[h][s] && !macro_write[h] |->
            $past(set_state[s]) == SET_WORK_A || $past(set_state[s]) == SET_WORK_B
            || $past(set_state[s]) == SET_DRAINING);
      end
    end
  end

  // Drain word: band b at position 2k+t on bits 32(4t+b)+31..32(4t+b)
  logic drain_output_clk;

  cfr_clock_gate u_drain_output_gate (
    .clk         (clk),
    .enable      (drain_stage_valid),
    .test_enable (test_enable),
    .gated_clk   (drain_output_clk)
  );

  always_ff @(posedge drain_output_clk) begin
    for (int b = 0; b < BANDS; b++) begin
      drain_output[COMPLEX_W*b +: COMPLEX_W]           <= band_drain[b][31:0];
      drain_output[COMPLEX_W*(BANDS+b) +: COMPLEX_W]   <= band_drain[b][63:32];
    end
  end

endmodule
