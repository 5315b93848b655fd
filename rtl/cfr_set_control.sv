// Roles of the four buffer sets, which all bands share. The fill claims an
// empty set and marks it full once every band has written its last word. A
// block starts at a block seam with the oldest full set as A and an empty set as
// B, A is released after the last read of pass 3, and B becomes a result when
// the last write of pass 3 has landed. While a full set waits for an idle
// engine, the last empty set is kept for B, so the fill can never take them all.
// A DAC reset loses the draining set only if its word 0 has left the output
// FIFO; otherwise the set drains again from word 0 once the reset is over.
module cfr_set_control
  import cfr_pkg::*;
  import cfr_buffer_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      fifo_rst_n,
  output logic                      drain_allowed,
  input  logic                      sent_parity,
  output logic [1:0]                frame_phase,
  output set_state_t [SETS-1:0]     set_state,

  // Settings
  input  settings_t                 delivered,
  output settings_t                 block_settings,

  // Fill
  output logic                      fill_open,
  output logic [SET_W-1:0]          fill_set,
  input  logic                      last_pop,
  input  logic [BANDS-1:0]          fill_done,

  // Engine
  output logic                      block_start,
  output logic [SET_W-1:0]          start_a,
  output logic [SET_W-1:0]          start_b,
  input  logic                      reads_done,
  input  logic                      landed,
  input  logic [SET_W-1:0]          landed_set,
  input  logic                      engine_active,

  // Drain
  output logic                      drain_start,
  output logic [SET_W-1:0]          drain_start_set,
  output logic [1:0]                drain_start_delay,
  input  logic                      drain_done,

  // Status
  output logic                      engine_busy,
  output logic [15:0]               blocks_gray
);

  typedef enum logic [1:0] {
    FILL_IDLE    = 2'd0,
    FILL_OPEN    = 2'd1,
    FILL_CLOSING = 2'd2
  } fill_mode_t;

  localparam logic [1:0] FILL_LAST_PHASE = request_phase(FILL_WRITE_SLOT, 1);

  // Frame, with the block start phase decoded a cycle ahead
  logic start_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_phase <= '0;
      start_phase <= 2'(START_PHASE) == 2'd0;
    end else begin
      frame_phase <= frame_phase + 1'b1;
      start_phase <= 2'(frame_phase + 1'b1) == 2'(START_PHASE);
    end
  end

  logic [1:0]       publish_delay [SETS];
  fill_mode_t       fill_mode;
  logic [1:0]       fill_delay;
  logic [BANDS-1:0] done_arrived;
  logic [BANDS-1:0] done_seen;
  logic             engine_reading;
  logic [SET_W-1:0] engine_a;
  logic             drain_busy;
  logic             drain_again;
  logic             drain_first;
  logic             drain_parity;
  logic             block_started;


  // Blocks begun on the DAC link, from clk_dac
  logic sent_parity_seen;

  cfr_sync u_sent_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (sent_parity),
    .sync_out (sent_parity_seen)
  );

  // Full sets wait for the engine, and results for the drain, in block order
  logic             fill_complete;
  logic             full_waiting;
  logic [SET_W-1:0] full_set;
  logic             result_waiting;
  logic [SET_W-1:0] result_set;

  cfr_set_queue u_full_order (
    .clk      (clk),
    .rst_n    (rst_n),
    .push     (fill_complete),
    .push_set (fill_set),
    .pop      (block_start),
    .head     (full_set),
    .waiting  (full_waiting)
  );

  cfr_set_queue u_result_order (
    .clk      (clk),
    .rst_n    (rst_n),
    .push     (landed),
    .push_set (landed_set),
    .pop      (drain_first),
    .head     (result_set),
    .waiting  (result_waiting)
  );

  // Sets by role, with the empty flags kept in registers beside the states
  logic [SETS-1:0]  is_empty;
  logic [SETS-1:0]  is_draining;
  logic [SETS-1:0]  is_working;
  logic             any_empty;
  logic             two_empty;
  logic [SET_W-1:0] lowest_empty;
  logic [SET_W-1:0] highest_empty;
  logic [SET_W-1:0] draining_set;

  always_comb begin
    lowest_empty  = '0;
    highest_empty = '0;
    draining_set  = '0;
    for (int s = SETS - 1; s >= 0; s--) begin
      is_draining[s] = set_state[s] == SET_DRAINING;
      is_working[s]  = set_state[s] == SET_WORK_A || set_state[s] == SET_WORK_B;
      if (is_empty[s]) begin
        lowest_empty = SET_W'(s);
      end
      if (is_draining[s]) begin
        draining_set = SET_W'(s);
      end
    end
    for (int s = 0; s < SETS; s++) begin
      if (is_empty[s]) begin
        highest_empty = SET_W'(s);
      end
    end
  end

  assign any_empty = |is_empty;
  assign two_empty = (is_empty[0] && (is_empty[1] || is_empty[2] || is_empty[3]))
                  || (is_empty[1] && (is_empty[2] || is_empty[3]))
                  || (is_empty[2] && is_empty[3]);

  // Decisions. While a full set waits for an idle engine, the last empty set is
  // kept for B. The fill takes the highest empty set and B the lowest.
  logic need_b;
  logic fill_claim;
  logic word0_sent;
  logic drain_release;

  assign need_b            = full_waiting && !engine_reading;
  assign fill_claim        = fill_mode == FILL_IDLE && (need_b ? two_empty : any_empty);
  assign fill_complete     = fill_mode == FILL_CLOSING && &(done_seen | done_arrived);
  assign block_start       = start_phase && !engine_reading && full_waiting && any_empty;
  assign start_a           = full_set;
  assign start_b           = lowest_empty;
  assign drain_again       = !drain_busy && is_draining != '0;
  assign drain_start       = drain_allowed && !drain_busy && (result_waiting || drain_again);
  assign drain_first       = drain_start && !drain_again;
  assign drain_start_set   = drain_again ? draining_set : result_set;
  assign drain_start_delay = publish_delay[drain_start_set];
  assign word0_sent        = sent_parity_seen == drain_parity;
  assign drain_release     = drain_done || (!drain_allowed && word0_sent);

  // Set states. At most one event falls on a set in a cycle.
  set_state_t [SETS-1:0] state_next;

  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      state_next[s] = set_state[s];
      if (fill_claim && highest_empty == SET_W'(s)) begin
        state_next[s] = SET_FILLING;
      end
      if (fill_complete && fill_set == SET_W'(s)) begin
        state_next[s] = SET_FULL;
      end
      if (block_start && start_a == SET_W'(s)) begin
        state_next[s] = SET_WORK_A;
      end
      if (block_start && start_b == SET_W'(s)) begin
        state_next[s] = SET_WORK_B;
      end
      if (reads_done && engine_a == SET_W'(s)) begin
        state_next[s] = SET_EMPTY;
      end
      if (landed && landed_set == SET_W'(s)) begin
        state_next[s] = SET_RESULT;
      end
      if (drain_first && result_set == SET_W'(s)) begin
        state_next[s] = SET_DRAINING;
      end
      if (is_draining[s] && drain_release) begin
        state_next[s] = SET_EMPTY;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SETS; s++) begin
        set_state[s]     <= SET_EMPTY;
        is_empty[s]      <= 1'b1;
        publish_delay[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SETS; s++) begin
        set_state[s] <= state_next[s];
        is_empty[s]  <= state_next[s] == SET_EMPTY;

        // The output is held back for a block that starts at once, so that its
        // latency does not depend on where in the frame its last sample came;
        // a block that waited for the engine gets no hold.
        if (fill_complete && fill_set == SET_W'(s)) begin
          publish_delay[s] <= fill_delay;
        end else if (block_start && start_b == SET_W'(s)) begin
          publish_delay[s] <= publish_delay[start_a];
        end else if (start_phase && set_state[s] == SET_FULL && !(block_start && start_a == SET_W'(s))) begin
          publish_delay[s] <= '0;
        end
      end
    end
  end

  // Fill. fill_open is the OPEN state decoded ahead into a register of its own,
  // because it reaches the skid buffer at the west edge from the centre.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_mode     <= FILL_IDLE;
      fill_set      <= '0;
      fill_delay    <= '0;
      done_arrived  <= '0;
      done_seen     <= '0;
      fill_open     <= 1'b0;
    end else begin
      done_arrived <= fill_done;
      fill_open    <= (fill_mode == FILL_IDLE && fill_claim) || (fill_mode == FILL_OPEN && !last_pop);
      case (fill_mode)
        FILL_IDLE: begin
          if (fill_claim) begin
            fill_mode     <= FILL_OPEN;
            fill_set      <= highest_empty;
            done_seen     <= '0;
          end
        end
        FILL_OPEN: begin
          if (last_pop) begin
            fill_mode  <= FILL_CLOSING;
            fill_delay <= frame_phase + 2'(FILL_DEPTH_FAR) - FILL_LAST_PHASE;
          end
        end
        default: begin
          done_seen <= done_seen | done_arrived;
          if (fill_complete) begin
            fill_mode <= FILL_IDLE;
          end
        end
      endcase
    end
  end

  // Engine and drain. The drain and its set follow the reset of the FIFO's
  // write side a cycle late, both alike, which keeps that reset's large fan-out
  // out of these paths. During that reset the draining set is released once the
  // link is seen to have begun it; the parity from clk_dac has settled within
  // three cycles of the reset, long before the drain is allowed again. A set
  // still draining then starts again from word 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_reading <= 1'b0;
      engine_a       <= '0;
      block_settings <= SETTINGS_RESET;
      drain_busy     <= 1'b0;
      drain_parity   <= 1'b0;
      drain_allowed  <= 1'b0;
    end else begin
      drain_allowed <= fifo_rst_n;
      if (drain_start) begin
        drain_busy <= 1'b1;
      end else if (drain_done || !drain_allowed) begin
        drain_busy <= 1'b0;
      end
      if (drain_first) begin
        drain_parity <= !drain_parity;
      end
      if (block_start) begin
        engine_reading <= 1'b1;
        engine_a       <= start_a;
      end else if (reads_done) begin
        engine_reading <= 1'b0;
      end

      // Taken a cycle after the start, still three cycles before the first pass needs it
      if (block_started) begin
        block_settings <= delivered;
      end
    end
  end

  // Status. The count follows the start by a cycle and its Gray code by two,
  // and the increment is prepared in a register of its own.
  logic [15:0] blocks;
  logic [15:0] blocks_incremented;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_started      <= 1'b0;
      blocks             <= '0;
      blocks_incremented <= 16'd1;
      blocks_gray        <= '0;
      engine_busy        <= 1'b0;
    end else begin
      block_started      <= block_start;
      blocks_incremented <= blocks + 1'b1;
      blocks_gray        <= blocks ^ (blocks >> 1);
      engine_busy        <= engine_reading || (|is_working) || engine_active;
      if (block_started) begin
        blocks <= blocks_incremented;
      end
    end
  end

  // Checks
  fill_open_is_state: assert property (@(posedge clk) disable iff (!rst_n)
    fill_open == (fill_mode == FILL_OPEN));

  start_and_claim_differ: assert property (@(posedge clk) disable iff (!rst_n)
    block_start && fill_claim |-> start_b != highest_empty);

  start_takes_full_set: assert property (@(posedge clk) disable iff (!rst_n)
    block_start |-> set_state[start_a] == SET_FULL);

  drain_takes_result: assert property (@(posedge clk) disable iff (!rst_n)
    drain_first |-> set_state[result_set] == SET_RESULT);

  one_set_draining: assert property (@(posedge clk) disable iff (!rst_n)
    drain_busy ? $onehot(is_draining) : $onehot0(is_draining));

  drain_again_after_reset: assert property (@(posedge clk) disable iff (!rst_n)
    drain_again && drain_allowed |-> $past(!drain_allowed) || $past(drain_again));

  last_pop_while_open: assert property (@(posedge clk) disable iff (!rst_n)
    last_pop |-> fill_mode == FILL_OPEN);

  fill_done_while_closing: assert property (@(posedge clk) disable iff (!rst_n)
    fill_done != '0 |-> fill_mode == FILL_CLOSING);

  reads_done_while_reading: assert property (@(posedge clk) disable iff (!rst_n)
    reads_done |-> engine_reading && set_state[engine_a] == SET_WORK_A);

  landed_on_b: assert property (@(posedge clk) disable iff (!rst_n)
    landed |-> set_state[landed_set] == SET_WORK_B);

endmodule
