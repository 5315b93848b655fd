// Assertions on the buffer set roles, bound into the set control
module cfr_set_checks
  import cfr_pkg::*;
  import cfr_buffer_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  set_state_t [SETS-1:0] set_state,
  input  logic [SETS-1:0]       full_occupied,
  input  logic                  fill_complete,
  input  logic                  block_start
);

  int full_sets;

  always_comb begin
    full_sets = 0;
    for (int s = 0; s < SETS; s++) begin
      full_sets += int'(set_state[s] == SET_FULL);
    end
  end

  // The full-set queue keeps one entry per full set
  full_queue_matches_states: assert property (@(posedge clk) disable iff (!rst_n)
    $countones(full_occupied) == full_sets);

  // At most two sets are full at once, so the queue's places 2 and 3 are never
  // taken. The mutants of those places in the queue rest on this.
  at_most_two_full: assert property (@(posedge clk) disable iff (!rst_n)
    full_sets <= 2 && full_occupied[SETS-1:2] == '0);

  no_third_full_set: assert property (@(posedge clk) disable iff (!rst_n)
    fill_complete && full_occupied[1] |-> block_start);

endmodule

bind cfr_set_control cfr_set_checks u_set_checks (
  .clk           (clk),
  .rst_n         (rst_n),
  .set_state     (set_state),
  .full_occupied (u_full_order.occupied),
  .fill_complete (fill_complete),
  .block_start   (block_start)
);
