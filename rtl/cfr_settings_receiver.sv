// Core side of the settings delivery: captures the held copy on the request
module cfr_settings_receiver
  import cfr_pkg::*;
(
  input  logic      clk,
  input  logic      rst_n,
  input  logic      delivery_request,
  input  settings_t delivery_data,
  output logic      delivery_acknowledge,
  output logic      needs_settings,
  output logic      in_reset,
  output logic      settings_ready,
  output settings_t delivered
);

  logic request;
  logic capture;

  cfr_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (delivery_request),
    .sync_out (request)
  );

  assign capture = request && !delivery_acknowledge;

  // After a core reset the level below asks the register side for the committed
  // copy. in_reset tells the register side that no delivery can end for now.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delivery_acknowledge <= 1'b0;
      needs_settings       <= 1'b1;
      in_reset             <= 1'b1;
      settings_ready       <= 1'b0;
    end else begin
      delivery_acknowledge <= request;
      in_reset             <= 1'b0;
      if (capture) begin
        needs_settings <= 1'b0;
        settings_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      delivered <= delivery_data;
    end
  end

endmodule
