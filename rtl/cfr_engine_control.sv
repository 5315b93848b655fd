// Engine side of the buffers. It reads the working set of each pass in the
// engine read slots, unpacks one sample per band and cycle into the engine, and
// writes the results back in the engine write slots, following the engine's own
// output markers. Pass 1 reads A and writes B, pass 2 reads B and writes A, and
// pass 3 reads A and writes B, with no idle cycle between them.
module cfr_engine_control
  import cfr_pkg::*;
  import cfr_buffer_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [1:0]                  frame_phase,

  // Block start
  input  logic                        block_start,
  input  logic [SET_W-1:0]            start_a,
  input  logic [SET_W-1:0]            start_b,
  input  settings_t                   block_settings,
  output logic                        reads_done,

  // Reads
  output logic [1:0]                  read_request,
  output logic [SET_W-1:0]            read_set,
  output logic [WORD_W-1:0]           read_word,
  output logic                        unpack_next_valid,
  output logic [SET_W-1:0]            unpack_next_set,
  output logic                        unpack_next_half,
  output logic                        unpack_next_sub,

  // Engine input
  output logic                        in_valid,
  output logic                        in_first,
  output logic [1:0]                  in_pass,
  output logic [THRESHOLD_W-1:0]      in_threshold,
  output logic [GAIN_W-1:0]           in_gain,

  // Engine output
  input  logic                        out_valid,
  input  logic                        out_first,
  input  logic [1:0]                  out_pass,

  // Writes
  output logic                        result_capture,
  output logic [1:0]                  write_request,
  output logic [SET_W-1:0]            write_set,
  output logic [WORD_W-1:0]           write_word,
  output logic                        landed,
  output logic [SET_W-1:0]            landed_set
);

  // Read issue
  logic                reading;
  logic [1:0]          pass;
  logic [WORD_W-1:0]   word;
  logic [SET_W-1:0]    set_a;
  logic [SET_W-1:0]    set_b;
  logic                word_end;
  logic                pass_end;
  logic                last_word;
  logic                last_pass;

  assign read_request[0] = reading && frame_phase == request_phase(ENGINE_READ_SLOT, 0);
  assign read_request[1] = reading && frame_phase == request_phase(ENGINE_READ_SLOT, 1);
  assign read_set        = (pass == 2'd1) ? set_b : set_a;
  assign read_word       = word;
  assign word_end        = read_request[1];
  assign pass_end        = word_end && last_word;
  assign reads_done      = pass_end && last_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading   <= 1'b0;
      pass      <= '0;
      word      <= '0;
      last_word <= 1'b0;
      last_pass <= 1'b0;
      set_a     <= '0;
      set_b     <= '0;
    end else if (block_start) begin
      reading   <= 1'b1;
      pass      <= '0;
      word      <= '0;
      last_word <= 1'b0;
      last_pass <= 1'b0;
      set_a     <= start_a;
      set_b     <= start_b;
    end else if (word_end) begin
      word      <= word + 1'b1;
      last_word <= word == WORD_W'(SET_WORDS - 2);
      if (pass_end) begin
        pass      <= pass + 1'b1;
        last_pass <= pass == 2'(PASSES - 2);
        if (reads_done) begin
          reading <= 1'b0;
        end
      end
    end
  end

  // Read data reaches its register three cycles after the request
  typedef struct packed {
    logic             valid;
    logic             half;
    logic             first;
    logic [1:0]       pass;
    logic [SET_W-1:0] set;
  } read_tag_t;

  read_tag_t read_tag;
  read_tag_t read_delay [4];

  assign read_tag.valid = read_request[0] || read_request[1];
  assign read_tag.half  = read_request[1];
  assign read_tag.first = read_request[0] && word == '0;
  assign read_tag.pass  = pass;
  assign read_tag.set   = read_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        read_delay[i] <= '0;
      end
    end else begin
      read_delay[0] <= read_tag;
      for (int i = 1; i < 4; i++) begin
        read_delay[i] <= read_delay[i-1];
      end
    end
  end

  // The first sample of a pair leaves at the third stage, the second at the
  // fourth. The bands register their own copy of the selection a cycle ahead.
  logic       unpack_valid;
  logic       unpack_first;
  logic [1:0] unpack_pass;

  assign unpack_valid = read_delay[2].valid || read_delay[3].valid;
  assign unpack_pass  = read_delay[2].valid ? read_delay[2].pass : read_delay[3].pass;
  assign unpack_first = read_delay[2].valid && read_delay[2].first;

  assign unpack_next_valid = read_delay[1].valid || read_delay[2].valid;
  assign unpack_next_sub   = !read_delay[1].valid;
  assign unpack_next_set   = read_delay[1].valid ? read_delay[1].set : read_delay[2].set;
  assign unpack_next_half  = read_delay[1].valid ? read_delay[1].half : read_delay[2].half;

  // Engine input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid     <= 1'b0;
      in_first     <= 1'b0;
      in_pass      <= '0;
      in_threshold <= '0;
      in_gain      <= '0;
    end else begin
      in_valid <= unpack_valid;
      in_first <= unpack_first;
      if (unpack_valid) begin
        in_pass <= unpack_pass;
      end
      if (unpack_first) begin
        in_gain <= block_settings.gain;
        case (unpack_pass)
          2'd0:    in_threshold <= block_settings.threshold1;
          2'd1:    in_threshold <= block_settings.threshold2;
          default: in_threshold <= block_settings.threshold3;
        endcase
      end
    end
  end

  // Engine results, after one register where the write slot needs it
  logic       result_valid;
  logic       result_first;
  logic [1:0] result_pass;

  if (WRITE_WAIT != 0) begin : result_wait
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        result_valid <= 1'b0;
        result_first <= 1'b0;
        result_pass  <= '0;
      end else begin
        result_valid <= out_valid;
        result_first <= out_first;
        result_pass  <= out_pass;
      end
    end
  end else begin : result_direct
    assign result_valid = out_valid;
    assign result_first = out_first;
    assign result_pass  = out_pass;
  end

  // Write addresses follow the engine's markers
  logic [ADDRESS_W-1:0] next_address;
  logic [ADDRESS_W-1:0] address;
  logic [SET_W-1:0]     write_a;
  logic [SET_W-1:0]     write_b;

  assign address = result_first ? '0 : next_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_address <= '0;
      write_a      <= '0;
      write_b      <= '0;
    end else if (result_valid) begin
      next_address <= address + 1'b1;
      if (result_first && result_pass == 2'd0) begin
        write_a <= set_a;
        write_b <= set_b;
      end
    end
  end

  assign result_capture   = result_valid && !address[0];
  assign write_request[0] = result_valid && address[0] && !address[1];
  assign write_request[1] = result_valid && address[0] && address[1];
  assign write_set        = (result_pass == 2'd1) ? write_a : write_b;
  assign write_word       = address[ADDRESS_W-1:2];

  // The last write of pass 3 has landed at the end of its slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landed     <= 1'b0;
      landed_set <= '0;
    end else begin
      landed     <= write_request[1] && result_pass == 2'(PASSES - 1)
                    && write_word == WORD_W'(SET_WORDS - 1);
      landed_set <= write_b;
    end
  end

  // Read-to-write latency of every position: the position read at address q is
  // written at address q + 4 of the target set, one word later in the same half
  logic [1:0][WORD_W+2:0] read_record;

  for (genvar h = 0; h < 2; h++) begin : latency
    assign read_record[h] = {read_request[h], pass, word};

    position_latency: assert property (@(posedge clk) disable iff (!rst_n)
      write_request[h] && write_word != '0 |->
        POSITION_LATENCY <= PASS_BUDGET
        && $past(read_record[h], POSITION_LATENCY) == {1'b1, result_pass, write_word - 1'b1});
  end

  first_result_in_step: assert property (@(posedge clk) disable iff (!rst_n)
    result_valid && result_first |-> result_capture);

endmodule
