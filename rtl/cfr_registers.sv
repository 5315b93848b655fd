// Register block on clk_reg. Writes collect in the pending copy; COMMIT copies it
// into the committed copy and delivers that to the core by a four-phase
// request and acknowledge with the data held in a register of its own. The core
// asks for the committed copy again after its own reset by holding a level.
// A COMMIT that arrives during a delivery is acknowledged once the delivery ends,
// unless the core is in reset: it is then taken at once, and its copy follows
// in a delivery of its own after the one under way.
module cfr_registers
  import cfr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [4:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Delivery to the core
  output logic        delivery_request,
  output settings_t   delivery_data,
  input  logic        delivery_acknowledge,
  input  logic        core_needs_settings,
  input  logic        core_in_reset,

  // Status from the core
  input  logic        core_engine_busy,
  input  logic [15:0] core_blocks_gray,

  // Clip counts from the core
  input  logic [CLIP_COUNT_W-1:0] core_clip_first,
  input  logic [CLIP_COUNT_W-1:0] core_clip_third,
  input  logic                    core_clip_toggle,
  input  logic                    core_clip_valid
);

  typedef enum logic [1:0] {
    DELIVERY_IDLE    = 2'd0,
    DELIVERY_REQUEST = 2'd1,
    DELIVERY_RELEASE = 2'd2
  } delivery_state_t;

  // Crossings from clk_core
  logic        acknowledge;
  logic        needs_settings;
  logic        core_held;
  logic        engine_busy;
  logic [15:0] blocks_gray;
  logic [15:0] blocks;

  cfr_sync u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (delivery_acknowledge),
    .sync_out (acknowledge)
  );

  cfr_sync u_needs_settings_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (core_needs_settings),
    .sync_out (needs_settings)
  );

  cfr_sync u_core_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (core_in_reset),
    .sync_out (core_held)
  );

  // The engine's level and the block count have no register reset, so that
  // STATUS shows the core from the first request after a register reset.
  cfr_sync u_engine_busy_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (core_engine_busy),
    .sync_out (engine_busy)
  );

  for (genvar i = 0; i < 16; i++) begin : blocks_sync
    cfr_sync u_sync (
      .clk      (clk),
      .rst_n    (1'b1),
      .async_in (core_blocks_gray[i]),
      .sync_out (blocks_gray[i])
    );
  end

  for (genvar i = 0; i < 16; i++) begin : blocks_binary
    assign blocks[i] = ^blocks_gray[15:i];
  end

  // Clip counts from clk_core. These synchronisers and the copy have no
  // register reset, so that a register reset loses no counts. The copy is
  // cleared while the core's valid level is low, which a core reset clears.
  logic                    clip_toggle;
  logic                    clip_valid;
  logic                    clip_toggle_seen;
  logic                    clip_valid_seen;
  logic [CLIP_COUNT_W-1:0] clip_first;
  logic [CLIP_COUNT_W-1:0] clip_third;

  cfr_sync u_clip_toggle_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (core_clip_toggle),
    .sync_out (clip_toggle)
  );

  cfr_sync u_clip_valid_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (core_clip_valid),
    .sync_out (clip_valid)
  );

  always_ff @(posedge clk) begin
    clip_toggle_seen <= clip_toggle;
    clip_valid_seen  <= clip_valid;
    if (!clip_valid) begin
      clip_first <= '0;
      clip_third <= '0;
    end else if (clip_toggle != clip_toggle_seen || !clip_valid_seen) begin
      clip_first <= core_clip_first;
      clip_third <= core_clip_third;
    end
  end

  // Revision from its tie cells
  logic [7:0] revision;

  cfr_revision #(
    .VALUE (REVISION)
  ) u_revision (
    .revision (revision)
  );

  // Access decode
  settings_t       pending;
  settings_t       committed;
  delivery_state_t delivery_state;
  logic            delivery_free;
  logic            access;
  logic            commit_access;
  logic            serve;
  logic            commit;
  logic            commit_busy;
  logic            copy_owed;
  logic            write_ignored;
  logic            ignored_write;
  logic            status_read;
  logic [31:0]     read_value;

  assign delivery_free = delivery_state == DELIVERY_IDLE && !acknowledge;
  assign access        = reg_req && !reg_ack;
  assign commit_access = access && reg_write && reg_addr == ADDR_COMMIT;
  assign serve         = access && (!commit_access || delivery_free || core_held);
  assign commit        = serve && commit_access;
  assign commit_busy   = delivery_state != DELIVERY_IDLE || needs_settings || copy_owed;
  assign ignored_write = serve && reg_write && !(reg_addr inside {[ADDR_THRESHOLD1:ADDR_COMMIT]});
  assign status_read   = serve && !reg_write && reg_addr == ADDR_STATUS;

  always_comb begin
    case (reg_addr)
      ADDR_ID:             read_value = {ID_TYPE, revision, 8'(LANES)};
      ADDR_THRESHOLD1:     read_value = 32'(pending.threshold1);
      ADDR_THRESHOLD2:     read_value = 32'(pending.threshold2);
      ADDR_THRESHOLD3:     read_value = 32'(pending.threshold3);
      ADDR_GAIN:           read_value = 32'(pending.gain);
      ADDR_STATUS:         read_value = {blocks, 13'd0, write_ignored, engine_busy, commit_busy};
      ADDR_CLIP_COUNT:     read_value = {16'(clip_third), 16'(clip_first)};
      ADDR_COMMITTED1:     read_value = 32'(committed.threshold1);
      ADDR_COMMITTED2:     read_value = 32'(committed.threshold2);
      ADDR_COMMITTED3:     read_value = 32'(committed.threshold3);
      ADDR_COMMITTED_GAIN: read_value = 32'(committed.gain);
      default:             read_value = '0;
    endcase
  end

  // Port registers and settings copies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
      pending   <= SETTINGS_RESET;
      committed <= SETTINGS_RESET;
    end else begin
      reg_ack   <= serve;
      reg_rdata <= (serve && !reg_write) ? read_value : '0;
      if (serve && reg_write) begin
        case (reg_addr)
          ADDR_THRESHOLD1: pending.threshold1 <= reg_wdata[THRESHOLD_W-1:0];
          ADDR_THRESHOLD2: pending.threshold2 <= reg_wdata[THRESHOLD_W-1:0];
          ADDR_THRESHOLD3: pending.threshold3 <= reg_wdata[THRESHOLD_W-1:0];
          ADDR_GAIN:       pending.gain       <= reg_wdata[GAIN_W-1:0];
          ADDR_COMMIT:     committed          <= pending;
          default:         ;
        endcase
      end
    end
  end

  // Sticky flag of writes that changed nothing, cleared by the STATUS read
  // that returns it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ignored <= 1'b0;
    end else if (ignored_write) begin
      write_ignored <= 1'b1;
    end else if (status_read) begin
      write_ignored <= 1'b0;
    end
  end

  // Delivery. The held copy has no reset, so that a register reset during a
  // delivery never changes the data that the core may be capturing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delivery_state   <= DELIVERY_IDLE;
      delivery_request <= 1'b0;
    end else begin
      case (delivery_state)
        DELIVERY_IDLE: begin
          if (!acknowledge && (commit || needs_settings || copy_owed)) begin
            delivery_state   <= DELIVERY_REQUEST;
            delivery_request <= 1'b1;
          end
        end
        DELIVERY_REQUEST: begin
          if (acknowledge) begin
            delivery_state   <= DELIVERY_RELEASE;
            delivery_request <= 1'b0;
          end
        end
        default: begin
          if (!acknowledge) begin
            delivery_state <= DELIVERY_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && delivery_free && (commit || needs_settings || copy_owed)) begin
      delivery_data <= commit ? pending : committed;
    end
  end

  // A COMMIT taken while a delivery waits for a core in reset owes the core
  // its copy, which the next delivery carries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_owed <= 1'b0;
    end else if (commit && !delivery_free) begin
      copy_owed <= 1'b1;
    end else if (delivery_free) begin
      copy_owed <= 1'b0;
    end
  end

endmodule
