// Memory schedule of the buffer sets
package cfr_buffer_pkg;

  import cfr_pkg::*;

  // Set roles
  typedef enum logic [2:0] {
    SET_EMPTY    = 3'd0,
    SET_FILLING  = 3'd1,
    SET_FULL     = 3'd2,
    SET_WORK_A   = 3'd3,
    SET_WORK_B   = 3'd4,
    SET_RESULT   = 3'd5,
    SET_DRAINING = 3'd6
  } set_state_t;

  // Frame
  localparam int FRAME       = 4;
  localparam int HALF_OFFSET = 2;
  localparam int SET_W       = $clog2(SETS);
  localparam int WORD_W      = $clog2(SET_WORDS);
  localparam int ADDRESS_W   = $clog2(BLOCK_LENGTH);

  // Read slot to engine input, through the register beside the macro and the unpack register
  localparam int READ_TO_ENGINE = 3;

  // Engine results wait one register when their write slot would fall on the read slot
  localparam int WRITE_WAIT = ((READ_TO_ENGINE + 2 + ENGINE_LATENCY) % FRAME == 0) ? 1 : 0;

  // Slots of half 0 in the frame. Half 1 runs HALF_OFFSET cycles later.
  localparam int ENGINE_READ_SLOT  = 0;
  localparam int ENGINE_WRITE_SLOT = (READ_TO_ENGINE + 2 + ENGINE_LATENCY + WRITE_WAIT) % FRAME;
  localparam int FILL_WRITE_SLOT   = (ENGINE_WRITE_SLOT == 1) ? 2 : 1;
  localparam int DRAIN_READ_SLOT   = (ENGINE_WRITE_SLOT == 3) ? 2 : 3;

  // A block starts two cycles ahead of its first read slot
  localparam int START_PHASE = (ENGINE_READ_SLOT + FRAME - 2) % FRAME;

  // Latencies in clk_core cycles
  localparam int READ_TO_WRITE    = READ_TO_ENGINE + ENGINE_LATENCY + 2 + WRITE_WAIT;
  localparam int POSITION_LATENCY = READ_TO_WRITE + PASS_LAG;
  localparam int PASS_BUDGET      = 28;

  // Fill channel depth to bands 2 and 3, which pass a register in the centre channel
  localparam int FILL_DEPTH_FAR = 2;

  // Phase of the request stage, the cycle before a slot
  function automatic logic [1:0] request_phase(input int slot, input int half);
    return 2'((slot + HALF_OFFSET * half + FRAME - 1) % FRAME);
  endfunction

  function automatic logic [3:0] binary_to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] gray_to_binary(input logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int i = 2; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

endpackage
