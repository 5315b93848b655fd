// Crest-factor controller of one transmit channel. Sample sets from the
// sequencer fill one buffer set per block, the engine runs three passes over the
// block between two working sets, and the result drains through the output FIFO
// to the DAC link. Settings arrive from the register block on clk_reg and are
// taken into use at the start of a block.
module cerredo_cfr
  import cfr_pkg::*;
  import cfr_buffer_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   clk_dac,
  input  logic                   clk_reg,
  input  logic                   rst_core_n,
  input  logic                   rst_dac_n,
  input  logic                   rst_reg_n,

  // Sequencer link
  input  logic [127:0]           seq_data,
  input  logic                   seq_valid,
  output logic                   seq_ready,

  // DAC link
  output logic [255:0]           dac_data,
  output logic                   dac_valid,
  output logic                   dac_block,
  input  logic                   dac_credit,

  // Register port
  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [4:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  // Test
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // Resets. Either side of the output FIFO resets both sides, so that the
  // pointers always agree.
  logic core_rst_n;
  logic ready_rst_n;
  logic fifo_write_rst_n;
  logic dac_rst_n;
  logic dac_core_rst_n;
  logic fifo_read_rst_n;
  logic reg_rst_n;
  logic fifo_async_rst_n;

  assign fifo_async_rst_n = rst_core_n & rst_dac_n;

  cfr_reset_sync u_core_reset (
    .clk         (clk_core),
    .async_rst_n (rst_core_n),
    .sync_rst_n  (core_rst_n)
  );

  // seq_ready's own synchroniser, whose output reaches only the port's gate,
  // so that the port falls within a short path of rst_core_n
  cfr_reset_sync u_ready_reset (
    .clk         (clk_core),
    .async_rst_n (rst_core_n),
    .sync_rst_n  (ready_rst_n)
  );

  cfr_reset_sync u_fifo_write_reset (
    .clk         (clk_core),
    .async_rst_n (fifo_async_rst_n),
    .sync_rst_n  (fifo_write_rst_n)
  );

  cfr_reset_sync u_dac_reset (
    .clk         (clk_dac),
    .async_rst_n (rst_dac_n),
    .sync_rst_n  (dac_rst_n)
  );

  // The core reset on clk_dac clears the link's count of block starts, which a
  // DAC reset must keep
  cfr_reset_sync u_dac_core_reset (
    .clk         (clk_dac),
    .async_rst_n (rst_core_n),
    .sync_rst_n  (dac_core_rst_n)
  );

  cfr_reset_sync u_fifo_read_reset (
    .clk         (clk_dac),
    .async_rst_n (fifo_async_rst_n),
    .sync_rst_n  (fifo_read_rst_n)
  );

  cfr_reset_sync u_reg_reset (
    .clk         (clk_reg),
    .async_rst_n (rst_reg_n),
    .sync_rst_n  (reg_rst_n)
  );

  // Settings
  logic      delivery_request;
  settings_t delivery_data;
  logic      delivery_acknowledge;
  logic      needs_settings;
  logic      core_in_reset;
  logic      settings_ready;
  settings_t delivered;
  logic      engine_busy;
  logic [15:0] blocks_gray;
  logic [CLIP_COUNT_W-1:0] clip_first;
  logic [CLIP_COUNT_W-1:0] clip_third;
  logic        clip_toggle;
  logic        clip_valid;

  cfr_registers u_registers (
    .clk                  (clk_reg),
    .rst_n                (reg_rst_n),
    .reg_req              (reg_req),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .delivery_request     (delivery_request),
    .delivery_data        (delivery_data),
    .delivery_acknowledge (delivery_acknowledge),
    .core_needs_settings  (needs_settings),
    .core_in_reset        (core_in_reset),
    .core_engine_busy     (engine_busy),
    .core_blocks_gray     (blocks_gray),
    .core_clip_first      (clip_first),
    .core_clip_third      (clip_third),
    .core_clip_toggle     (clip_toggle),
    .core_clip_valid      (clip_valid)
  );

  cfr_settings_receiver u_settings (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .delivery_request     (delivery_request),
    .delivery_data        (delivery_data),
    .delivery_acknowledge (delivery_acknowledge),
    .needs_settings       (needs_settings),
    .in_reset             (core_in_reset),
    .settings_ready       (settings_ready),
    .delivered            (delivered)
  );

  // West link and fill
  logic                                pop;
  logic                                head_valid;
  logic [127:0]                        head_data;
  logic                                fill_open;
  logic [SET_W-1:0]                    fill_set;
  logic                                last_pop;
  logic [BANDS-1:0]                    band_fill_valid;
  logic [BANDS-1:0][SET_W-1:0]         band_fill_set;
  logic [BANDS-1:0][ADDRESS_W-1:0]     band_fill_position;
  logic [BANDS-1:0][COMPLEX_W-1:0]     band_fill_sample;
  logic [BANDS-1:0]                    fill_done;

  cfr_west_link u_west_link (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .ready_rst_n (ready_rst_n),
    .test_enable (scan_en),
    .open        (settings_ready),
    .seq_data    (seq_data),
    .seq_valid   (seq_valid),
    .seq_ready   (seq_ready),
    .pop         (pop),
    .head_valid  (head_valid),
    .head_data   (head_data)
  );

  cfr_fill u_fill (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .fill_open     (fill_open),
    .fill_set      (fill_set),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .pop           (pop),
    .last_pop      (last_pop),
    .band_valid    (band_fill_valid),
    .band_set      (band_fill_set),
    .band_position (band_fill_position),
    .band_sample   (band_fill_sample)
  );

  // Set roles
  logic [1:0]            frame_phase;
  set_state_t [SETS-1:0] set_state;
  settings_t             block_settings;
  logic                  block_start;
  logic [SET_W-1:0]      start_a;
  logic [SET_W-1:0]      start_b;
  logic                  reads_done;
  logic                  landed;
  logic [SET_W-1:0]      landed_set;
  logic                  engine_active;
  logic                  drain_start;
  logic [SET_W-1:0]      drain_start_set;
  logic [1:0]            drain_start_delay;
  logic                  drain_done;
  logic                  drain_allowed;
  logic                  blocks_sent_parity;

  cfr_set_control u_set_control (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .fifo_rst_n        (fifo_write_rst_n),
    .drain_allowed     (drain_allowed),
    .sent_parity       (blocks_sent_parity),
    .frame_phase       (frame_phase),
    .set_state         (set_state),
    .delivered         (delivered),
    .block_settings    (block_settings),
    .fill_open         (fill_open),
    .fill_set          (fill_set),
    .last_pop          (last_pop),
    .fill_done         (fill_done),
    .block_start       (block_start),
    .start_a           (start_a),
    .start_b           (start_b),
    .reads_done        (reads_done),
    .landed            (landed),
    .landed_set        (landed_set),
    .engine_active     (engine_active),
    .drain_start       (drain_start),
    .drain_start_set   (drain_start_set),
    .drain_start_delay (drain_start_delay),
    .drain_done        (drain_done),
    .engine_busy       (engine_busy),
    .blocks_gray       (blocks_gray)
  );

  // Engine
  logic [1:0]                      read_request;
  logic [SET_W-1:0]                read_set;
  logic [WORD_W-1:0]               read_word;
  logic                            unpack_next_valid;
  logic [SET_W-1:0]                unpack_next_set;
  logic                            unpack_next_half;
  logic                            unpack_next_sub;
  logic                            in_valid;
  logic                            in_first;
  logic [1:0]                      in_pass;
  logic [THRESHOLD_W-1:0]          in_threshold;
  logic [GAIN_W-1:0]               in_gain;
  logic [BANDS-1:0][COMPLEX_W-1:0] in_sample;
  logic                            out_valid;
  logic                            out_first;
  logic [1:0]                      out_pass;
  logic [BANDS-1:0][COMPLEX_W-1:0] out_sample;
  logic                            result_capture;
  logic [1:0]                      write_request;
  logic [SET_W-1:0]                write_set;
  logic [WORD_W-1:0]               write_word;

  cfr_engine_control u_engine_control (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .frame_phase    (frame_phase),
    .block_start    (block_start),
    .start_a        (start_a),
    .start_b        (start_b),
    .block_settings (block_settings),
    .reads_done     (reads_done),
    .read_request   (read_request),
    .read_set       (read_set),
    .read_word      (read_word),
    .unpack_next_valid (unpack_next_valid),
    .unpack_next_set   (unpack_next_set),
    .unpack_next_half  (unpack_next_half),
    .unpack_next_sub   (unpack_next_sub),
    .in_valid       (in_valid),
    .in_first       (in_first),
    .in_pass        (in_pass),
    .in_threshold   (in_threshold),
    .in_gain        (in_gain),
    .out_valid      (out_valid),
    .out_first      (out_first),
    .out_pass       (out_pass),
    .result_capture (result_capture),
    .write_request  (write_request),
    .write_set      (write_set),
    .write_word     (write_word),
    .landed         (landed),
    .landed_set     (landed_set)
  );

  cfr_engine u_engine (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .test_enable  (scan_en),
    .in_valid     (in_valid),
    .in_first     (in_first),
    .in_pass      (in_pass),
    .in_threshold (in_threshold),
    .in_gain      (in_gain),
    .in_sample    (in_sample),
    .out_valid    (out_valid),
    .out_first    (out_first),
    .out_pass     (out_pass),
    .out_sample   (out_sample),
    .busy         (engine_active),
    .clip_first   (clip_first),
    .clip_third   (clip_third),
    .clip_toggle  (clip_toggle),
    .clip_valid   (clip_valid)
  );

  // Drain
  logic [1:0]        drain_request;
  logic [SET_W-1:0]  drain_set;
  logic [WORD_W-1:0] drain_word;
  logic              drain_select_valid;
  logic [SET_W-1:0]  drain_select_set;
  logic              drain_select_half;
  logic              drain_stage_valid;
  logic [255:0]      drain_output;
  logic [1:0]        publish_delay;
  logic [3:0]        fifo_read_pointer;
  logic              fifo_write;
  logic              fifo_marker;
  logic              drain_rst_n;

  assign drain_rst_n = core_rst_n && drain_allowed;

  cfr_drain_control u_drain_control (
    .clk                (clk_core),
    .rst_n              (drain_rst_n),
    .frame_phase        (frame_phase),
    .drain_start        (drain_start),
    .start_set          (drain_start_set),
    .start_delay        (drain_start_delay),
    .drain_done         (drain_done),
    .publish_delay      (publish_delay),
    .drain_request      (drain_request),
    .drain_set          (drain_set),
    .drain_word         (drain_word),
    .drain_select_valid (drain_select_valid),
    .drain_select_set   (drain_select_set),
    .drain_select_half  (drain_select_half),
    .drain_stage_valid  (drain_stage_valid),
    .fifo_read_pointer  (fifo_read_pointer),
    .fifo_write         (fifo_write),
    .fifo_marker        (fifo_marker)
  );

  // Buffer sets
  cfr_buffers u_buffers (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .test_enable        (scan_en),
    .frame_phase        (frame_phase),
    .set_state          (set_state),
    .fill_valid         (band_fill_valid),
    .fill_set           (band_fill_set),
    .fill_position      (band_fill_position),
    .fill_sample        (band_fill_sample),
    .fill_done          (fill_done),
    .read_request       (read_request),
    .read_set           (read_set),
    .read_word          (read_word),
    .unpack_next_valid  (unpack_next_valid),
    .unpack_next_set    (unpack_next_set),
    .unpack_next_half   (unpack_next_half),
    .unpack_next_sub    (unpack_next_sub),
    .engine_sample      (in_sample),
    .result_capture     (result_capture),
    .write_request      (write_request),
    .write_set          (write_set),
    .write_word         (write_word),
    .out_sample         (out_sample),
    .drain_request      (drain_request),
    .drain_set          (drain_set),
    .drain_word         (drain_word),
    .drain_select_valid (drain_select_valid),
    .drain_select_set   (drain_select_set),
    .drain_select_half  (drain_select_half),
    .drain_stage_valid  (drain_stage_valid),
    .drain_output       (drain_output)
  );

  // Output FIFO and DAC link
  logic         fifo_read;
  logic [256:0] fifo_data;
  logic         fifo_not_empty;

  cfr_output_fifo u_output_fifo (
    .test_enable   (scan_en),
    .clk_core      (clk_core),
    .core_rst_n    (fifo_write_rst_n),
    .write         (fifo_write),
    .write_data    ({fifo_marker, drain_output}),
    .publish_delay (publish_delay),
    .read_pointer  (fifo_read_pointer),
    .clk_dac       (clk_dac),
    .dac_rst_n     (fifo_read_rst_n),
    .read          (fifo_read),
    .read_data     (fifo_data),
    .not_empty     (fifo_not_empty)
  );

  cfr_dac_link u_dac_link (
    .clk            (clk_dac),
    .credit_rst_n   (dac_rst_n),
    .link_rst_n     (fifo_read_rst_n),
    .block_rst_n    (dac_core_rst_n),
    .test_enable    (scan_en),
    .fifo_not_empty (fifo_not_empty),
    .fifo_data      (fifo_data),
    .fifo_read      (fifo_read),
    .dac_credit     (dac_credit),
    .dac_data       (dac_data),
    .dac_valid      (dac_valid),
    .dac_block      (dac_block),
    .sent_parity    (blocks_sent_parity)
  );

endmodule
