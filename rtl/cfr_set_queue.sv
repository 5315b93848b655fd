// Order of buffer sets waiting for the next role, oldest first
module cfr_set_queue
  import cfr_pkg::*;
  import cfr_buffer_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [SET_W-1:0] push_set,
  input  logic             pop,
  output logic [SET_W-1:0] head,
  output logic             waiting
);

  logic [SET_W-1:0] entry [SETS];
  logic [SETS-1:0]  occupied;
  logic [SETS-1:0]  last_occupied;
  logic [SETS-1:0]  first_free;

  assign head    = entry[0];
  assign waiting = occupied[0];

  // Occupancy as a thermometer code, so that the places are decoded from registers
  for (genvar i = 0; i < SETS; i++) begin : place
    if (i == SETS - 1) begin : top
      assign last_occupied[i] = occupied[i];
    end else begin : below
      assign last_occupied[i] = occupied[i] && !occupied[i + 1];
    end

    if (i == 0) begin : bottom
      assign first_free[i] = !occupied[i];
    end else begin : above
      assign first_free[i] = !occupied[i] && occupied[i - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      entry    <= '{default: '0};
    end else begin
      if (pop && !push) begin
        occupied <= occupied >> 1;
      end else if (push && !pop) begin
        occupied <= occupied | first_free;
      end
      for (int i = 0; i < SETS; i++) begin
        if (pop) begin
          if (push && last_occupied[i]) begin
            entry[i] <= push_set;
          end else if (i < SETS - 1) begin
            entry[i] <= entry[(i + 1) % SETS];
          end
        end else if (push && first_free[i]) begin
          entry[i] <= push_set;
        end
      end
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    push |-> !occupied[SETS-1] || pop);

  no_underflow: assert property (@(posedge clk) disable iff (!rst_n)
    pop |-> waiting);

endmodule
