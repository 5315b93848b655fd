// Sequencer link: two-entry skid buffer behind a registered ready. The port is
// that register gated by a reset synchroniser of its own, which falls at once
// with rst_core_n, so that no sample set moves at any edge of a core reset.
module cfr_west_link (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ready_rst_n,
  input  logic         test_enable,
  input  logic         open,
  input  logic [127:0] seq_data,
  input  logic         seq_valid,
  output logic         seq_ready,
  input  logic         pop,
  output logic         head_valid,
  output logic [127:0] head_data
);

  logic [127:0] entry_data [2];
  logic [1:0]   entry_valid;
  logic [1:0]   entry_kept;
  logic         write_select;
  logic         read_select;
  logic         ready;
  logic         push;
  logic         both_kept;
  logic         other_kept;

  assign seq_ready  = ready && ready_rst_n;
  assign push       = seq_valid && ready;
  assign head_valid = entry_valid[read_select];
  assign head_data  = entry_data[read_select];

  // The entry at write_select is free whenever ready is high, so ready falls
  // only if the other entry stays and a sample arrives. Written this way,
  // seq_valid, which arrives late, passes a single gate.
  assign entry_kept[0] = entry_valid[0] && !(pop && !read_select);
  assign entry_kept[1] = entry_valid[1] && !(pop && read_select);
  assign both_kept     = entry_kept[0] && entry_kept[1];
  assign other_kept    = ready && entry_kept[!write_select];

  // Entries
  // The entry at write_select loads on every cycle with ready high and
  // keeps its word once seq_valid moves the pointer on. Its clock gate then
  // sees only registers, since seq_valid arrives too late for a gate whose
  // clock runs ahead of the mean latency that the port budget counts from.
  for (genvar i = 0; i < 2; i++) begin : entry
    logic         gated_clk;
    logic [127:0] data;

    cfr_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (ready && write_select == 1'(i)),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= seq_data;
    end

    assign entry_data[i] = data;
  end

  // Pointers and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= 1'b0;
      read_select  <= 1'b0;
      entry_valid  <= '0;
      ready        <= 1'b0;
    end else begin
      write_select   <= write_select ^ push;
      read_select    <= read_select ^ pop;
      entry_valid[0] <= entry_kept[0] || (push && !write_select);
      entry_valid[1] <= entry_kept[1] || (push && write_select);
      ready          <= open && !both_kept && !(seq_valid && other_kept);
    end
  end

  skid_never_overflows: assert property (@(posedge clk) disable iff (!rst_n)
    push |-> !entry_valid[write_select]);

  ready_entry_free: assert property (@(posedge clk) disable iff (!rst_n)
    ready |-> !entry_valid[write_select]);

  skid_pops_only_data: assert property (@(posedge clk) disable iff (!rst_n)
    pop |-> head_valid);

endmodule
