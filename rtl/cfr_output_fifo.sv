// Output FIFO from clk_core to clk_dac. Eight words of data and block marker are
// written on clk_core and read on clk_dac through a mux on the read pointer, and
// the pointers cross in Gray code. The write pointer is shown to the read side
// up to three cycles late when the drain asks for it, which keeps the block
// latency independent of the frame. The delay changes only while the pointer
// stands still, so the crossing pointer still moves one step at a time.
module cfr_output_fifo
  import cfr_pkg::*;
  import cfr_buffer_pkg::*;
(
  input  logic         test_enable,

  // Write side
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         write,
  input  logic [256:0] write_data,
  input  logic [1:0]   publish_delay,
  output logic [3:0]   read_pointer,

  // Read side
  input  logic         clk_dac,
  input  logic         dac_rst_n,
  input  logic         read,
  output logic [256:0] read_data,
  output logic         not_empty
);

  logic [256:0] storage [FIFO_DEPTH];
  logic [3:0]   write_pointer;
  logic [3:0]   write_gray;
  logic [3:0]   write_gray_late [1:3];
  logic [1:0]   applied_delay;
  logic [3:0]   published_gray;
  logic [3:0]   read_gray_sync;
  logic [3:0]   read_pointer_dac;
  logic [3:0]   read_gray;
  logic [3:0]   write_gray_sync;
  logic         pointer_still;
  logic [3:0]   delayed_gray;

  // Storage, written on clk_core
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : entry
    logic         entry_clk;
    logic [256:0] data;

    cfr_clock_gate u_entry_gate (
      .clk         (clk_core),
      .enable      (write && write_pointer[2:0] == 3'(i)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= write_data;
    end

    assign storage[i] = data;
  end

  // Write pointer and its published copy
  assign pointer_still = write_gray == write_gray_late[1]
                      && write_gray_late[1] == write_gray_late[2]
                      && write_gray_late[2] == write_gray_late[3];

  always_comb begin
    case (applied_delay)
      2'd0:    delayed_gray = write_gray;
      2'd1:    delayed_gray = write_gray_late[1];
      2'd2:    delayed_gray = write_gray_late[2];
      default: delayed_gray = write_gray_late[3];
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      write_pointer   <= '0;
      write_gray      <= '0;
      write_gray_late <= '{default: '0};
      applied_delay   <= '0;
      published_gray  <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
        write_gray    <= binary_to_gray(write_pointer + 1'b1);
      end
      write_gray_late[1] <= write_gray;
      write_gray_late[2] <= write_gray_late[1];
      write_gray_late[3] <= write_gray_late[2];
      if (pointer_still) begin
        applied_delay <= publish_delay;
      end
      published_gray <= delayed_gray;
    end
  end

  // Pointer crossings
  for (genvar i = 0; i < 4; i++) begin : write_pointer_sync
    cfr_sync u_sync (
      .clk      (clk_dac),
      .rst_n    (dac_rst_n),
      .async_in (published_gray[i]),
      .sync_out (write_gray_sync[i])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : read_pointer_sync
    cfr_sync u_sync (
      .clk      (clk_core),
      .rst_n    (core_rst_n),
      .async_in (read_gray[i]),
      .sync_out (read_gray_sync[i])
    );
  end

  assign read_pointer = gray_to_binary(read_gray_sync);

  // Read side
  assign not_empty = read_gray != write_gray_sync;
  assign read_data = storage[read_pointer_dac[2:0]];

  always_ff @(posedge clk_dac) begin
    if (!dac_rst_n) begin
      read_pointer_dac <= '0;
      read_gray        <= '0;
    end else if (read) begin
      read_pointer_dac <= read_pointer_dac + 1'b1;
      read_gray        <= binary_to_gray(read_pointer_dac + 1'b1);
    end
  end

  write_only_with_room: assert property (@(posedge clk_core) disable iff (!core_rst_n)
    write |-> 4'(write_pointer - read_pointer) < 4'(FIFO_DEPTH));

  read_only_when_filled: assert property (@(posedge clk_dac) disable iff (!dac_rst_n)
    read |-> not_empty);

endmodule
