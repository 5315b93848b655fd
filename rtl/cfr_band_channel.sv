// Logic channel of one band, holding the ports of its eight buffer macros.
// Every role that uses a macro (engine read, fill write, engine write, drain
// read) has its own cycle of the four-cycle frame, so each request register
// takes at most one role per cycle. Fill samples are packed in pairs and wait
// for the fill slot, while engine results arrive in step with their write slot.
module cfr_band_channel
  import cfr_pkg::*;
  import cfr_buffer_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_enable,
  input  logic [1:0]                           frame_phase,

  // Fill
  input  logic                                 fill_valid,
  input  logic [SET_W-1:0]                     fill_set,
  input  logic [ADDRESS_W-1:0]                 fill_position,
  input  logic [COMPLEX_W-1:0]                 fill_sample,
  output logic                                 fill_done,

  // Engine reads
  input  logic [1:0]                           read_request,
  input  logic [SET_W-1:0]                     read_set,
  input  logic [WORD_W-1:0]                    read_word,
  input  logic                                 unpack_next_valid,
  input  logic [SET_W-1:0]                     unpack_next_set,
  input  logic                                 unpack_next_half,
  input  logic                                 unpack_next_sub,
  output logic [COMPLEX_W-1:0]                 engine_sample,

  // Engine writes
  input  logic                                 result_capture,
  input  logic [1:0]                           write_request,
  input  logic [SET_W-1:0]                     write_set,
  input  logic [WORD_W-1:0]                    write_word,
  input  logic [COMPLEX_W-1:0]                 result_sample,

  // Drain
  input  logic [1:0]                           drain_request,
  input  logic [SET_W-1:0]                     drain_set,
  input  logic [WORD_W-1:0]                    drain_word,
  input  logic                                 drain_select_valid,
  input  logic [SET_W-1:0]                     drain_select_set,
  input  logic                                 drain_select_half,
  output logic [63:0]                          drain_data,

  // Macros
  output logic [1:0][SETS-1:0]                 macro_enable,
  output logic [1:0]                           macro_write,
  output logic [1:0][WORD_W-1:0]               macro_address,
  output logic [1:0][63:0]                     macro_write_data,
  output logic [1:0][SETS-1:0]                 capture,
  input  logic [SETS-1:0][1:0][63:0]           read_data
);

  // Fill input register, with the packing step of the sample decoded ahead
  logic                     input_first;
  logic [1:0]               pair_complete;
  logic [SET_W-1:0]         input_set;
  logic [WORD_W-1:0]        input_word;
  logic [COMPLEX_W-1:0]     input_sample;
  logic                     input_clk;

  cfr_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (test_enable),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_first   <= 1'b0;
      pair_complete <= '0;
    end else begin
      input_first      <= fill_valid && !fill_position[0];
      pair_complete[0] <= fill_valid && fill_position[0] && !fill_position[1];
      pair_complete[1] <= fill_valid && fill_position[0] && fill_position[1];
    end
  end

  always_ff @(posedge input_clk) begin
    input_set      <= fill_set;
    input_word     <= fill_position[ADDRESS_W-1:2];
    input_sample   <= fill_sample;
  end

  // Fill packing
  logic [COMPLEX_W-1:0]     fill_first;
  logic [1:0][63:0]         hold_data;
  logic [1:0][WORD_W-1:0]   hold_word;
  logic [1:0][SET_W-1:0]    hold_set;
  logic [1:0]               hold_pending;
  logic [1:0]               fill_request;
  logic                     first_clk;

  cfr_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (input_first),
    .test_enable (test_enable),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    fill_first <= input_sample;
  end

  for (genvar h = 0; h < 2; h++) begin : fill_half
    logic              hold_clk;
    logic [63:0]       data;
    logic [WORD_W-1:0] word;
    logic [SET_W-1:0]  set;

    assign fill_request[h] = hold_pending[h] && frame_phase == request_phase(FILL_WRITE_SLOT, h);

    cfr_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (pair_complete[h]),
      .test_enable (test_enable),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      data <= {input_sample, fill_first};
      word <= input_word;
      set  <= input_set;
    end

    assign hold_data[h] = data;
    assign hold_word[h] = word;
    assign hold_set[h]  = set;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_pending <= '0;
      fill_done    <= 1'b0;
    end else begin
      hold_pending <= (hold_pending & ~fill_request) | pair_complete;
      fill_done    <= fill_request[1] && hold_word[1] == WORD_W'(SET_WORDS - 1);
    end
  end

  // First engine result of each pair
  logic [COMPLEX_W-1:0] result_first;
  logic                 result_clk;

  cfr_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_capture),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_first <= result_sample;
  end

  // Request registers, one per half. The write data select follows the frame,
  // because only the engine writes in the engine write slot.
  logic [1:0] engine_write_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_write_stage <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        engine_write_stage[h] <= 2'(frame_phase + 1'b1) == request_phase(ENGINE_WRITE_SLOT, h);
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : port
    logic              engine_read;
    logic              engine_write;
    logic              fill_write;
    logic              drain_read;
    logic              any_request;
    logic [SETS-1:0]   enable_next;
    logic [WORD_W-1:0] address_next;
    logic [63:0]       data_next;
    logic              address_clk;
    logic              data_clk;
    logic [WORD_W-1:0] address;
    logic [63:0]       data;

    assign engine_read  = read_request[h];
    assign engine_write = write_request[h];
    assign fill_write   = fill_request[h];
    assign drain_read   = drain_request[h];
    assign any_request  = engine_read || engine_write || fill_write || drain_read;

    for (genvar s = 0; s < SETS; s++) begin : target
      assign enable_next[s] = (engine_read && read_set == SET_W'(s))
                           || (engine_write && write_set == SET_W'(s))
                           || (fill_write && hold_set[h] == SET_W'(s))
                           || (drain_read && drain_set == SET_W'(s));
    end

    assign address_next = ({WORD_W{engine_read}} & read_word)
                        | ({WORD_W{engine_write}} & write_word)
                        | ({WORD_W{fill_write}} & hold_word[h])
                        | ({WORD_W{drain_read}} & drain_word);

    assign data_next = engine_write_stage[h] ? {result_sample, result_first} : hold_data[h];

    cfr_clock_gate u_address_gate (
      .clk         (clk),
      .enable      (any_request),
      .test_enable (test_enable),
      .gated_clk   (address_clk)
    );

    cfr_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (engine_write || fill_write),
      .test_enable (test_enable),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        macro_enable[h] <= '0;
        macro_write[h]  <= 1'b0;
        capture[h]      <= '0;
      end else begin
        macro_enable[h] <= enable_next;
        macro_write[h]  <= engine_write || fill_write;
        capture[h]      <= macro_enable[h] & ~{SETS{macro_write[h]}};
      end
    end

    always_ff @(posedge address_clk) begin
      address <= address_next;
    end

    always_ff @(posedge data_clk) begin
      data <= data_next;
    end

    assign macro_address[h]    = address;
    assign macro_write_data[h] = data;

    // Every role keeps to its own slot, so a macro never sees two requests
    one_request_per_cycle: assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0({engine_read, engine_write, fill_write, drain_read}));

    engine_read_in_slot: assert property (@(posedge clk) disable iff (!rst_n)
      engine_read |-> frame_phase == request_phase(ENGINE_READ_SLOT, h));

    engine_write_in_slot: assert property (@(posedge clk) disable iff (!rst_n)
      engine_write |-> frame_phase == request_phase(ENGINE_WRITE_SLOT, h));

    drain_read_in_slot: assert property (@(posedge clk) disable iff (!rst_n)
      drain_read |-> frame_phase == request_phase(DRAIN_READ_SLOT, h));

    fill_pair_not_lost: assert property (@(posedge clk) disable iff (!rst_n)
      pair_complete[h] |-> !hold_pending[h] || fill_request[h]);
  end

  // Unpack for the engine, selected by a one-hot register of this band
  logic                  unpack_valid;
  logic [SETS-1:0][1:0]  unpack_select;
  logic                  unpack_sub;
  logic [63:0]           unpack_word;
  logic                  engine_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unpack_valid  <= 1'b0;
      unpack_select <= '0;
      unpack_sub    <= 1'b0;
    end else begin
      unpack_valid <= unpack_next_valid;
      unpack_sub   <= unpack_next_sub;
      for (int s = 0; s < SETS; s++) begin
        for (int h = 0; h < 2; h++) begin
          unpack_select[s][h] <= unpack_next_valid && unpack_next_set == SET_W'(s)
                                 && unpack_next_half == 1'(h);
        end
      end
    end
  end

  always_comb begin
    unpack_word = '0;
    for (int s = 0; s < SETS; s++) begin
      for (int h = 0; h < 2; h++) begin
        unpack_word = unpack_word | ({64{unpack_select[s][h]}} & read_data[s][h]);
      end
    end
  end

  cfr_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (unpack_valid),
    .test_enable (test_enable),
    .gated_clk   (engine_clk)
  );

  always_ff @(posedge engine_clk) begin
    engine_sample <= unpack_sub ? unpack_word[63:32] : unpack_word[31:0];
  end

  // Drain
  logic drain_clk;

  cfr_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (drain_select_valid),
    .test_enable (test_enable),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drain_data <= read_data[drain_select_set][drain_select_half];
  end

endmodule
