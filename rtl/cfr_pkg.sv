// Sizes, widths and register map of cerredo-cfr
package cfr_pkg;

  // Datapath
  localparam int LANES          = 8;
  localparam int BANDS          = 4;
  localparam int SAMPLE_W       = 16;
  localparam int COMPLEX_W      = 2 * SAMPLE_W;
  localparam int COMPOSITE_W    = 20;
  localparam int MAGNITUDE_W    = 19;
  localparam int ERROR_W        = 12;
  localparam int THRESHOLD_W    = 19;
  localparam int GAIN_W         = 8;
  localparam int PASSES         = 3;
  localparam int BLOCK_LENGTH   = 1024;
  localparam int PASS_LAG       = 4;

  // Buffer sets
  localparam int SETS           = 4;
  localparam int SET_WORDS      = 256;
  localparam int HISTORY_WORDS  = 64;

  // Cycles from a sample at the engine's input to its corrected sample at the output
  localparam int ENGINE_LATENCY = 14;

  // DAC link
  localparam int DAC_CREDITS    = 16;
  localparam int FIFO_DEPTH     = 8;

  // Test
  localparam int SCAN_CHAINS    = 50;

  // Register map (word addresses)
  localparam logic [4:0] ADDR_ID             = 5'h00;
  localparam logic [4:0] ADDR_THRESHOLD1     = 5'h01;
  localparam logic [4:0] ADDR_THRESHOLD2     = 5'h02;
  localparam logic [4:0] ADDR_THRESHOLD3     = 5'h03;
  localparam logic [4:0] ADDR_GAIN           = 5'h04;
  localparam logic [4:0] ADDR_COMMIT         = 5'h05;
  localparam logic [4:0] ADDR_STATUS         = 5'h06;
  localparam logic [4:0] ADDR_CLIP_COUNT     = 5'h07;
  localparam logic [4:0] ADDR_COMMITTED1     = 5'h09;
  localparam logic [4:0] ADDR_COMMITTED2     = 5'h0A;
  localparam logic [4:0] ADDR_COMMITTED3     = 5'h0B;
  localparam logic [4:0] ADDR_COMMITTED_GAIN = 5'h0C;

  // Revision of the ID register: 0x00 in releases 1.0 and 1.1, 0x01 in 1.2,
  // 0x02 in 1.3 and 1.3.1, 0x03 in 1.4, 0x04 from release 1.5 on, given by
  // tie cells (cfr_revision)
  localparam logic [7:0]  REVISION = 8'h04;

  // Peaks of one pass: at most 4096, since neighbours are never both peaks
  localparam int CLIP_COUNT_W = 13;

  localparam logic [15:0] ID_TYPE = 16'h4346;

  // Reset values of the settings
  localparam logic [THRESHOLD_W-1:0] THRESHOLD_RESET = '1;
  localparam logic [GAIN_W-1:0]      GAIN_RESET      = 8'h80;

  // One block's settings as they travel to the core
  typedef struct packed {
    logic [GAIN_W-1:0]      gain;
    logic [THRESHOLD_W-1:0] threshold3;
    logic [THRESHOLD_W-1:0] threshold2;
    logic [THRESHOLD_W-1:0] threshold1;
  } settings_t;

  localparam settings_t SETTINGS_RESET = '{
    gain:       GAIN_RESET,
    threshold3: THRESHOLD_RESET,
    threshold2: THRESHOLD_RESET,
    threshold1: THRESHOLD_RESET
  };

endpackage
