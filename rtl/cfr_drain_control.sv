// Drain: reads the result set word by word in the drain slots and writes the
// output FIFO. Half 0 of every band gives one 256-bit word and half 1, two
// cycles later, the next. A read is issued only when the FIFO has a free place
// for its word, counting the words still in the pipeline.
module cfr_drain_control
  import cfr_pkg::*;
  import cfr_buffer_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [1:0]           frame_phase,

  input  logic                 drain_start,
  input  logic [SET_W-1:0]     start_set,
  input  logic [1:0]           start_delay,
  output logic                 drain_done,
  output logic [1:0]           publish_delay,

  // Reads
  output logic [1:0]           drain_request,
  output logic [SET_W-1:0]     drain_set,
  output logic [WORD_W-1:0]    drain_word,
  output logic                 drain_select_valid,
  output logic [SET_W-1:0]     drain_select_set,
  output logic                 drain_select_half,
  output logic                 drain_stage_valid,

  // Output FIFO
  input  logic [3:0]           fifo_read_pointer,
  output logic                 fifo_write,
  output logic                 fifo_marker
);

  logic              active;
  logic              half;
  logic [WORD_W-1:0] word;
  logic              last_word;
  logic [3:0]        issued;
  logic [3:0]        issued_next;
  logic [3:0]        occupied;
  logic [3:0]        occupied_next;
  logic              space;
  logic              space_next;
  logic [SET_W-1:0]  source_set;

  // Places taken in the FIFO, counting words still in the pipeline. The read
  // pointer only moves on, so judging the space a cycle early is safe.
  assign issued_next   = issued + 4'(drain_request != 2'b00);
  assign occupied      = issued - fifo_read_pointer;
  assign occupied_next = issued_next - fifo_read_pointer;
  assign space_next    = occupied_next < 4'(FIFO_DEPTH);
  assign drain_set  = source_set;
  assign drain_word = word;

  assign drain_request[0] = active && !half && space
                            && frame_phase == request_phase(DRAIN_READ_SLOT, 0);
  assign drain_request[1] = active && half && space
                            && frame_phase == request_phase(DRAIN_READ_SLOT, 1);
  assign drain_done       = drain_request[1] && last_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active         <= 1'b0;
      half           <= 1'b0;
      word           <= '0;
      last_word      <= 1'b0;
      issued         <= '0;
      space          <= 1'b1;
      source_set     <= '0;
      publish_delay  <= '0;
    end else begin
      if (drain_start) begin
        active         <= 1'b1;
        half           <= 1'b0;
        word           <= '0;
        last_word      <= 1'b0;
        source_set     <= start_set;
        publish_delay  <= start_delay;
      end else if (drain_request[0]) begin
        half <= 1'b1;
      end else if (drain_request[1]) begin
        half      <= 1'b0;
        word      <= word + 1'b1;
        last_word <= word == WORD_W'(SET_WORDS - 2);
        if (drain_done) begin
          active <= 1'b0;
        end
      end
      issued <= issued_next;
      space  <= space_next;
    end
  end

  // Drain pipeline
  typedef struct packed {
    logic             valid;
    logic             half;
    logic             marker;
    logic [SET_W-1:0] set;
  } drain_tag_t;

  drain_tag_t drain_tag;
  drain_tag_t drain_delay [5];

  assign drain_tag.valid  = drain_request != 2'b00;
  assign drain_tag.half   = drain_request[1];
  assign drain_tag.marker = drain_request[0] && word == '0;
  assign drain_tag.set    = source_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 5; i++) begin
        drain_delay[i] <= '0;
      end
    end else begin
      drain_delay[0] <= drain_tag;
      for (int i = 1; i < 5; i++) begin
        drain_delay[i] <= drain_delay[i-1];
      end
    end
  end

  assign drain_select_valid = drain_delay[2].valid;
  assign drain_select_set   = drain_delay[2].set;
  assign drain_select_half  = drain_delay[2].half;
  assign drain_stage_valid  = drain_delay[3].valid;
  assign fifo_write         = drain_delay[4].valid;
  assign fifo_marker        = drain_delay[4].marker;

  drain_start_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    drain_start |-> !active);

  fifo_never_overfilled: assert property (@(posedge clk) disable iff (!rst_n)
    occupied <= 4'(FIFO_DEPTH));

endmodule
