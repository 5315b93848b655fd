// Fill: takes sample sets from the skid buffer and sends each band its sample
module cfr_fill
  import cfr_pkg::*;
  import cfr_buffer_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_enable,
  input  logic                                fill_open,
  input  logic [SET_W-1:0]                    fill_set,
  input  logic                                head_valid,
  input  logic [127:0]                        head_data,
  output logic                                pop,
  output logic                                last_pop,
  output logic [BANDS-1:0]                    band_valid,
  output logic [BANDS-1:0][SET_W-1:0]         band_set,
  output logic [BANDS-1:0][ADDRESS_W-1:0]     band_position,
  output logic [BANDS-1:0][COMPLEX_W-1:0]     band_sample
);

  logic [ADDRESS_W-1:0] position;
  logic                 last_position;

  assign pop      = fill_open && head_valid;
  assign last_pop = pop && last_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position      <= '0;
      last_position <= 1'b0;
    end else if (pop) begin
      position      <= position + 1'b1;
      last_position <= position == ADDRESS_W'(BLOCK_LENGTH - 2);
    end
  end

  // Bands 0 and 1 take the sample straight from the skid buffer
  for (genvar b = 0; b < 2; b++) begin : near
    assign band_valid[b]    = pop;
    assign band_set[b]      = fill_set;
    assign band_position[b] = position;
    assign band_sample[b]   = head_data[COMPLEX_W*b +: COMPLEX_W];
  end

  // Bands 2 and 3 through the centre channel register
  logic                     far_valid;
  logic [SET_W-1:0]         far_set;
  logic [ADDRESS_W-1:0]     far_position;
  logic [1:0][COMPLEX_W-1:0] far_sample;
  logic                     far_clk;

  cfr_clock_gate u_far_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (test_enable),
    .gated_clk   (far_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      far_valid <= 1'b0;
    end else begin
      far_valid <= pop;
    end
  end

  always_ff @(posedge far_clk) begin
    far_set      <= fill_set;
    far_position <= position;
    far_sample   <= head_data[COMPLEX_W*2 +: 2*COMPLEX_W];
  end

  for (genvar b = 2; b < BANDS; b++) begin : far
    assign band_valid[b]    = far_valid;
    assign band_set[b]      = far_set;
    assign band_position[b] = far_position;
    assign band_sample[b]   = far_sample[b-2];
  end

endmodule
